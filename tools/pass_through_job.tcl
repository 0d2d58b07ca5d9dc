lassign $argv work_dir
set libraries [lrange $argv 1 end]

# The reference is two plain register stages, and the netlist side is the cone of the bus out. Only clk
# clocks the stations, and scan_en is held low as in the functional mode.
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'pass_through_reference'"
puts $job "verilog_design2_top: 'ruhr_det'"
puts $job "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_BUDGET_S)"
puts $job "report_json: report.json"
puts $job "log_file: equiv.log"
close $job
