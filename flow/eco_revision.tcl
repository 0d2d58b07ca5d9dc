source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(DESIGN_DIR)/route_layers.tcl

set eco_dir $::env(ECO_RESULTS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The REVISION register reads 0x0000_0102 at offset 0x1C. Only metal changes:
# spare gates of the islands next to the register file take the new logic,
# and no cell is added, removed or moved.
set revision_value 0x0102

# objects that the change reads, found by name and pin
proc eco_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco revision: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco revision: [$inst getName]/$pin is on no net"
  }
  return $net
}

# the net behind an input port's buffer, or the port's own net without one
proc eco_input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
  if {[llength $loads] == 1} {
    set load [[lindex $loads 0] getInst]
    if {[string match BUF* [[$load getMaster] getName]]} {
      return [eco_pin_net $load Y]
    }
  }
  return $net
}

set register_file u_control_plane.u_register_file
set index_nets {}
foreach bit {0 1 2} {
  lappend index_nets [eco_pin_net [eco_inst "$register_file.data_index\\\[$bit\\\]*"] QN]
}
set error_flop [eco_inst "$register_file.data_address_error*"]
set error_next [eco_pin_net $error_flop D]
set phase_next [eco_pin_net [eco_inst "$register_file.data_phase*"] D]

# read data bits that the value sets, at the inputs of their port buffers
set read_buffers {}
for {set bit 0} {$bit < 32} {incr bit} {
  if {($revision_value >> $bit) & 1} {
    set port_net [[$block findBTerm "ahb_hrdata\[$bit\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "eco revision: ahb_hrdata\[$bit\] has no port buffer"
    }
    lappend read_buffers $bit $driver
  }
}

# spare islands by distance from the register file's error flip-flop
set centre [$error_flop getLocation]
set islands {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_tie_low_1$} [$inst getName] -> island]} {
    lassign [$inst getLocation] x y
    lappend islands [list $island [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]]
  }
}
set islands [lmap entry [lsort -real -index 1 $islands] {lindex $entry 0}]
if {[llength $islands] == 0} {
  error "eco revision: the layout holds no spare islands"
}

# A two-input function takes its own spare gate first, then a 22 gate with the
# second input of each pair tied: AOI22 as NOR2 and AO22 as OR2 or AND2 on the
# tie-high net, OAI22 as NAND2 on the tie-low net, which holds every spare input.
set spare_forms {
  inv   {{inv INVx1 {A} {}}}
  nor2  {{nor2 NOR2x1 {A B} {}} {aoi22 AOI22x1 {A1 B1} {A2 high B2 high}}}
  nand2 {{nand2 NAND2x1 {A B} {}} {oai22 OAI22x1 {A1 B1} {A2 low B2 low}}}
  and2  {{and2 AND2x2 {A B} {}} {ao22 AO22x1 {A1 A2} {B1 low B2 low}}}
  or2   {{or2 OR2x2 {A B} {}} {ao22 AO22x1 {A1 B1} {A2 high B2 high}}}
}
set used {}
set spares_used {}
set changed_nets {}

proc eco_tie_net {island level} {
  set block [ord::get_db_block]
  set prefix [format "spare_%02d" $island]
  if {$level eq "low"} {
    return [$block findNet ${prefix}_tie_low]
  }
  set net [$block findNet ${prefix}_tie_high]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${prefix}_tie_high]
    set tie [$block findInst ${prefix}_tie_high_1]
    $tie setDoNotTouch 0
    [$tie findITerm H] connect $net
    lappend ::changed_nets ${prefix}_tie_high
  }
  return $net
}

proc eco_reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend ::changed_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::changed_nets [$net getName]
}

# builds one gate from the nearest free spare and returns its output net
proc eco_gate {function name inputs} {
  set block [ord::get_db_block]
  foreach island $::islands {
    foreach form [dict get $::spare_forms $function] {
      lassign $form kind cell pins ties
      set prefix [format "spare_%02d" $island]
      for {set copy 1} {[set inst [$block findInst ${prefix}_${kind}_$copy]] ne "NULL"} {incr copy} {
        if {[dict exists $::used [$inst getName]]} {
          continue
        }
        dict set ::used [$inst getName] $name
        $inst setDoNotTouch 0
        foreach pin $pins net $inputs {
          eco_reconnect [$inst findITerm $pin] $net
        }
        foreach {pin level} $ties {
          set tie [eco_tie_net $island $level]
          if {[[$inst findITerm $pin] getNet] ne $tie} {
            eco_reconnect [$inst findITerm $pin] $tie
          }
        }
        set output [odb::dbNet_create $block eco_revision_$name]
        [$inst findITerm Y] connect $output
        lappend ::changed_nets [$output getName]
        lappend ::spares_used [list [$inst getName] $cell $function $name]
        return $output
      }
    }
  }
  error "eco revision: no spare cell left for $function ($name)"
}

global_route -start_incremental

# offset 0x1C in the data phase: the stored index is 7
lassign $index_nets index_0_low index_1_low index_2_low
set index_low_pair [eco_gate nor2 index_low_pair [list $index_0_low $index_1_low]]
set index_low_pair_n [eco_gate inv index_low_pair_n [list $index_low_pair]]
set index_revision [eco_gate nor2 index_revision [list $index_low_pair_n $index_2_low]]

# read data: the value's bits are set at offset 0x1C, where every other source reads 0
foreach {bit buffer} $read_buffers {
  set old [eco_pin_net $buffer A]
  set merged [eco_gate or2 read_data_$bit [list $old $index_revision]]
  eco_reconnect [$buffer findITerm A] $merged
}

# address phase: a read of offset 0x1C, word-sized, with address bits 11 to 5 and 1 to 0 low,
# is no longer an error
set low_inputs {}
foreach port {ahb_hsize[2] ahb_hsize[0] ahb_haddr[5] ahb_haddr[6] ahb_haddr[7] ahb_haddr[8] ahb_haddr[9]
              ahb_haddr[10] ahb_haddr[11] ahb_haddr[1] ahb_haddr[0] ahb_hwrite} {
  lappend low_inputs [eco_input_net $port]
}
set low_pairs {}
foreach {first second} $low_inputs {
  lappend low_pairs [eco_gate nor2 low_pair_[llength $low_pairs] [list $first $second]]
}
set high_pairs {}
foreach {first second} {ahb_haddr[4] ahb_haddr[3] ahb_haddr[2] ahb_hsize[1]} {
  lappend high_pairs [eco_gate and2 high_pair_[llength $high_pairs] [list [eco_input_net $first] [eco_input_net $second]]]
}
set quads {}
foreach {first second} [concat $low_pairs $high_pairs] {
  lappend quads [eco_gate nand2 quad_n_[llength $quads] [list $first $second]]
}
set halves {}
foreach {first second} $quads {
  lappend halves [eco_gate nor2 half_[llength $halves] [list $first $second]]
}
set revision_read [eco_gate and2 revision_read $halves]
set revision_read_n [eco_gate nand2 revision_read_n [list $revision_read $phase_next]]
set error_kept [eco_gate and2 error_next [list $error_next $revision_read_n]]
eco_reconnect [$error_flop findITerm D] $error_kept

# only the changed nets are routed again
foreach net_name [lsort -unique $changed_nets] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_5_revision_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_5_revision_antenna.rpt
check_placement -verbose

# record of the change
set record [open $eco_dir/revision_spares.tsv w]
puts $record "instance\tcell\tfunction\tnet"
foreach entry $spares_used {
  puts $record [join $entry \t]
}
close $record
set record [open $eco_dir/revision_nets.txt w]
puts $record [join [lsort -unique $changed_nets] \n]
close $record
puts "eco revision: [llength $spares_used] spare cells used, [llength [lsort -unique $changed_nets]] nets routed again"

# extracted timing of the block after the change
set ::clock_tree_built 1
unset_input_delay -clock clk [get_ports scan_en]
unset_input_delay -clock hclk [get_ports scan_en]
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/revision.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_dir/revision.spef
}
foreach {kind corner} [list max [lindex $::env(CORNERS) 0] min [lindex $::env(CORNERS) end]] {
  set paths [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack]
  puts [format "eco revision: worst %s slack %.1f at the %s corner" $kind [get_property [lindex $paths 0] slack] $corner]
}
foreach net_name [list eco_revision_error_next eco_revision_read_data_1 eco_revision_read_data_8] {
  report_checks -through [get_nets $net_name] -path_delay min_max -format end
}

orfs_write_db $eco_dir/5_route.odb
