set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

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

proc signal_inputs {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc signal_outputs {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# A station is the set of flip-flops that the ports reach through buffers and
# inverters alone, together with those buffers and inverters and the single
# buffer or inverter that each flip-flop output drives, if any.
proc station_cells {port_pattern} {
  set cells {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $port_pattern [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    set inward [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {$inward != [$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          if {[[$iterm getMTerm] getName] ne "D" && $inward} {
            continue
          }
          dict set cells [$inst getName] $inst
          if {$inward} {
            foreach output [signal_outputs $inst] {
              set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
              if {[llength $loads] == 1 && [single_input [[lindex $loads 0] getInst]]} {
                set load [[lindex $loads 0] getInst]
                dict set cells [$load getName] $load
              }
            }
          }
        } elseif {[single_input $inst]} {
          dict set cells [$inst getName] $inst
          set next [expr {$inward ? [signal_outputs $inst] : [signal_inputs $inst]}]
          foreach other $next {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [dict values $cells]
}

proc make_fence {name box cells} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region {*}$box
  $region setRegionType EXCLUSIVE
  foreach inst $cells {
    $region addInst $inst
  }
  utl::info FLW 930 "Fence $name holds [llength $cells] cells."
}

# pass-through stations
# Each station is a column at its edge of the core, over the south rows that
# the bus pins span and where no macro stands.
set pass_top 0
foreach bterm [$block getBTerms] {
  if {[string match pass_* [$bterm getName]]} {
    set pass_top [expr {max($pass_top, [[$bterm getBBox] yMax])}]
  }
}
set column_width [expr {round($::env(STATION_COLUMN_WIDTH) * $dbu)}]
set column_top [expr {min([$core yMax], $pass_top + $dbu)}]
foreach {name ports box} [list \
  pass_station_west pass_in_* [list [$core xMin] [$core yMin] [expr {[$core xMin] + $column_width}] $column_top] \
  pass_station_east pass_out_* [list [expr {[$core xMax] - $column_width}] [$core yMin] [$core xMax] $column_top]] {
  set cells [station_cells $ports]
  set flops 0
  foreach inst $cells {
    incr flops [[$inst getMaster] isSequential]
  }
  set width 0
  foreach bterm [$block getBTerms] {
    incr width [string match $ports [$bterm getName]]
  }
  if {$flops != $width} {
    utl::error FLW 931 "$name has $flops flip-flops for $width ports."
  }
  make_fence $name $box $cells
}

# node extents from the south macro row
set node_count $::env(NODE_COUNT)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {node[^0-9./]*([0-9]+)} [$inst getName] -> node]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin]} {
    continue
  }
  set node_west($node) [expr {[info exists node_west($node)] ? min($node_west($node), [$box xMin]) : [$box xMin]}]
  set node_east($node) [expr {[info exists node_east($node)] ? max($node_east($node), [$box xMax]) : [$box xMax]}]
  set band_bottom [expr {[$box yMax] + round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
}
set band_top $band_bottom
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == [$core yMax]} {
    set band_top [expr {[[$inst getBBox] yMin] - round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  }
}

# Boundary b lies between node b and node b + 1.
proc boundary_x {boundary} {
  upvar node_west node_west node_east node_east
  return [expr {($node_west($boundary) + $node_east([expr {$boundary + 1}])) / 2}]
}

# long-bus stations
# Each station has a fence of its own in the free band between the macro rows.
# The stations of one boundary stand in one column, one above the other.
set station_plan {
  {^(g_input_station\\?\[([0-9]+)\\?\])[./]} boundary
  {^(g_gather_lane\\?\[[0-9]+\\?\]\.g_hop\\?\[([0-9]+)\\?\])[./]} boundary
  {^(u_[a-z_]+_station)[./]} middle
}
set station_boundary {}
set station_cells {}
foreach inst [$block getInsts] {
  if {[$inst getRegion] ne "NULL"} {
    continue
  }
  foreach {pattern place} $station_plan {
    if {[regexp $pattern [$inst getName] -> path boundary]} {
      if {$place eq "middle"} {
        set boundary [expr {$node_count / 2 - 1}]
      }
      dict set station_boundary $path $boundary
      dict lappend station_cells $path $inst
      break
    }
  }
}

set station_density 0.5
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set columns {}
dict for {path cells} $station_cells {
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  dict set station_area $path $area
  dict lappend columns [dict get $station_boundary $path] $path
}
dict for {boundary paths} $columns {
  set x [boundary_x $boundary]
  set column_area 0.0
  foreach path $paths {
    set column_area [expr {$column_area + [dict get $station_area $path]}]
  }
  set half_width [expr {max($dbu, round($column_area / $station_density / ($band_top - $band_bottom) / 2))}]

  # Each fence is at least four rows tall, so that a station of a few
  # flip-flops still has whole rows to stand in.
  set least_area [expr {2.0 * $half_width * 4 * $row_height * $station_density}]
  set weights 0.0
  foreach path $paths {
    set weights [expr {$weights + max([dict get $station_area $path], $least_area)}]
  }
  set bottom $band_bottom
  foreach path [lsort $paths] {
    set height [expr {round(($band_top - $band_bottom) * max([dict get $station_area $path], $least_area) / $weights)}]
    set name "station_[regsub -all {[^A-Za-z0-9]+} $path _]"
    make_fence $name [list [expr {$x - $half_width}] $bottom [expr {$x + $half_width}] [expr {$bottom + $height}]] \
      [dict get $station_cells $path]
    set bottom [expr {$bottom + $height}]
  }
  utl::info FLW 933 [format "%d stations at boundary %d, x %.2f um." [llength $paths] $boundary [expr {$x / double($dbu)}]]
}
