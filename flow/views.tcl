# Hand-off views of the routed block, one view a session

set output $::env(VIEW_FILE)

switch $::env(VIEW) {
  lef {
    # Abstract with every layer that the block uses blocked over the whole die
    read_db $::env(ODB_FILE)
    write_abstract_lef -bloat_occupied_layers $output
  }
  liberty {
    # Timing model of one corner
    # Each corner gets a session of its own, because with several corners loaded the fast model takes
    # the slow corner's clock-to-output.
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    read_db $::env(ODB_FILE)

    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    read_spef $::env(SPEF_FILE)

    write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(DESIGN_NAME) $output
  }
  default {
    error "VIEW must be lef or liberty, not $::env(VIEW)"
  }
}
