# release 1.2 goals of the finished layout, with 220 um2 for the spare cells
# The placed design shows about 8% less cell area than the finished one and has no power run, so these
# goals are judged on the finished layout alone.
[[goal]]
figure = "cell_area_um2"
max = 14300

[[goal]]
figure = "workload_energy_nj"
max = 5572
