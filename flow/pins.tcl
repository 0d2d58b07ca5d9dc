proc ports_like {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Pins go on every second track of the layer, from the first track at or past
# start (um) along the edge, in the order given.
proc place_edge_pins {names edge layer_name start} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set pin_length 0.192
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set width [expr {[$layer getWidth] / double($dbu)}]
  if {$edge eq "north"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set index 0
  while {[lindex $tracks $index] < $start * $dbu} {
    incr index
  }
  foreach name $names {
    if {$index >= [llength $tracks]} {
      utl::error FLW 901 "No track left on the $edge edge for $name."
    }
    set position [expr {[lindex $tracks $index] / double($dbu)}]
    switch $edge {
      west {
        place_pin -pin_name $name -layer $layer_name -pin_size [list $pin_length $width] \
          -location [list [expr {$pin_length / 2}] $position] -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer $layer_name -pin_size [list $pin_length $width] \
          -location [list [expr {$die_width - $pin_length / 2}] $position] -force_to_die_boundary
      }
      north {
        place_pin -pin_name $name -layer $layer_name -pin_size [list $width $pin_length] \
          -location [list $position [expr {$die_height - $pin_length / 2}]] -force_to_die_boundary
      }
    }
    incr index 2
  }
  return [expr {[lindex $tracks [expr {$index - 2}]] / double($dbu)}]
}

# pass-through, straight across at equal heights
set pass_start 2.2
place_edge_pins [ports_like pass_in_data* pass_in_tag* pass_in_valid] west M4 $pass_start
set pass_end [place_edge_pins [ports_like pass_out_data* pass_out_tag* pass_out_valid] east M4 $pass_start]

# west edge
place_edge_pins [ports_like estimate_*] west M4 [expr {$pass_end + 8}]

# east edge
set gram_end [place_edge_pins [ports_like gram_*] east M4 [expr {$pass_end + 4}]]
place_edge_pins [ports_like mf_*] east M4 [expr {$gram_end + 2}]

# north edge
# The clock pin sits at the middle of the edge so that the trunk reaches the
# west and east port registers with equal delay. The groups west of it are
# laid out from their own width, two M5 tracks a pin.
set block [ord::get_db_block]
set die_width [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
set pin_pitch [expr {2 * [[[ord::get_db_tech] findLayer M5] getPitch] / double([$block getDbUnitsPerMicron])}]
set middle [expr {$die_width / 2}]
place_edge_pins {clk} north M5 $middle
place_edge_pins {rst_n} north M5 [expr {$middle + 1}]
place_edge_pins [ports_like ahb_*] north M5 [expr {$middle + 3}]
set fabric_start [expr {$middle - 2 - 2 * $pin_pitch}]
place_edge_pins {hclk hresetn} north M5 $fabric_start
set scan_ports [ports_like scan_*]
place_edge_pins $scan_ports north M5 [expr {$fabric_start - 2 - [llength $scan_ports] * $pin_pitch}]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    utl::error FLW 902 "Port [$bterm getName] has no planned pin."
  }
}
