set constraints [file dirname [info script]]
set clk_period 1000
set hclk_period 2000
source [file join $constraints clocks.sdc]

# The scan enable is left free here, unlike in the sign-off modes, so that shift paths are timed and their hold
# is repaired at the functional clock.
source /opt/signoff/sdc.tcl
source [file join $constraints core.sdc]
source [file join $constraints fabric.sdc]
source [file join $constraints scan.sdc]
source [file join $constraints crossings.sdc]
