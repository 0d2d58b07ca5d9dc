# The port budgets count from the mean clock arrival at the registers, which
# is known only now, so the constraints are read again. The scan enable lines
# add to the delays already set, so the pre-tree delays are removed first.
set ::clock_tree_built 1
unset_input_delay -clock clk [get_ports scan_en]
unset_input_delay -clock hclk [get_ports scan_en]
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree before repair
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

# setup and hold repair
source [file join [file dirname [info script]] hold_repair.tcl]
repair_setup_then_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
