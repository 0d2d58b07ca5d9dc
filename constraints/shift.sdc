set constraints [file dirname [info script]]
set clk_period 10000
set hclk_period 10000
source [file join $constraints clocks.sdc]

# Shift mode holds the scan enable high, so every flip-flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
source [file join $constraints core.sdc]
source [file join $constraints fabric.sdc]
source [file join $constraints scan.sdc]
source [file join $constraints crossings.sdc]
