set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lower_via [$tech findVia VIA56]
set upper_via [$tech findVia VIA67]
set m6 [$tech findLayer M6]

# Stacks stand on every 16th M6 track, the same tracks under every strap, so
# that the other tracks stay free along the whole block.
set m6_tracks [[$block findTrackGrid [$tech findLayer M6]] getGridY]
set stack_tracks {}
for {set index 8} {$index < [llength $m6_tracks]} {incr index 16} {
  lappend stack_tracks [lindex $m6_tracks $index]
}

# The via pads alone are smaller than the M6 minimum area, so each stack gets
# a short M6 bar along its own track.
set dbu [$block getDbUnitsPerMicron]
set pad_half_length [expr {round(0.04 * $dbu)}]
set pad_half_width [expr {[$m6 getWidth] / 2}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps(M5) {}
  set straps(M7) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M5 M7}} {
        lappend straps([[$box getTechLayer] getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set stack_wire [odb::dbSWire_create $net ROUTED]
  set stacks 0
  foreach lower $straps(M5) {
    lassign $lower lx1 ly1 lx2 ly2
    set x [expr {($lx1 + $lx2) / 2}]
    foreach upper $straps(M7) {
      lassign $upper ux1 uy1 ux2 uy2
      if {$x <= $ux1 || $x >= $ux2} {
        continue
      }
      set bottom [expr {max($ly1, $uy1) + 100}]
      set top [expr {min($ly2, $uy2) - 100}]
      foreach y $stack_tracks {
        if {$y >= $bottom && $y <= $top} {
          odb::dbSBox_create $stack_wire $lower_via $x $y STRIPE
          odb::dbSBox_create $stack_wire $upper_via $x $y STRIPE
          odb::dbSBox_create $stack_wire $m6 [expr {$x - $pad_half_length}] [expr {$y - $pad_half_width}] \
            [expr {$x + $pad_half_length}] [expr {$y + $pad_half_width}] STRIPE
          incr stacks
        }
      }
    }
  }
  utl::info FLW 940 "$stacks via stacks join M5 and M7 on $net_name."
}
