# release 1.1 goals of the finished layout
# The placed design shows about 8% less cell area than the finished one and has no power run, so these
# goals are judged on the finished layout alone.
[[goal]]
figure = "cell_area_um2"
max = 14080

[[goal]]
figure = "workload_energy_nj"
max = 5572
