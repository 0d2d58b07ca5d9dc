set constraints [file dirname [info script]]
set clk_period 1000
set hclk_period 2000
source [file join $constraints clocks.sdc]

# Functional mode holds the scan enable low, which turns off the scan multiplexers and the clock gates' test pins.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
source [file join $constraints core.sdc]
source [file join $constraints fabric.sdc]
source [file join $constraints scan.sdc]
source [file join $constraints crossings.sdc]
