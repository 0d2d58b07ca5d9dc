read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# spare cells by island
set islands {}
set rows {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} {
    continue
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "spare map: [$inst getName] is not fixed"
  }
  set box [$inst getBBox]
  set x [expr {[$box xMin] / $dbu}]
  set y [expr {[$box yMin] / $dbu}]
  lappend rows [list [$inst getName] [[$inst getMaster] getName] $x $y [scan $island %d]]
  dict lappend islands [scan $island %d] [list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}
if {[llength $rows] == 0} {
  error "spare map: $::env(SPARE_DEF) holds no spare cells"
}

# island centres
set centres {}
dict for {island points} $islands {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# the farthest point of the rows from an island, sampled every 2 um along each row
set farthest 0.0
set farthest_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  for {set x [expr {[$box xMin] / $dbu}]} {$x <= [$box xMax] / $dbu} {set x [expr {$x + 2.0}]} {
    set nearest 1e9
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_at [list $x $y]
    }
  }
}

set map [open $::env(SPARE_MAP) w]
puts $map "# spare cells of the placed design, written by scripts/spare_map.tcl (make spare-map); do not edit"
puts $map "instance\tcell\tx_um\ty_um\tisland"
foreach row [lsort -index 0 $rows] {
  lassign $row name cell x y island
  puts $map [format "%s\t%s\t%.3f\t%.3f\t%d" $name $cell $x $y $island]
}
close $map

set cells {}
foreach row $rows {
  dict incr cells [lindex $row 1]
}
puts [format "spare map: %d cells in %d islands, written to %s" [llength $rows] [dict size $islands] $::env(SPARE_MAP)]
dict for {cell count} $cells {
  puts "spare map: $count $cell"
}
puts [format "spare map: farthest point of the rows lies %.1f um from an island, at (%.1f, %.1f) um" \
  $farthest {*}$farthest_at]
