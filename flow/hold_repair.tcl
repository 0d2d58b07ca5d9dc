# Setup is repaired first with every cell, then hold with the kit's delay cells alone. With buffers
# allowed, hold repair built chains of BUFx2 and BUFx4, which took 6% of the finished area of release
# 1.0 and switched with the pass-through bus in every cycle. The platform bars the delay cells, so they
# are freed for the hold step only.
proc repair_setup_then_hold {} {
  set setup_args [list -setup -repair_tns $::env(TNS_END_PERCENT) -verbose]
  if {[info exists ::env(SETUP_SLACK_MARGIN)]} {
    lappend setup_args -setup_margin $::env(SETUP_SLACK_MARGIN)
  }
  repair_timing {*}$setup_args

  set buffers {}
  foreach cell [get_lib_cells {*/BUFx* */INVx*}] {
    if {![string match *xp* [get_name $cell]]} {
      lappend buffers $cell
    }
  }
  set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
  set_dont_use $buffers
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  unset_dont_use $buffers
  set_dont_use $delay_cells
}
