set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set node_count $::env(NODE_COUNT)

# banks by node
# The node index is the first number after "node" in the instance path, and
# the two banks of fakeram7_256x32 are told apart by "forward" in the path.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {node[^0-9./]*([0-9]+)} $name -> node]} {
    utl::error FLW 910 "Macro $name has no node index in its path."
  }
  switch [[$inst getMaster] getName] {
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
      utl::error FLW 911 "Macro $name has an unplanned master [[$inst getMaster] getName]."
    }
  }
  if {[info exists bank_inst($node,$bank)]} {
    utl::error FLW 912 "Node $node has two $bank banks: $bank_inst($node,$bank) and $name."
  }
  set bank_inst($node,$bank) $name
}
for {set node 0} {$node < $node_count} {incr node} {
  foreach bank {gram factor vector forward} {
    if {![info exists bank_inst($node,$bank)]} {
      utl::error FLW 913 "Node $node has no $bank bank."
    }
  }
}
if {[array size bank_inst] != 4 * $node_count} {
  utl::error FLW 914 "Found [array size bank_inst] macros for $node_count nodes."
}

# south row, west to east
# Node N-1 stands at the west end and node 0 at the east end. Each pair of
# nodes repeats forward, channel, Gram, vector, channel, vector, Gram, channel,
# forward, so that two pin edges face each channel and the other edges abut.
set south_row {}
for {set position 0} {$position < $node_count} {incr position} {
  set node [expr {$node_count - 1 - $position}]
  if {$position % 2 == 0} {
    lappend south_row [list $node forward MY] channel [list $node gram R0] [list $node vector MY] channel
  } else {
    lappend south_row [list $node vector R0] [list $node gram MY] channel [list $node forward R0]
  }
}

# channel width
# The station columns at both ends of the row keep their width plus the row
# halo free of macros; the rest of the width is shared out between channels.
set macro_width 0
set channel_count 0
foreach item $south_row {
  if {$item eq "channel"} {
    incr channel_count
  } else {
    lassign $item node bank
    set master [[$block findInst $bank_inst($node,$bank)] getMaster]
    set macro_width [expr {$macro_width + [$master getWidth] / double($dbu)}]
  }
}
set end_margin [expr {$::env(STATION_COLUMN_WIDTH) + $::env(MACRO_ROWS_HALO_X)}]
set channel_width [expr {($core_ux - $core_lx - 2 * $end_margin - $macro_width) / $channel_count}]
if {$channel_width < $::env(MIN_CHANNEL_WIDTH)} {
  utl::error FLW 915 [format "Channels of %.2f um are narrower than %s um." $channel_width $::env(MIN_CHANNEL_WIDTH)]
}
utl::info FLW 916 [format "%d channels of %.2f um between the south macros." $channel_count $channel_width]

# placement
# Every origin is rounded up to the site grid, so abutting macros never
# overlap. Where that leaves a gap narrower than the 72 nm that M4 asks
# between wide shapes, such as two macros' obstructions, the origin moves on by
# whole sites. A factor bank stands above the Gram bank of its node, turned the
# same way, so both pin edges face one channel.
set macro_gap 0.075
set x [expr {$core_lx + $end_margin}]
foreach item $south_row {
  if {$item eq "channel"} {
    set x [expr {$x + $channel_width}]
    continue
  }
  lassign $item node bank orientation
  set inst [$block findInst $bank_inst($node,$bank)]
  set snapped [expr {$core_lx + ceil(($x - $core_lx) / $site_width - 1e-6) * $site_width}]
  while {$snapped - $x > 1e-6 && $snapped - $x < $macro_gap} {
    set snapped [expr {$snapped + $site_width}]
  }
  set x $snapped
  place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation $orientation
  if {$bank eq "gram"} {
    set factor [$block findInst $bank_inst($node,factor)]
    set factor_y [expr {$core_uy - [[$factor getMaster] getHeight] / double($dbu)}]
    place_macro -macro_name [$factor getName] -location [list $x $factor_y] -orientation $orientation
  }
  set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
