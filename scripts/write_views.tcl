set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)

switch $::env(VIEWS_KIND) {
  abstract {
    read_db $::env(VIEWS_DATABASE)

    write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]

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
