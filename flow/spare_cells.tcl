# Spare cells for metal-only changes after tape-out. Islands of gates and two
# flip-flops stand on a grid over the rows, so that every point of the rows lies
# within about 20 um of an island, and are fixed before global placement so that
# the logic is placed around them.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set island_columns 11
set island_rows 4
set island_cells {
  inv INVx1 inv INVx1 inv INVx1
  nand2 NAND2x1 nand2 NAND2x1
  nor2 NOR2x1 nor2 NOR2x1
  and2 AND2x2 and2 AND2x2
  or2 OR2x2 or2 OR2x2
  aoi22 AOI22x1 oai22 OAI22x1
  xor2 XOR2x2 buf BUFx2 ao22 AO22x1
  flop SDFHx1 flop SDFHx1
  tie_high TIEHIx1 tie_low TIELOx1
}

# occupied boxes: macros, placed cells, blockages and fences
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# island width in sites, with one free site at each end
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set island_width [expr {2 * $site_width}]
foreach {kind cell} $island_cells {
  set master [$db findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "spare cells: no master ${cell}_ASAP7_75t_L"
  }
  incr island_width [$master getWidth]
}

# free stretches of a row, as {start end} pairs
proc spare_free_stretches {row occupied} {
  set box [$row getBBox]
  set row_bottom [$box yMin]
  set row_top [$box yMax]
  set blocked {}
  foreach other $occupied {
    lassign $other x0 y0 x1 y1
    if {$y0 < $row_top && $y1 > $row_bottom && $x1 > [$box xMin] && $x0 < [$box xMax]} {
      lappend blocked [list $x0 $x1]
    }
  }
  set stretches {}
  set start [$box xMin]
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span x0 x1
    if {$x0 > $start} {
      lappend stretches [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < [$box xMax]} {
    lappend stretches [list $start [$box xMax]]
  }
  return $stretches
}

# Each island takes the free stretch nearest to its grid point, on a row
# within 12 um of it.
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set reach [expr {12 * $dbu}]
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
  error "spare cells: no clock net clk"
}

set island 0
set placed_cells 0
for {set grid_row 0} {$grid_row < $island_rows} {incr grid_row} {
  for {set grid_column 0} {$grid_column < $island_columns} {incr grid_column} {
    set target_x [expr {[$core xMin] + int(($grid_column + 0.5) * $core_width / $island_columns)}]
    set target_y [expr {[$core yMin] + int(($grid_row + 0.5) * $core_height / $island_rows)}]

    set best {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($row_y - $target_y) > $reach} {
        continue
      }
      set row_origin [lindex [$row getOrigin] 0]
      foreach stretch [spare_free_stretches $row $occupied] {
        lassign $stretch start end
        # first and last site on the row's grid inside the stretch
        set first [expr {$row_origin + (($start - $row_origin + $site_width - 1) / $site_width) * $site_width}]
        set last [expr {$row_origin + (($end - $row_origin) / $site_width) * $site_width - $island_width}]
        if {$last < $first} {
          continue
        }
        set x [expr {$target_x - $island_width / 2}]
        set x [expr {$row_origin + (($x - $row_origin) / $site_width) * $site_width}]
        set x [expr {min(max($x, $first), $last)}]
        set distance [expr {hypot($x + $island_width / 2 - $target_x, $row_y - $target_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row $x]
        }
      }
    }
    if {$best eq ""} {
      error "spare cells: no free row stretch within 12 um of island $island at\
        ([expr {double($target_x) / $dbu}], [expr {double($target_y) / $dbu}]) um"
    }
    lassign $best distance row x

    # cells side by side, inputs on the island's tie-low net, flip-flops on the core clock
    set prefix [format "spare_%02d" $island]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    set y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set x [expr {$x + $site_width}]
    set counts {}
    foreach {kind cell} $island_cells {
      dict incr counts $kind
      set master [$db findMaster ${cell}_ASAP7_75t_L]
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_[dict get $counts $kind]]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      incr placed_cells
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {$kind eq "tie_low" && [$mterm getName] eq "L"} {
          $iterm connect $tie_net
        } elseif {[$mterm getIoType] eq "INPUT"} {
          if {$kind eq "flop" && [$mterm getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
      }
      # The flip-flops stay free, because the clock tree builder rewires their clock pins.
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1
    set box [$row getBBox]
    lappend occupied [list [expr {$x - $island_width}] [$box yMin] $x [$box yMax]]
    incr island
  }
}
global_connect
puts "spare cells: $island islands, $placed_cells cells"
