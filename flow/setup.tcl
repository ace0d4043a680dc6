# Shared loading and saving for the layout steps

proc result_file {name} {
  file join $::env(RESULTS_DIR) $name
}

proc report_file {name} {
  file join $::env(REPORTS_DIR) $name
}

proc read_libraries {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
  }
}

proc load_stage {name} {
  read_libraries
  read_db [result_file $name.odb]
  read_constraints
}

proc save_stage {name} {
  write_db [result_file $name.odb]
  write_def [result_file $name.def]
}

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {int(round($microns * [[ord::get_db_block] getDbUnitsPerMicron]))}
}

# Clock estimate before the tree
# Registers see clk_core at the 380 ps insertion budget, and so do the macros' clock pins: their address
# paths (phase, skew add and fold) are the long side, while their read data has over 250 ps to spare, so
# an early macro clock would only move the miss. A clock gate sits above the buffers of its own branch,
# taken as two stages of about 40 ps at SS.
# An ideal latency on a pin passes to the sinks behind it, so the gated clock gets the budget back.
# Port delays count from the same ideal latency, so port budgets keep their meaning.
proc estimate_clock {} {
  set insertion 380.0
  set_clock_latency $insertion [get_clocks clk_core]
  set macros [get_cells -filter "ref_name =~ fakeram*"]
  set_clock_latency -clock clk_core $insertion [get_pins -of_objects $macros -filter "name == clk"]
  set gates [get_cells -filter "ref_name =~ ICG*"]
  set_clock_latency -clock clk_core [expr {$insertion - 80.0}] [get_pins -of_objects $gates -filter "name == CLK"]
  set_clock_latency -clock clk_core $insertion [get_pins -of_objects $gates -filter "name == GCLK"]
}
