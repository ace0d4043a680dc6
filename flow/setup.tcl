# Shared loading and saving for the layout steps

proc result_file {name} {
  file join $::env(RESULTS_DIR) $name
}

proc report_file {name} {
  file join $::env(REPORTS_DIR) $name
}

# With CORNERS set, each corner reads its own list, NAME_LIB_FILES in capitals.
proc read_libraries {} {
  if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
      foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
      }
    }
    return
  }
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

# After the tree the SDC counts port budgets from the registers' mean clock arrival, and clock wires are
# estimated on M5, which the tree runs on, in place of the platform's far higher default.
proc load_clocked_stage {name} {
  set ::clock_tree_built 1
  load_stage $name
  set_wire_rc -clock -layer M5
}

# Insertion delay and skew of each clock at both corners
proc report_clocks {stage} {
  set name [report_file ${stage}_clocks.rpt]
  report_clock_latency -corner slow -digits 1 > $name
  report_clock_latency -corner fast -digits 1 >> $name
  report_clock_skew -corner slow -digits 1 >> $name
  report_clock_skew -corner fast -digits 1 >> $name
  set report [open $name a]
  foreach clock {clk_core clk_mon clk_ring} {
    set line [format "%s mean register arrival %.1f ps slow, %.1f ps fast" $clock \
      [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
    puts $line
    puts $report $line
  }
  close $report
}

# Setup at the slow corner, hold at both
proc report_corner_slack {stage} {
  set report [open [report_file ${stage}_slack.rpt] w]
  foreach {corner side check} {slow max setup slow min hold fast min hold} {
    set line [format "%-16s %-5s %-4s WNS %8.1f ps  TNS %11.1f ps" $stage $check $corner \
      [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
    puts $line
    puts $report $line
  }
  close $report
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

# Band of every cell
# A lane's cells go to its own band, the bias controller to the southernmost lane band, and the rest to
# the middle band. Named cells, macros and the cells at the ports set the bands, and each other cell takes
# the band of the nearest of them, through nets of up to 24 pins. lane_bands names the band of each lane.
proc band_of_cells {lane_bands} {
  set block [ord::get_db_block]
  set band_of {}
  set queue {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      continue
    }
    set name [plain_name $inst]
    if {[regexp {^gen_lane\W*(\d+)\W} $name -> lane]} {
      dict set band_of $inst [lindex $lane_bands $lane]
    } elseif {[regexp {^u_bias\W} $name]} {
      dict set band_of $inst [lindex $lane_bands end]
    } elseif {[regexp {^u_\w+\W} $name]} {
      dict set band_of $inst middle
    } else {
      continue
    }
    lappend queue $inst
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set band middle
    if {[regexp {^dac_[iq]\[(\d+)\]} $name -> bit]} {
      set band [lindex $lane_bands [expr {$bit / 10}]]
    } elseif {[regexp {^(trig_|mark_)} $name]} {
      set band [lindex $lane_bands 0]
    } elseif {[regexp {^(mon_adc|bias_)} $name]} {
      set band [lindex $lane_bands end]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $band_of $inst]} {
        dict set band_of $inst $band
        lappend queue $inst
      }
    }
  }
  set walked {}
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    set band [dict get $band_of $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $walked $net]} {
        continue
      }
      dict set walked $net 1
      set pins [$net getITerms]
      if {[$net getSigType] ne "SIGNAL" || [llength $pins] > 24} {
        continue
      }
      foreach pin $pins {
        set other [$pin getInst]
        if {![dict exists $band_of $other]} {
          dict set band_of $other $band
          lappend queue $other
        }
      }
    }
  }
  return $band_of
}
