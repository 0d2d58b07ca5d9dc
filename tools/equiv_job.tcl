lassign $argv netlist stages work_dir
set libraries [lrange $argv 3 end]

# netlist copy without the scan outputs
# The reference has no scan outputs, so the copy keeps them as plain wires.
set source [open $netlist]
set text [read $source]
close $source
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
if {![regsub {\mscan_out\M\s*,\s*} $header "" header] && ![regsub {,\s*\mscan_out\M} $header "" header]} {
    error "equivalence: $netlist has no scan_out port"
}
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub {\moutput(\s+\[\d+:\d+\])?\s+scan_out\s*;} $body {wire\1 scan_out;} body]} {
    error "equivalence: $netlist does not declare scan_out"
}
set copy [open $work_dir/in/net.v w]
puts -nonewline $copy $header$body
close $copy

file copy $stages $work_dir/in/stages

# Values that the RTL leaves open may take any value in the netlist.
set findings [open $work_dir/in/findings.txt]
set golden_x free
foreach line [split [read $findings] \n] {
    if {[lindex [split $line] 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $findings

set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'ruhr_det'"
puts $job "verilog_design2_top: 'ruhr_det'"
puts $job "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'hclk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "ignored_cells: \['TAPCELL*', 'FILLER*', 'DECAP*'\]"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_BUDGET_S)"
puts $job "report_json: report.json"
puts $job "log_file: equiv.log"
close $job
