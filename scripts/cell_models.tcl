set output [lindex $argv 0]
if {$output eq ""} {
    error "cell models: no output file given"
}
if {![info exists ::env(FLOW_HOME)]} {
    error "cell models: FLOW_HOME is not set"
}

# The kit ships its behavioral models for RVT only. The other thresholds have the same functions, so each
# model is written once for every threshold suffix that a netlist may hold.
set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set sources [lsort [glob -nocomplain $model_dir/asap7sc7p5t_*_RVT_*.v]]
lappend sources $model_dir/empty.v
if {[llength $sources] < 6} {
    error "cell models: expected five RVT model files and empty.v in $model_dir"
}

set text ""
foreach source $sources {
    set channel [open $source]
    append text [read $channel] \n
    close $channel
}

# The primitives are guarded by their own defines, so they are written only once whatever the copies.
set channel [open $output w]
foreach suffix {L SL R} {
    puts $channel [string map [list _ASAP7_75t_R _ASAP7_75t_$suffix] $text]
}
close $channel
puts "cell models: [llength $sources] files from $model_dir for LVT, SLVT and RVT names"
