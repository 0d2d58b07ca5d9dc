set constraints [file dirname [info script]]
set clk_period 1000
set hclk_period 2000

# The timing model would add the inputs' driving cell to every clock arc, and no command takes one off a port, so it is skipped here.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join $constraints clocks.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# functional mode
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
source [file join $constraints core.sdc]
source [file join $constraints fabric.sdc]
source [file join $constraints scan.sdc]
source [file join $constraints crossings.sdc]
