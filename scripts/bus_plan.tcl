set step $::env(BUS_PLAN_STEP)
set out_dir $::env(BUS_PLAN_DIR)
file mkdir $out_dir

# design and, for the timing steps, one corner
# Each timing step loads a single corner, because with several corners in one
# session the clock latencies of the corners get mixed.
switch -- $step {
  wires {
    read_db $::env(BUS_PLAN_ODB)
  }
  setup_slow - hold_fast - hold_slow {
    lassign [split $step _] check corner
    set spef $::env(BUS_PLAN_SPEF)
    if {![file readable $spef]} {
      utl::error FLW 970 "No parasitics for the $corner corner at $spef."
    }
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty $lib
    }
    read_db $::env(BUS_PLAN_ODB)
    read_spef $spef

    # Parasitics of another layout leave nets with only some of their pins
    # annotated, so any such net stops the run.
    with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
      utl::error FLW 986 "The parasitics in $spef do not match the database: [string trim $annotation]"
    }

    # The port budgets of the constraints count from the built clock tree.
    set ::clock_tree_built 1
    read_sdc $::env(BUS_PLAN_SDC)
    set_propagated_clock [all_clocks]
  }
  default {
    utl::error FLW 971 "Unknown bus plan step $step."
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc write_csv {name header rows} {
  set file [open [file join $::out_dir $name] w]
  puts $file [join $header ,]
  foreach row $rows {
    puts $file [join $row ,]
  }
  close $file
}

# named cells
# Synthesis keeps the hierarchical name on registers and on the instantiated
# clock gates, while combinational cells get numbers, so buses are found from
# the registers at their ends. The database keeps the escapes of the netlist
# in these names, and the patterns below are written without them.
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

set register_names {}
set register_inst {}
set clock_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  if {[string match ICG* [$master getName]]} {
    lappend clock_gates $inst
  } else {
    lappend register_names [plain_name $inst]
    dict set register_inst [plain_name $inst] $inst
  }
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

# registers behind each clock gate, through the clock buffers
foreach gate $clock_gates {
  set flops {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst eq $gate} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend flops [plain_name $inst]
      } elseif {[single_input $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  set gated_flops($gate) $flops
}

# object lists
# An entry of a source or end list is one of:
#   reg REGEX ?LOW HIGH?   registers by name, with the bit in the first
#                          group of REGEX between LOW and HIGH
#   gate REGEX             enable of each clock gate whose registers all match
#   pin REGEX PIN          that pin of the matching clock gates
#   port PATTERN           ports
#   any                    every startpoint
proc matching_registers {entry} {
  lassign $entry kind regex low high
  set names [lsearch -all -inline -regexp $::register_names $regex]
  if {$low eq ""} {
    return $names
  }
  set kept {}
  foreach name $names {
    if {[regexp $regex $name -> bit] && $bit >= $low && $bit <= $high} {
      lappend kept $name
    }
  }
  return $kept
}

proc source_objects {entries} {
  set registers {}
  set ports {}
  foreach entry $entries {
    switch -- [lindex $entry 0] {
      reg {
        foreach name [matching_registers $entry] {
          dict set registers $name 1
        }
      }
      port {
        foreach bterm [$::block getBTerms] {
          if {[string match [lindex $entry 1] [$bterm getName]]} {
            dict set ports [$bterm getName] 1
          }
        }
      }
      gate {
        # a clock gate's enable is only ever an end
      }
      any {
        return any
      }
      default {
        utl::error FLW 972 "Sources cannot be given as $entry."
      }
    }
  }
  return [list $registers $ports]
}

# end pins as odb objects, with ports kept as nets
proc end_objects {entries} {
  set iterms {}
  set bterms {}
  foreach entry $entries {
    lassign $entry kind pattern pin
    switch -- $kind {
      reg {
        foreach name [matching_registers $entry] {
          set iterm [[dict get $::register_inst $name] findITerm D]
          if {$iterm eq "NULL"} {
            utl::error FLW 973 "Register $name has no D pin."
          }
          lappend iterms $iterm
        }
      }
      gate {
        foreach gate $::clock_gates {
          set flops $::gated_flops($gate)
          if {[llength $flops] > 0 && [llength [lsearch -all -inline -not -regexp $flops $pattern]] == 0} {
            lappend iterms [$gate findITerm ENA]
          }
        }
      }
      pin {
        foreach gate $::clock_gates {
          if {[regexp $pattern [plain_name $gate]]} {
            lappend iterms [$gate findITerm $pin]
          }
        }
      }
      port {
        foreach bterm [$::block getBTerms] {
          if {[string match $pattern [$bterm getName]]} {
            lappend bterms $bterm
          }
        }
      }
      default {
        utl::error FLW 974 "Ends cannot be given as $entry."
      }
    }
  }
  return [list $iterms $bterms]
}

# Walks back from a net through combinational cells to registers and ports,
# and keeps the nets that some source reaches. The sources found are counted.
proc from_sources {net} {
  upvar #0 reached reached source_pins source_pins
  if {[info exists reached($net)]} {
    return $reached($net)
  }
  set reached($net) 0
  set found 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [dict exists $::sources_now port [$bterm getName]]} {
      dict set source_pins [$bterm getName] 1
      set found 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      if {[dict exists $::sources_now reg [plain_name $inst]]} {
        dict set source_pins [plain_name $inst] 1
        set found 1
      }
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        if {[from_sources [$input getNet]]} {
          set found 1
        }
      }
    }
  }
  set reached($net) $found
  return $found
}

proc segment_cone {sources ends} {
  global reached source_pins
  array unset reached
  set source_pins {}
  lassign $sources registers ports
  set ::sources_now [dict create reg $registers port $ports]
  lassign $ends iterms bterms
  set receivers 0
  set nets {}
  foreach object [concat $iterms $bterms] {
    set net [$object getNet]
    if {$net ne "NULL" && [from_sources $net] && ($object in $bterms || [[$object getMTerm] getName] eq "D")} {
      incr receivers
    }
  }
  foreach net [array names reached] {
    if {$reached($net)} {
      lappend nets $net
    }
  }
  return [list $nets [dict keys $source_pins] $receivers]
}

# segments of the bus plan
set node_count $::env(NODE_COUNT)
set middle [expr {$node_count / 2}]
set segments {}
proc segment {bus from to sources ends {carries ""}} {
  lappend ::segments [list $bus $from $to $sources $ends $carries]
}

proc node_regs {node {tail ""}} {
  return [list reg [format {^g_node\[%d\]\.u_node\.%s} $node $tail]]
}

proc node_unit {node tail} {
  set regex [format {^g_node\[%d\]\.u_node\.%s} $node $tail]
  return [list [list reg $regex] [list gate $regex]]
}

proc station_lane {station lane} {
  set low [expr {9 + 34 * ($lane - $station - 1)}]
  return [list reg [format {^g_input_station\[%d\]\.u_station\.data_out\[(\d+)\]} $station] $low [expr {$low + 33}]]
}

proc station_common {station} {
  set prefix [format {^g_input_station\[%d\]\.u_station\.} $station]
  return [list [list reg "${prefix}data_out\\\[(\\d+)\\\]" 0 8] [list reg "${prefix}valid_out"] [list gate $prefix]]
}

proc unit {regex} {
  return [list [list reg $regex] [list gate $regex]]
}

# pass-through
segment pass-through "west port" u_pass_west {{port pass_in_*}} [unit {^u_pass_west\.}]
segment pass-through u_pass_west u_pass_east [unit {^u_pass_west\.}] [unit {^u_pass_east\.}]
segment pass-through u_pass_east "east port" [unit {^u_pass_east\.}] {{port pass_out_*}}

# node inputs, one lane a node and the common part
# Lane k of station b sits at bits 9 + 34 (k - b - 1) and up, because each
# station drops the lane of the node it feeds.
set node_inputs {u_(gram|vector)_input\.}
for {set lane 0} {$lane < $node_count} {incr lane} {
  set bus "node input lane $lane"
  set first [list [list reg {^u_input_unit\.bus_data\[(\d+)\]} [expr {32 * $lane}] [expr {32 * $lane + 31}]] \
    [list reg {^u_input_unit\.bus_write\[(\d+)\]} $lane $lane] \
    [list reg {^u_input_unit\.bus_vector_end\[(\d+)\]} $lane $lane]]
  if {$lane == 0} {
    segment $bus "input unit" "node 0" $first [node_unit 0 $node_inputs]
    continue
  }
  segment $bus "input unit" "g_input_station\[0\]" $first [list [station_lane 0 $lane]]
  for {set station 0} {$station < $lane - 1} {incr station} {
    segment $bus "g_input_station\[$station\]" "g_input_station\[[expr {$station + 1}]\]" \
      [list [station_lane $station $lane]] [list [station_lane [expr {$station + 1}] $lane]]
  }
  set last [expr {$lane - 1}]
  segment $bus "g_input_station\[$last\]" "node $lane" [list [station_lane $last $lane]] [node_unit $lane $node_inputs]
}
set common {{reg {^u_input_unit\.bus_(gram|address|valid)}}}
segment "node input common" "input unit" "node 0" $common [node_unit 0 $node_inputs]
segment "node input common" "input unit" "g_input_station\[0\]" $common [station_common 0]
for {set station 0} {$station < $node_count - 1} {incr station} {
  set next [expr {$station + 1}]
  segment "node input common" "g_input_station\[$station\]" "node $next" [station_common $station] \
    [node_unit $next $node_inputs]
  if {$next < $node_count - 1} {
    segment "node input common" "g_input_station\[$station\]" "g_input_station\[$next\]" [station_common $station] \
      [station_common $next]
  }
}

# pivot request, an or chain from the far nodes through the station to the head
set head_request [unit {^u_pivot_unit\.request_(data|valid)_q}]
for {set node [expr {$node_count - 1}]} {$node >= $middle} {incr node -1} {
  segment "pivot request" "node $node" u_request_station [list [node_regs $node]] [unit {^u_request_station\.}]
}
segment "pivot request" u_request_station head [unit {^u_request_station\.}] $head_request
for {set node [expr {$middle - 1}]} {$node >= 0} {incr node -1} {
  segment "pivot request" "node $node" head [list [node_regs $node]] $head_request
}

# pivot broadcast
set head_broadcast {{reg {^u_pivot_unit\.broadcast_}}}
set capture {(captured_|pivot_known|pivot_id)}
for {set node 0} {$node < $middle} {incr node} {
  segment "pivot broadcast" head "node $node" $head_broadcast [node_unit $node $capture]
}
segment "pivot broadcast" head u_broadcast_station $head_broadcast [unit {^u_broadcast_station\.}]
for {set node $middle} {$node < $node_count} {incr node} {
  segment "pivot broadcast" u_broadcast_station "node $node" [unit {^u_broadcast_station\.}] [node_unit $node $capture]
}

# chain links between neighbours, items one way and credits the other
for {set node 0} {$node < $node_count - 1} {incr node} {
  set next [expr {$node + 1}]
  segment "chain links" "node $node" "node $next" [list [node_regs $node]] \
    [node_unit $next {g_forward_queues\.u_(own|mac)\.}] "forward items"
  segment "chain links" "node $next" "node $node" [list [node_regs $next]] \
    [list [node_regs $node {forward_(own|mac)_credits}]] "forward credits"
  segment "chain links" "node $next" "node $node" [list [node_regs $next]] \
    [node_unit $node {g_back_queues\.u_(own|mac)\.}] "back items"
  segment "chain links" "node $node" "node $next" [list [node_regs $node]] \
    [list [node_regs $next {back_(own|mac)_credits}]] "back credits"
}

# return path
# Folds of forward rounds start in the last node and run east, those of back
# rounds start in node 0 and run west. A node between the end and the station
# takes its folds straight from the wires that pass it.
set last [expr {$node_count - 1}]
set east_station [unit {^u_fold_east_station\.}]
set west_station [unit {^u_fold_west_station\.}]
for {set node [expr {$last - 1}]} {$node >= $middle} {incr node -1} {
  segment "return path" "node $last" "node $node" [list [node_regs $last]] [node_unit $node {u_fold_east\.}] "east folds"
}
segment "return path" "node $last" u_fold_east_station [list [node_regs $last]] $east_station "east folds"
for {set node [expr {$middle - 1}]} {$node >= 0} {incr node -1} {
  segment "return path" u_fold_east_station "node $node" $east_station [node_unit $node {u_fold_east\.}] "east folds"
}
for {set node 1} {$node < $middle} {incr node} {
  segment "return path" "node 0" "node $node" [list [node_regs 0]] [node_unit $node {u_fold_west\.}] "west folds"
}
segment "return path" "node 0" u_fold_west_station [list [node_regs 0]] $west_station "west folds"
for {set node $middle} {$node < $node_count} {incr node} {
  segment "return path" u_fold_west_station "node $node" $west_station [node_unit $node {u_fold_west\.}] "west folds"
}

# estimate gather, data west and credits east
for {set lane 0} {$lane < $node_count} {incr lane} {
  set hops {}
  for {set boundary $lane} {$boundary < $node_count - 1} {incr boundary} {
    lappend hops [format {g_gather_lane[%d].g_hop[%d]} $lane $boundary]
  }
  set queue [unit [format {^u_output_unit\.g_lane\[%d\]\.u_queue\.} $lane]]
  set previous "node $lane"
  set previous_objects [list [node_regs $lane {u_reader\.lane_}]]
  foreach hop $hops {
    set prefix "^[string map {[ {\[} ] {\]} . {\.}} $hop]\\."
    segment "estimate gather" $previous $hop $previous_objects [unit "${prefix}u_data\\."]
    set previous $hop
    set previous_objects [unit "${prefix}u_data\\."]
  }
  segment "estimate gather" $previous "output unit" $previous_objects $queue

  set previous "output unit"
  set previous_objects [list [list reg {^u_output_unit\.lane_credit\[(\d+)\]} $lane $lane]]
  foreach hop [lreverse $hops] {
    set prefix "^[string map {[ {\[} ] {\]} . {\.}} $hop]\\."
    segment "estimate gather" $previous $hop $previous_objects [unit "${prefix}u_credit\\."] credit
    set previous $hop
    set previous_objects [unit "${prefix}u_credit\\."]
  }
  segment "estimate gather" $previous "node $lane" $previous_objects [list [node_regs $lane {u_reader\.credits}]] \
    credit
}

# block information and freed slots, between the ends of the block
segment "block information" "input unit" u_info_station {{reg {^u_input_unit\.info_}}} [unit {^u_info_station\.}]
segment "block information" u_info_station "output unit" [unit {^u_info_station\.}] [unit {^u_output_unit\.}]
segment "block information" "output unit" u_freed_station {{reg {^u_output_unit\.(block|vector)_freed}}} \
  [unit {^u_freed_station\.}]
segment "block information" u_freed_station head [unit {^u_freed_station\.}] \
  [concat [unit {^u_input_unit\.}] [unit {^u_sequencer\.}]]
segment "block information" "node $last" u_command_station [list [node_regs $last]] [unit {^u_command_station\.}]
segment "block information" u_command_station head [unit {^u_command_station\.}] [unit {^u_sequencer\.}]

# Every valid that enters a node also wakes its clock gate, so these ends are
# timed on their own and belong to no single bus.
for {set node 0} {$node < $node_count} {incr node} {
  segment "node clock gate" any "node $node" {any} \
    [list [list pin [format {^g_node\[%d\]\.u_node\.u_node_gate\.u_icg$} $node] ENA]]
}

# cones of every segment
set cones {}
foreach entry $segments {
  lassign $entry bus from to source_list end_list
  set sources [source_objects $source_list]
  set ends [end_objects $end_list]
  if {[llength [concat {*}$ends]] == 0} {
    utl::error FLW 975 "No ends found for $bus from $from to $to."
  }
  if {$sources eq "any"} {
    lappend cones [list {} {} [llength [concat {*}$ends]]]
    continue
  }
  if {[llength [dict keys [lindex $sources 0]]] + [llength [dict keys [lindex $sources 1]]] == 0} {
    utl::error FLW 976 "No sources found for $bus from $from to $to."
  }
  set cone [segment_cone $sources $ends]
  if {[llength [lindex $cone 0]] == 0} {
    utl::error FLW 977 "No nets of $bus run from $from to $to."
  }
  lappend cones $cone
}

# worst slack of each segment
if {$step ne "wires"} {
  set delay [dict get {setup max hold min} $check]
  set rows {}
  foreach entry $segments cone $cones index [lsearch -all $segments *] {
    lassign $entry bus from to source_list end_list carries
    lassign [end_objects $end_list] iterms bterms
    set to_pins {}
    foreach iterm $iterms {
      lappend to_pins {*}[get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
    }
    foreach bterm $bterms {
      lappend to_pins {*}[get_ports [$bterm getName]]
    }
    set options [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -to $to_pins]
    if {$source_list ne "any"} {
      set from_objects {}
      foreach name [lindex $cone 1] {
        if {[dict exists $register_inst $name]} {
          lappend from_objects {*}[get_cells $name]
        } else {
          lappend from_objects {*}[get_ports $name]
        }
      }
      lappend options -from $from_objects
    }
    set worst ""
    foreach end [find_timing_paths {*}$options] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
    if {$worst eq ""} {
      utl::error FLW 978 "No timed path of $bus from $from to $to."
    }
    lassign $worst slack startpoint endpoint
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      utl::error FLW 987 "The $check slack of $bus from $from to $to cannot be read ($slack)."
    }
    lappend rows [list $index $bus $from $to $carries [format %.1f $slack] $startpoint $endpoint]
  }
  write_csv slack_$step.csv {segment bus from to carries slack_ps startpoint endpoint} $rows
  utl::info FLW 979 "Worst $check slack at the $corner corner of [llength $rows] segments written."
  exit 0
}

# node boundaries, as the station script places them
set core [$block getCoreArea]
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
}
set boundaries {}
for {set boundary 0} {$boundary < $node_count - 1} {incr boundary} {
  if {![info exists node_west($boundary)] || ![info exists node_east([expr {$boundary + 1}])]} {
    utl::error FLW 980 "No macros of nodes $boundary and [expr {$boundary + 1}] in the south row."
  }
  lappend boundaries [expr {($node_west($boundary) + $node_east([expr {$boundary + 1}])) / 2}]
}

# routed wires
# Each net's wire is decoded into straight pieces. Pieces on one layer add to
# the length, and horizontal pieces that cross a boundary are counted there.
# The cut lies half a database unit east of the boundary, so that a piece that
# ends on it is counted on one side only.
set bus_of_net {}
foreach entry $segments cone $cones {
  foreach net [lindex $cone 0] {
    dict set bus_of_net $net [lindex $entry 0] 1
  }
}
set decoder [odb::dbWireDecoder]
set path_ops [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
  $::odb::dbWireDecoder_VWIRE]
set point_ops [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]
set via_ops [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
set end_op $::odb::dbWireDecoder_END_DECODE
set boundary_indices [lsearch -all $boundaries *]
set crossings {}
set bus_crossings {}
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed_nets
  set buses [expr {[dict exists $bus_of_net $net] ? [dict keys [dict get $bus_of_net $net]] : {}}]
  $decoder begin [$net getWire]
  set layer ""
  set previous ""
  while {[set op [$decoder next]] != $end_op} {
    if {$op in $path_ops} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$op in $via_ops} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op in $point_ops} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        lassign $previous x1 y1
        lassign $point x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        dict incr net_length($net) $layer $length
        if {$y1 == $y2 && $x1 != $x2} {
          set low [expr {min($x1, $x2)}]
          set high [expr {max($x1, $x2)}]
          foreach x $boundaries boundary $boundary_indices {
            if {$low <= $x && $x < $high} {
              dict incr crossings [list $boundary $layer]
              foreach bus $buses {
                dict incr bus_crossings [list $boundary $bus $layer]
              }
            }
          }
          set bin [expr {$y1 / $dbu}]
          foreach bus $buses {
            dict incr heights([list $bus $layer]) $bin $length
          }
        }
      }
      set previous $point
    }
  }
}

# buses
set bus_names {}
foreach entry $segments {
  if {[lindex $entry 0] ni $bus_names && [lindex $entry 0] ne "node clock gate"} {
    lappend bus_names [lindex $entry 0]
  }
}
set layers {}
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
    lappend layers [$layer getName]
  }
}

# heights below which the given shares of a length lie, from 1 um bins
proc height_shares {bins shares} {
  set total [tcl::mathop::+ {*}[dict values $bins]]
  set heights {}
  foreach share $shares {
    set sum 0
    foreach bin [lsort -integer [dict keys $bins]] {
      incr sum [dict get $bins $bin]
      if {$sum >= $share * $total} {
        lappend heights $bin
        break
      }
    }
  }
  return $heights
}

set segment_rows {}
set bus_rows {}
set layer_rows {}
set net_rows {}
foreach bus $bus_names {
  set nets {}
  set stations {}
  set bits 0
  foreach entry $segments cone $cones index [lsearch -all $segments *] {
    lassign $entry name from to source_list end_list carries
    if {$name ne $bus} {
      continue
    }
    lassign $cone segment_nets source_pins receivers
    set length 0
    foreach net $segment_nets {
      dict set nets $net 1
      if {[info exists net_length($net)]} {
        set length [expr {$length + [tcl::mathop::+ 0 {*}[dict values $net_length($net)]]}]
      }
    }
    foreach place [list $from $to] {
      if {[regexp {station|^u_pass_|g_hop} $place]} {
        if {$place ni $stations} {
          lappend stations $place
        }
      }
    }
    set segment_bits [expr {min([llength $source_pins], $receivers)}]
    set bits [expr {max($bits, $segment_bits)}]
    lappend segment_rows [list $index $bus $from $to $carries $segment_bits [llength $source_pins] $receivers \
      [llength $segment_nets] [microns $length]]
  }
  set by_layer {}
  set total 0
  set longest ""
  set longest_length -1
  set unrouted 0
  foreach net [dict keys $nets] {
    if {![info exists net_length($net)]} {
      incr unrouted
      continue
    }
    set net_total 0
    dict for {layer length} $net_length($net) {
      dict incr by_layer $layer $length
      incr net_total $length
    }
    set row [list $bus [plain_name $net] [microns $net_total]]
    foreach layer $layers {
      lappend row [microns [expr {[dict exists $net_length($net) $layer] ? [dict get $net_length($net) $layer] : 0}]]
    }
    lappend net_rows $row
    incr total $net_total
    if {$net_total > $longest_length} {
      set longest_length $net_total
      set longest [plain_name $net]
    }
  }
  if {$unrouted > 0} {
    utl::error FLW 981 "$unrouted nets of the $bus bus have no routed wire."
  }
  lappend bus_rows [list $bus $bits [dict size $nets] [join $stations " "] [microns $total] $longest \
    [microns $longest_length]]
  foreach layer $layers {
    if {![dict exists $by_layer $layer]} {
      continue
    }
    set row [list $bus $layer [microns [dict get $by_layer $layer]]]
    if {[info exists heights([list $bus $layer])]} {
      lappend row {*}[height_shares $heights([list $bus $layer]) {0.1 0.5 0.9}]
    } else {
      lappend row "" "" ""
    }
    lappend layer_rows $row
  }
}
write_csv buses.csv {bus bits nets stations length_um longest_net longest_um} $bus_rows
write_csv bus_layers.csv {bus layer length_um y_10_um y_50_um y_90_um} $layer_rows
write_csv segments.csv {segment bus from to carries bits sources receivers nets length_um} $segment_rows
write_csv bus_nets.csv [concat {bus net length_um} $layers] $net_rows

# stations and where they stand
set station_rows {}
foreach prefix {u_pass_west u_pass_east g_input_station g_gather_lane u_request_station u_broadcast_station
                u_fold_east_station u_fold_west_station u_info_station u_freed_station u_command_station} {
  set groups {}
  foreach name [lsearch -all -inline -glob $register_names "$prefix*"] {
    regexp {^(.*?station(\[\d+\])?|u_pass_\w+|g_gather_lane\[\d+\]\.g_hop\[\d+\])\.} $name -> station
    dict lappend groups $station $name
  }
  if {[dict size $groups] == 0} {
    utl::error FLW 982 "No station registers named $prefix."
  }
  dict for {station names} $groups {
    set xs {}
    foreach name $names {
      lappend xs [lindex [[dict get $register_inst $name] getLocation] 0]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set nearest ""
    foreach boundary_x $boundaries boundary $boundary_indices {
      if {$nearest eq "" || abs($boundary_x - $x) < abs([lindex $boundaries $nearest] - $x)} {
        set nearest $boundary
      }
    }
    lappend station_rows [list $station [llength $names] [microns $x] [microns [tcl::mathfunc::min {*}$xs]] \
      [microns [tcl::mathfunc::max {*}$xs]] $nearest [microns [expr {$x - [lindex $boundaries $nearest]}]]]
  }
}
write_csv stations.csv {station registers x_um x_low_um x_high_um boundary from_boundary_um} $station_rows

# tracks at each boundary
# A track is free where no macro blocks its layer and no supply wire lies on
# it. Macros block only the layers of their obstructions. A through track is
# also clear of every macro along the block, as a wire from end to end needs.
proc open_track {y intervals} {
  foreach interval $intervals {
    if {$y >= [lindex $interval 0] && $y <= [lindex $interval 1]} {
      return 0
    }
  }
  return 1
}

set blockers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set macro_layers {}
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] ne "NULL"} {
        dict set macro_layers [[$obstruction getTechLayer] getName] 1
      }
    }
    foreach layer_name [dict keys $macro_layers] {
      lappend blockers [list $layer_name [$box xMin] [$box xMax] [$box yMin] [$box yMax] macro]
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          lappend blockers [list [[$shape getTechLayer] getName] [$shape xMin] [$shape xMax] [$shape yMin] \
            [$shape yMax] supply]
        }
      }
    }
  }
}
set boundary_rows {}
set bus_boundary_rows {}
foreach x $boundaries boundary $boundary_indices {
  foreach layer_name $layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {[$layer getDirection] ne "HORIZONTAL"} {
      continue
    }
    set blocked_here {}
    set blocked_along {}
    foreach blocker $blockers {
      lassign $blocker blocker_layer x_low x_high y_low y_high kind
      if {$blocker_layer ne $layer_name} {
        continue
      }
      if {$x_low <= $x && $x <= $x_high} {
        lappend blocked_here [list $y_low $y_high]
        lappend blocked_along [list $y_low $y_high]
      } elseif {$kind eq "macro"} {
        lappend blocked_along [list $y_low $y_high]
      }
    }
    set in_core 0
    set free 0
    set through 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
      if {$y < [$core yMin] || $y > [$core yMax]} {
        continue
      }
      incr in_core
      incr free [open_track $y $blocked_here]
      incr through [open_track $y $blocked_along]
    }
    set key [list $boundary $layer_name]
    set used [expr {[dict exists $crossings $key] ? [dict get $crossings $key] : 0}]
    lappend boundary_rows [list $boundary [microns $x] $layer_name $used $in_core $free $through \
      [format %.1f [expr {$free > 0 ? 100.0 * $used / $free : 0}]] \
      [format %.1f [expr {$through > 0 ? 100.0 * $used / $through : 0}]]]
  }
  foreach bus $bus_names {
    foreach layer_name $layers {
      set key [list $boundary $bus $layer_name]
      if {[dict exists $bus_crossings $key]} {
        lappend bus_boundary_rows [list $boundary $bus $layer_name [dict get $bus_crossings $key]]
      }
    }
  }
}
write_csv boundaries.csv {boundary x_um layer crossings tracks_core tracks_free tracks_through used_percent \
  through_percent} $boundary_rows
write_csv boundary_buses.csv {boundary bus layer crossings} $bus_boundary_rows

# global route overflow, from the final congestion report of its log
set log [open $::env(BUS_PLAN_GRT_LOG)]
set lines [split [read $log] \n]
close $log
set start [lsearch -all -regexp $lines {GRT-0096\].*[Ff]inal congestion report}]
if {[llength $start] == 0} {
  utl::error FLW 983 "No final congestion report in $::env(BUS_PLAN_GRT_LOG)."
}
set overflow_rows {}
set total_found 0
foreach line [lrange $lines [expr {[lindex $start end] + 1}] end] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> layer resource demand \
       usage horizontal vertical total]} {
    lappend overflow_rows [list $layer $resource $demand $usage $horizontal $vertical $total]
    if {$layer eq "Total"} {
      set total_found 1
      break
    }
  }
}
if {!$total_found} {
  utl::error FLW 984 "The final congestion report in $::env(BUS_PLAN_GRT_LOG) has no total line."
}
write_csv overflow.csv {layer resource demand usage_percent overflow_horizontal overflow_vertical overflow} $overflow_rows

utl::info FLW 985 "[llength $bus_names] buses, [llength $segments] segments, $routed_nets routed nets,\
  [llength $boundaries] boundaries."
