source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(DESIGN_DIR)/route_layers.tcl

set eco_dir $::env(ECO_RESULTS)
set margin $::env(ECO_HOLD_MARGIN)
set setup_reserve $::env(ECO_SETUP_RESERVE)
set delay_cell $::env(ECO_DELAY_CELL)
set fast_corner [lindex $::env(CORNERS) end]
set slow_corner [lindex $::env(CORNERS) 0]
set block [ord::get_db_block]

# extracted parasitics at every corner
proc extract_all {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
extract_all $eco_dir/eco_before.spef

# The port budgets are measured again on the routed tree, as sign-off does,
# because the saved constraints name registers chosen before routing.
set ::clock_tree_built 1
unset_input_delay -clock clk [get_ports scan_en]
unset_input_delay -clock hclk [get_ports scan_en]
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

proc report_worst {stage} {
  set setup [find_timing_paths -path_delay max -corner [lindex $::env(CORNERS) 0] -sort_by_slack]
  set hold [find_timing_paths -path_delay min -corner [lindex $::env(CORNERS) end] -sort_by_slack]
  puts [format "%s: worst setup %.1f at the slow corner, worst hold %.1f at the fast corner" \
          $stage [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
}
report_worst "before the ECO"
report_checks -path_delay min -corner $fast_corner -group_path_count 10 -format end

# Hold cells that the extracted wires no longer need are taken out first, and their nets routed again,
# in rounds, since one round takes at most one cell of each chain.
source [file join [file dirname [info script]] hold_recover.tcl]
for {set round 1} {$round <= $::env(ECO_RECOVER_ROUNDS)} {incr round} {
  set candidates [recover_hold_candidates $margin $::env(ECO_RECOVER_GUARD) [list $fast_corner $slow_corner]]
  if {[llength $candidates] == 0} {
    break
  }
  remove_fillers
  global_route -start_incremental
  set recovered_nets [remove_hold_cells $candidates]
  foreach net_name $recovered_nets {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_4_recover_drc_$round.rpt -verbose 1
  extract_all $eco_dir/eco_recovered_$round.spef
  report_worst "after round $round of the hold recovery"
  report_checks -path_delay min -corner $fast_corner -group_path_count 10 -format end
}

# endpoints that meet hold by less than the margin, and have setup to spare
set targets {}
foreach end [find_timing_paths -path_delay min -corner $fast_corner -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $end endpoint]
  set hold [get_property $end slack]
  set late [find_timing_paths -path_delay max -corner $slow_corner -to $pin]
  set setup [expr {[llength $late] > 0 ? [get_property [lindex $late 0] slack] : "none"}]
  set name [get_full_name $pin]
  if {$setup ne "none" && $setup < $setup_reserve} {
    puts "kept: $name hold [format %.1f $hold] setup [format %.1f $setup]"
    continue
  }
  puts "target: $name hold [format %.1f $hold] setup $setup"
  lappend targets $name
}
if {[llength $targets] == 0} {
  puts "no endpoint below the hold margin"
}

# one delay cell ahead of each target pin, next to it
remove_fillers
global_route -start_incremental
set touched {}
set added {}
set index 0
foreach name $targets {
  set iterm [$block findITerm $name]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set cell [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
              -location [list [expr {$x / $microns}] [expr {$y / $microns}]] \
              -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
  lappend added [$block findInst [get_full_name $cell]]
  incr index
}

# only the new cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the new cells' nets and the nets they were cut from are routed again
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
}
foreach net_name [lsort -unique $touched] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_all $eco_dir/eco_after.spef
report_worst "after the ECO"
report_checks -path_delay min -corner $fast_corner -group_path_count 10 -format end
set short 0
foreach name $targets {
  set ends [find_timing_paths -path_delay min -corner $fast_corner -to [get_pins $name]]
  set hold [get_property [lindex $ends 0] slack]
  puts [format "eco target: %s hold %.1f" $name $hold]
  if {$hold < $margin} {
    incr short
  }
}
puts "eco: [llength $targets] delay cells added, $short targets still below the margin"

orfs_write_db $eco_dir/5_route.odb
