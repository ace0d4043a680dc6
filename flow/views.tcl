# Hand-off views of the routed block, one view a session

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

set output $::env(VIEW_FILE)

switch $::env(VIEW) {
  abstract {
    # Every layer in use is blocked over the whole die. The supply pins on M9 are opened afterwards.
    read_db $::env(ODB_FILE)
    write_abstract_lef -bloat_occupied_layers $output

    # Netlist with every cell, fill and taps included
    write_verilog $::env(NETLIST_FILE)
  }
  edges {
    # Reference register of each clock, found as sign-off finds it
    # The mode's SDC runs the sign-off procedures on the routed layout, after the parasitics, and the
    # register that each picks is written out for the flattened SDC.
    read_libraries
    read_db $::env(ODB_FILE)
    read_spef $::env(SPEF_FILE)

    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)

    set edges [open $output w]
    dict for {clock edge} $clock_edge {
      set pin_index [lsearch -exact $edge -reference_pin]
      if {$pin_index < 0} {
        error "the edge of $clock has no reference pin: $edge"
      }
      set pin [get_full_name [lindex $edge [expr {$pin_index + 1}]]]
      puts $edges [join [list $clock $pin [mean_clock_arrival $clock]] "\t"]
    }
    close $edges
  }
  liberty {
    # Timing model of one mode at one corner
    # Each corner gets a session of its own, because with several corners loaded the fast model takes
    # the slow corner's clock-to-output.
    read_libraries
    read_db $::env(ODB_FILE)

    read_sdc $::env(SDC_FILE)
    read_spef $::env(SPEF_FILE)

    write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(DESIGN_NAME) $output
  }
  default {
    error "VIEW must be abstract, edges or liberty, not $::env(VIEW)"
  }
}
