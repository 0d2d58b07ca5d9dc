set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)

switch $::env(VIEWS_KIND) {
  abstract {
    read_db $::env(VIEWS_DATABASE)

    # layers of the supply pins
    set block [ord::get_db_block]
    set supply_layers {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set name [[$box getTechLayer] getName]
          if {$name ni $supply_layers} {
            lappend supply_layers $name
          }
        }
      }
    }
    if {[llength $supply_layers] == 0} {
      error "no supply pins in $::env(VIEWS_DATABASE)"
    }

    # The bloated abstract covers every occupied layer, the implants and the
    # supply pins' own layer included. Only the other routing layers keep their
    # obstruction, so that the chip can reach the supply pins. M8 keeps its own
    # because the block's mesh runs there.
    set kept_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getName] ni $supply_layers} {
        lappend kept_layers [$layer getName]
      }
    }
    set bloated [file join $views $design.bloated.lef]
    write_abstract_lef -bloat_occupied_layers $bloated
    set input [open $bloated]
    set output [open [file join $views $design.lef] w]
    set section ""
    set keep 1
    while {[gets $input line] >= 0} {
      set words [regexp -inline -all {\S+} $line]
      if {[lindex $words 0] eq "OBS"} {
        set section obs
      } elseif {$section eq "obs" && [lindex $words 0] eq "END"} {
        set section ""
        set keep 1
      } elseif {$section eq "obs" && [lindex $words 0] eq "LAYER"} {
        set keep [expr {[lindex $words 1] in $kept_layers}]
      }
      if {$keep} {
        puts $output $line
      }
    }
    close $input
    close $output
    file delete $bloated

    # macros by master, for the check of the GDS
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        dict incr macros [[$inst getMaster] getName]
      }
    }
    set output [open [file join $views macros.txt] w]
    foreach name [lsort [dict keys $macros]] {
      puts $output "$name [dict get $macros $name]"
    }
    close $output

    # netlist without fill, tap and decap cells
    set physical_only {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set signals [lmap term [$master getMTerms] {
          if {[$term getSigType] in {POWER GROUND}} continue
          set term
        }]
        if {[llength $signals] == 0} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only [file join $views $design.v]
  }

  corner {
    # Only this corner's libraries are loaded, so that no arc of its model can take another corner's delays.
    set corner $::env(VIEWS_CORNER)
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty $library
    }
    read_db $::env(VIEWS_DATABASE)

    # parasitics
    # The platform's rules hold a single model, so every corner is extracted with the same one.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $views ${design}_$corner.spef]
    write_spef $spef
    read_spef $spef

    # port budgets from the mean arrival of the built tree
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]

    # the constraints as read, for the check that no port has a driving cell
    write_sdc -no_timestamp [file join $views ${design}_${corner}_model.sdc]

    write_timing_model -library_name ${design}_$corner -cell_name $design [file join $views ${design}_$corner.lib]

    # latency for the top's clock tree
    report_clock_latency
  }

  mode {
    foreach library $::env(SLOW_LIB_FILES) {
      read_liberty $library
    }
    read_db $::env(VIEWS_DATABASE)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

    # port budgets from the mean arrival of the built tree
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]

    write_sdc $::env(VIEWS_SDC_OUT)
  }

  default {
    error "unknown kind of view $::env(VIEWS_KIND)"
  }
}
