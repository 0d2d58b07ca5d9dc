source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set failures {}

# placement and macros
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement is not legal: $message"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} connected] || !$connected} {
    lappend failures "supply $net_name is not connected throughout"
  }
}

# constraints
if {![check_setup -verbose -unconstrained_endpoints]} {
  lappend failures "some endpoints are unconstrained"
}

# Every object query of the constraints is read again through a wrapper that
# keeps those which match nothing, because the saved constraints have lost them.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set result [unchecked_QUERY {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $result
  }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename unchecked_$query $query
}
foreach query $::empty_queries {
  lappend failures "constraint matches nothing: $query"
}

# results
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1

write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  utl::error FLW 960 "[llength $failures] checks of the placed design failed."
}
