# Hold cells that the repairs put in on estimated wires can outlast their need once the routed wires
# are extracted: after the hold ECO of the release 1.1 candidate, most hold cells lay on paths that met
# hold at the fast corner by 15 to 45 ps, against the margin of 10 ps. A hold cell is taken out where
# every hold path through it keeps the margin and a guard without the cell's delay, at the slow and the
# fast corner. Of hold cells that follow one another on a path, one at most goes in a round, so that no
# path loses the delay of two. The hold ECO that follows gives a delay cell to any end that still falls
# below the margin.

proc hold_cell {inst} {
  return [string match HB* [[$inst getMaster] getName]]
}

# the hold cells ahead of this one and behind it on a chain, through the nets of its input and output
proc hold_chain {inst} {
  set chain [list $inst]
  set todo [list [list $inst up] [list $inst down]]
  while {[llength $todo] > 0} {
    set todo [lassign $todo step]
    lassign $step current direction
    set pin [expr {$direction eq "up" ? "A" : "Y"}]
    set net [[$current findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $current || ![hold_cell $neighbour]} {
        continue
      }
      # ahead: the cell that drives the input; behind: the cells that the output drives
      set drives [$other isOutputSignal]
      if {($direction eq "up") != $drives} {
        continue
      }
      if {[lsearch -exact $chain $neighbour] < 0} {
        lappend chain $neighbour
        lappend todo [list $neighbour $direction]
      }
    }
  }
  return $chain
}

proc on_port_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# hold slack to spare through the cell's output at one corner, after the cell's own delay is taken off
proc hold_spare {name corner} {
  set paths [find_timing_paths -path_delay min -corner $corner -through [get_pins $name/Y] -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  set input_pin [get_pins $name/A]
  set output_pin [get_pins $name/Y]
  set arrival_in ""
  set arrival_out ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$pin eq $input_pin} {
      set arrival_in [get_property $point arrival]
    } elseif {$pin eq $output_pin} {
      set arrival_out [get_property $point arrival]
    }
  }
  if {$arrival_in eq "" || $arrival_out eq ""} {
    return ""
  }
  return [expr {[get_property $path slack] - ($arrival_out - $arrival_in)}]
}

# Names the hold cells that are not needed, the one with the most to spare first.
proc recover_hold_candidates {margin guard corners} {
  set block [ord::get_db_block]
  set candidates {}
  set count 0
  foreach inst [$block getInsts] {
    if {![hold_cell $inst]} {
      continue
    }
    incr count
    set name [$inst getName]
    # a cell on a port's net stands as the port's buffer, which the ports must keep
    if {[on_port_net $inst]} {
      continue
    }
    set spare ""
    foreach corner $corners {
      set at_corner [hold_spare $name $corner]
      if {$at_corner eq ""} {
        set spare ""
        break
      }
      if {$spare eq "" || $at_corner < $spare} {
        set spare $at_corner
      }
    }
    if {$spare ne "" && $spare >= $margin + $guard} {
      lappend candidates [list $spare $inst]
    }
  }

  set chosen {}
  set names {}
  set area 0.0
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    set inst [lindex $candidate 1]
    set clash 0
    foreach member [hold_chain $inst] {
      if {[dict exists $chosen $member]} {
        set clash 1
        break
      }
    }
    if {!$clash} {
      dict set chosen $inst 1
      lappend names [$inst getName]
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / $microns / $microns}]
    }
  }
  puts [format "hold recovery: %d hold cells, %d with hold to spare, %d taken out (%.1f um2), margin %.1f ps, guard %.1f ps" \
          $count [llength $candidates] [llength $names] $area $margin $guard]
  return $names
}

# Takes the named hold cells out and returns the nets that are left where they stood.
proc remove_hold_cells {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [$net getName]
      }
    }
  }
  # remove_buffers without names would remove every buffer, so it is called only with names
  if {[llength $names] == 0} {
    return {}
  }
  remove_buffers {*}[get_cells $names]
  set left {}
  foreach name [lsort -unique $nets] {
    if {[$block findNet $name] ne "NULL"} {
      lappend left $name
    }
  }
  if {[llength $left] == 0} {
    utl::error FLW 970 "No net is left where [llength $names] hold cells were taken out."
  }
  return $left
}
