# Chains 0 to 30 shift on the core clock and chain 31 on the fabric clock. The tester's budget at each scan port
# is 40% of the core period.
set scan_budget [expr {0.4 * $clk_period}]

# core chains
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_input_delay {*}$core -max $scan_budget [get_ports $core_scan_inputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_output_delay {*}$core -max $scan_budget [get_ports $core_scan_outputs]

# fabric chain
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[31]}]
set_input_delay {*}$fabric -max $scan_budget [get_ports {scan_in[31]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[31]}]
set_output_delay {*}$fabric -max $scan_budget [get_ports {scan_out[31]}]

# scan enable
# Every line takes -add_delay, so that a second reading after the clock tree keeps the delays of both clocks.
set_input_delay {*}$core -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$core -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -max $scan_budget -add_delay [get_ports scan_en]
