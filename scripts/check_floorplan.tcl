read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "ok    $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# utilization
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100 * $cell_area / $core_area}]
set target $::env(TARGET_UTILIZATION)
set tolerance $::env(UTILIZATION_TOLERANCE)
result utilization [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.1f%% against %s%% +- %s" $utilization $target $tolerance]

# macros
# Every bank stands flush with its own edge of the core, the factor banks on
# the north edge and the others on the south edge, in R0 or MY only.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
result macro_count [expr {[llength $macros] == 4 * $::env(NODE_COUNT)}] "[llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  result orientation [expr {$orientation in {R0 MY}}] "$name $orientation"
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    result edge [expr {[$box yMax] == [$core yMax]}] "$name top at [microns [$box yMax]] um, core top [microns [$core yMax]] um"
  } else {
    result edge [expr {[$box yMin] == [$core yMin]}] "$name bottom at [microns [$box yMin]] um, core bottom [microns [$core yMin]] um"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    result fixed 0 "$name is [$inst getPlacementStatus]"
  }
}

# keep-outs
# No row may reach into the halo around a macro.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$row_box xMax] > [$box xMin] - $halo_x &&
        [$row_box yMin] < [$box yMax] + $halo_y && [$row_box yMax] > [$box yMin] - $halo_y} {
      incr intruders
    }
  }
  result keepout [expr {$intruders == 0}] "[$inst getName]: $intruders rows inside the halo"
}

# station fences
# Each pass-through station keeps its flip-flops in a fence at its edge of the
# core, beside the bus pins.
set bus_width 0
foreach bterm [$block getBTerms] {
  incr bus_width [string match pass_in_* [$bterm getName]]
}
foreach {name edge} {pass_station_west west pass_station_east east} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    result fence 0 "$name is missing"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set flops 0
  foreach inst [$region getRegionInsts] {
    incr flops [[$inst getMaster] isSequential]
  }
  set at_edge [expr {$edge eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
  result fence [expr {$at_edge && $flops == $bus_width}] "$name at the $edge edge: $at_edge, $flops flip-flops"
}

# channels
# The pin edge of a macro is its west edge in R0 and its east edge in MY. The
# nearest macro beside that edge, or the core edge, must be far enough away.
set min_channel [expr {round($::env(MIN_CHANNEL_WIDTH) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set facing_west [expr {[$inst getOrient] eq "R0"}]
  if {$facing_west} {
    set gap [expr {[$box xMin] - [$core xMin]}]
  } else {
    set gap [expr {[$core xMax] - [$box xMax]}]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {$facing_west && [$other_box xMax] <= [$box xMin]} {
      set gap [expr {min($gap, [$box xMin] - [$other_box xMax])}]
    } elseif {!$facing_west && [$other_box xMin] >= [$box xMax]} {
      set gap [expr {min($gap, [$other_box xMin] - [$box xMax])}]
    }
  }
  result channel [expr {$gap >= $min_channel}] "[$inst getName]: [microns $gap] um in front of its pins"
}

# pin sides
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set sides {
  pass_in_* west
  estimate_* west
  pass_out_* east
  gram_* east
  mf_* east
  ahb_* north
  clk north
  hclk north
  rst_n north
  hresetn north
  scan_* north
}
set wrong {}
set unplanned {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  set planned ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set planned $edge
      break
    }
  }
  if {$planned eq ""} {
    lappend unplanned $name
  } elseif {$side ne $planned} {
    lappend wrong "$name on $side"
  }
}
result pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins on the wrong edge [lrange $wrong 0 4]"
result pin_plan [expr {[llength $unplanned] == 0}] "[llength $unplanned] ports without a planned edge [lrange $unplanned 0 4]"
set clock_box [[$block findBTerm clk] getBBox]
set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - $die_middle)}]
result clock_pin [expr {$clock_offset <= $dbu}] "clk [microns $clock_offset] um from the middle of the north edge"

# layers
# Signals stay on M1 to M7, and M8 and M9 carry only the supplies. M6 has no
# supply straps, only the pads of the stacks between M5 and M7.
set top_signal [$tech findLayer M7]
set max_routing $::env(MAX_ROUTING_LAYER)
result routing_layer [expr {$max_routing eq "M7"}] "MAX_ROUTING_LAYER $max_routing"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
result signal_pins [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above M7 [lrange $high_pins 0 4]"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
        incr high_wires
      }
    }
  }
}
result signal_wires [expr {$high_wires == 0}] "$high_wires signal wire shapes above M7"
set supply_layers {}
set m6_straps 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9} && [$net getSigType] ni {POWER GROUND}} {
        result supply_only 0 "[$net getName] has a special wire on $layer"
      }
      dict set supply_layers $layer 1
      if {$layer eq "M6" && max([$box dx], [$box dy]) > $dbu} {
        incr m6_straps
      }
    }
  }
}
result supply_grid [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
  "supply wires on [lsort [dict keys $supply_layers]]"
result m6_free [expr {$m6_straps == 0}] "$m6_straps supply shapes on M6 longer than 1 um"
foreach net_name {VDD VSS} {
  set pin_layers {}
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
  result supply_pins [expr {[dict keys $pin_layers] eq "M9"}] "$net_name pins on [dict keys $pin_layers]"
}

# scan chains
# A chain runs from scan_in[i] through the scan inputs of its flip-flops to
# scan_out[i], across buffers and inverters of any kind. Each chain holds at
# most the allowed count and is clocked from one clock port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {A CLK}} {
          lappend inputs $iterm
        }
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc single_input {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

proc next_scan_input {net visited} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[single_input $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $visited [$output getNet]]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return {}
}

set max_chain $::env(MAX_SCAN_CHAIN)
set chained {}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set visited {}
  set net [$bterm getNet]
  set flops 0
  set clocks {}
  set end ""
  while {1} {
    dict set visited $net 1
    set step [next_scan_input $net $visited]
    if {[llength $step] == 0} {
      break
    }
    lassign $step kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $chained $object]} {
      break
    }
    dict set chained $object 1
    incr flops
    dict set clocks [clock_root [[$object findITerm CLK] getNet]] 1
    set net ""
    foreach iterm [$object getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      break
    }
  }
  if {$flops == 0} {
    continue
  }
  incr chain_count
  set name [$bterm getName]
  result scan_chain [expr {$end ne "" && $flops <= $max_chain && [dict size $clocks] == 1 && [lindex [dict keys $clocks] 0] ne ""}] \
    "$name to [expr {$end eq "" ? "nowhere" : $end}]: $flops flip-flops on [dict keys $clocks]"
}
# Spare flip-flops have their inputs tied and stay out of the chains for later metal-only changes.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
if {$chain_count == 0} {
  puts "note  scan_chain: not stitched yet, $scan_flops scan flip-flops"
} else {
  result scan_cover [expr {[dict size $chained] == $scan_flops}] \
    "[dict size $chained] of $scan_flops scan flip-flops in $chain_count chains, $spare_flops spare flip-flops left out"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
