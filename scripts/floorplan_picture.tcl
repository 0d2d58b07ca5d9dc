read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set node_count $::env(NODE_COUNT)

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc middle {low high} {
  return [expr {($low + $high) / 2.0 / $::dbu}]
}

# Highlight groups 0 to 3 colour the nodes and 4 to 7 the kinds of station.
# The station texts are lighter than their highlights, which are too dark to
# read on the black background.
set group_colour {4 #ff3030 5 #30c030 6 #d040d0 7 #6080ff}
set bank_colour {gram #000000 vector #0030b0 forward #900000 factor #5a0090}
set bank_letter {gram G vector V forward F factor L}

# macros by node and bank
set macros 0
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {node[^0-9./]*([0-9]+)} $name -> node] || $node >= $node_count} {
    utl::error FLW 990 "Macro $name has no node index in its path."
  }
  switch [$master getName] {
    fakeram_256x64 {
      set bank gram
    }
    fakeram7_128x64 {
      set bank factor
    }
    fakeram7_256x32 {
      set bank [expr {[regexp -nocase forward $name] ? "forward" : "vector"}]
    }
    default {
      utl::error FLW 991 "Macro $name has an unplanned master [$master getName]."
    }
  }
  incr macros
  gui::highlight_inst $name $node
  set box [$inst getBBox]
  add_label -position [list [middle [$box xMin] [$box xMax]] [middle [$box yMin] [$box yMax]]] -anchor center \
    -color [dict get $bank_colour $bank] -size 10 "[dict get $bank_letter $bank]$node"

  if {[$box yMin] == [$core yMin]} {
    set south_top [expr {max($south_top, [$box yMax])}]
    set node_west($node) [expr {[info exists node_west($node)] ? min($node_west($node), [$box xMin]) : [$box xMin]}]
    set node_east($node) [expr {[info exists node_east($node)] ? max($node_east($node), [$box xMax]) : [$box xMax]}]
  } elseif {[$box yMax] == [$core yMax]} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
if {$macros != 4 * $node_count} {
  utl::error FLW 992 "Found $macros macros for $node_count nodes."
}

# node regions
# Node N-1 stands at the west end. Boundary b lies midway between the outer
# south macros of node b and node b + 1, as the stations are placed.
set edges [list [$core xMax]]
for {set boundary 0} {$boundary < $node_count - 1} {incr boundary} {
  if {![info exists node_west($boundary)] || ![info exists node_east([expr {$boundary + 1}])]} {
    utl::error FLW 993 "No south macros of nodes $boundary and [expr {$boundary + 1}]."
  }
  lappend edges [expr {($node_west($boundary) + $node_east([expr {$boundary + 1}])) / 2}]
}
lappend edges [$core xMin]
set ruler_y [expr {[um [$die yMin]] - 6.0}]
for {set node 0} {$node < $node_count} {incr node} {
  set east [um [lindex $edges $node]]
  set west [um [lindex $edges [expr {$node + 1}]]]
  gui::add_ruler $west $ruler_y $east $ruler_y "node $node" node_$node
}

# station columns
# The kind of a station follows from the instance path of its fence.
set station_kinds {
  {^pass_station} 4 "pass-through"
  {fold} 5 "return path"
  {request|broadcast|info|freed|command} 6 "pivot and block information"
  {input_station|gather_lane} 7 "node input and gather"
}
set fences {}
foreach region [$block getRegions] {
  set name [$region getName]
  set group ""
  foreach {pattern kind_group kind} $station_kinds {
    if {[regexp $pattern $name]} {
      set group $kind_group
      break
    }
  }
  if {$group eq ""} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  if {$box eq ""} {
    utl::error FLW 997 "Fence $name has no boundary."
  }
  foreach inst [$region getRegionInsts] {
    gui::highlight_inst [$inst getName] $group
  }
  lappend fences [list $name $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach {pattern group kind} $station_kinds {
  if {[llength [lsearch -all -index 1 $fences $group]] == 0} {
    utl::error FLW 994 "No $kind stations in the floorplan."
  }
}

# Labels of one column alternate between its west and east side, south to
# north, because the fences of the middle column are only a few um tall.
set pass_top [$core yMin]
set side 0
foreach fence [lsort -real -index 3 $fences] {
  lassign $fence name group x_low y_low x_high y_high
  set colour [dict get $group_colour $group]
  if {[regexp {^pass_station_(\w+)} $name -> edge]} {
    set pass_top [expr {max($pass_top, $y_high)}]
    set anchor [expr {$edge eq "west" ? "bottom left" : "bottom right"}]
    set x [um [expr {$edge eq "west" ? $x_low : $x_high}]]
    add_label -position [list $x [expr {[um $y_high] + 0.5}]] -anchor $anchor -color $colour -size 9 \
      "pass-through $edge"
    continue
  }
  regsub {^station_[ug]_} $name "" text
  regsub {_station} $text "" text
  regsub {_g_hop_[0-9]+_$} $text "" text
  set text [string trim [string map {_ " "} $text]]
  if {$side} {
    add_label -position [list [expr {[um $x_high] + 0.6}] [middle $y_low $y_high]] -anchor "left center" \
      -color $colour -size 8 $text
  } else {
    add_label -position [list [expr {[um $x_low] - 0.6}] [middle $y_low $y_high]] -anchor "right center" \
      -color $colour -size 8 $text
  }
  set side [expr {!$side}]
}

# bands of the long buses
# The macros obstruct the lower layers only, so the buses in the free band
# take the highest horizontal layer that the macros block, and the pass-through
# and the return path the highest horizontal signal layer, which passes over
# every macro.
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set blocked_level 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach obstruction [[$inst getMaster] getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set blocked_level [expr {max($blocked_level, [$layer getRoutingLevel])}]
      }
    }
  }
}
set band_layer ""
set top_layer ""
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} {
    continue
  }
  set level [$layer getRoutingLevel]
  if {$level >= $lowest && $level <= $blocked_level} {
    set band_layer $layer
  }
  if {$level >= $lowest && $level <= $highest} {
    set top_layer $layer
  }
}
if {$band_layer eq "" || $top_layer eq "" || $band_layer eq $top_layer} {
  utl::error FLW 995 "No horizontal layers for the bus bands between $::env(MIN_ROUTING_LAYER) and\
    $::env(MAX_ROUTING_LAYER)."
}
if {$pass_top == [$core yMin] || $south_top >= $north_bottom} {
  utl::error FLW 996 "No pass-through fence or no free band between the macro rows."
}

proc tracks {layer low high} {
  set count 0
  foreach y [[$::block findTrackGrid $layer] getGridY] {
    if {$y >= $low && $y <= $high} {
      incr count
    }
  }
  return $count
}

# Each band is drawn as a ruler east of the die, and its text stands where no
# other band reaches.
set ruler_x [expr {[um [$die xMax]] + 4.0}]
set text_x [expr {$ruler_x + 11.0}]
foreach {name low high x text_low text_high buses layer} [list \
  pass [$core yMin] $pass_top $ruler_x [$core yMin] $south_top "pass-through" $top_layer \
  return $pass_top [$core yMax] $ruler_x $north_bottom [$core yMax] "return path" $top_layer \
  free $south_top $north_bottom [expr {$ruler_x + 7.0}] $south_top $north_bottom "free band" $band_layer] {
  set layer_name [$layer getName]
  gui::add_ruler $x [um $low] $x [um $high] $layer_name band_$name
  set y [middle $text_low $text_high]
  add_label -position [list $text_x [expr {$y + 1.8}]] -anchor "left center" -color white -size 9 $buses
  add_label -position [list $text_x [expr {$y - 1.8}]] -anchor "left center" -color white -size 9 \
    "[tracks $layer $low $high] $layer_name tracks"
}

# legend
set legend_y [expr {[um [$die yMin]] - 14.0}]
set x [um [$die xMin]]
foreach bank {gram vector forward factor} name {Gram vector forward factor} {
  set text "[dict get $bank_letter $bank] $name"
  add_label -position [list $x $legend_y] -anchor "left center" -color white -size 9 $text
  set x [expr {$x + 6.0 + 2.3 * [string length $text]}]
}
foreach {pattern group kind} $station_kinds {
  set text "$kind stations"
  set x [expr {$x + 6.0}]
  add_label -position [list $x $legend_y] -anchor "left center" -color [dict get $group_colour $group] -size 9 $text
  set x [expr {$x + 2.3 * [string length $text]}]
}

# The supply nets and the cell names would hide the plan, so they are left out.
set area [list [expr {[um [$die xMin]] - 4.0}] [expr {$legend_y - 4.0}] [expr {$text_x + 34.0}] \
  [expr {[um [$die yMax]] + 4.0}]]
save_image -area $area -width $::env(FLOORPLAN_WIDTH) \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false} \
  $::env(FLOORPLAN_PNG)
