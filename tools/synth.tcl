set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# slow corner libraries, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $::env(SYNTH_VT) {
    read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# Flip-flops without a scan twin are barred, because the layout swaps every flip-flop for its scan version.
# DFFASRHQNx1 stays for the reset synchronizer alone, which is checked after synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}

# registers as written, and arrays under slang's names, as the sign-off RTL read gives them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {rst_n hresetn}

# top-level overrides such as NODE_COUNT=3, none by default
set rtl_options {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend rtl_options -parameter $parameter
    }
}
read_rtl -top ruhr_det -arrays bits {*}$rtl_options $::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The test enable of each inferred gate is joined to scan_en when the flip-flops are swapped for scan.
# From 20 bits, the eight 20-bit reciprocal words of each node get gates in place of their multiplexers.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 20
synthesize -stages $out_dir/synth_stages

# asynchronous clear in the reset synchronizer only
set async_flops [get_cells -filter "ref_name =~ DFFASRHQN*"]
if {[llength $async_flops] != 2} {
    error "expected the reset synchronizer's 2 flip-flops with asynchronous clear, found [llength $async_flops]:\
        [lmap cell $async_flops {get_full_name $cell}]"
}

write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 -format end > $out_dir/synth_endpoints.txt
report_checks > $out_dir/synth_worst_path.txt

# counts for the summary
set cells [get_cells *]
set macros [get_cells -filter "ref_name =~ fakeram*"]
set buffers [get_cells -filter "ref_name =~ BUF* || ref_name =~ TIE*"]
set flops [get_cells -filter "ref_name =~ DFF* || ref_name =~ SDF*"]
set logic_count [expr {[llength $cells] - [llength $buffers]}]
set standard_count [expr {[llength $cells] - [llength $macros]}]

set summary [open $out_dir/synth_summary.txt w]
puts $summary "cells [llength $cells]"
puts $summary "logic_cells $logic_count"
puts $summary "buffers_and_ties [llength $buffers]"
puts $summary "flip_flops [llength $flops]"
puts $summary "macros [llength $macros]"
puts $summary "clock_gates [llength [get_cells -filter {ref_name =~ ICG*}]]"
set cell_area 0.0
foreach cell $cells {
    set cell_area [expr {$cell_area + [get_property $cell area]}]
}
set macro_area 0.0
foreach cell $macros {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
}
puts $summary "standard_cell_area_um2 [format %.1f [expr {$cell_area - $macro_area}]]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
foreach {flavor suffix} {LVT _L RVT _R SLVT _SL} {
    set count [llength [get_cells -filter "ref_name =~ *_ASAP7_75t$suffix"]]
    puts $summary "[string tolower $flavor]_cells $count [format %.1f%% [expr {100.0 * $count / $standard_count}]]"
}
puts $summary "worst_slack_ps [format %.1f [worst_slack -max]]"
puts $summary "total_negative_slack_ps [format %.1f [total_negative_slack -max]]"
close $summary
