source [file join [file dirname [info script]] setup.tcl]

load_clocked_stage 15_fill

# The database and DEF are written before extraction, which drops the router's patches.
write_db [result_file final.odb]
write_def [result_file final.def]
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] [result_file final.v]

# Unrouted signal nets
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [plain_name $net]
  }
}
set nets_report [open [report_file final_nets.rpt] w]
puts $nets_report "unrouted signal nets [llength $unrouted]"
foreach name $unrouted {
  puts $nets_report "  $name"
}
close $nets_report

# The kit has one set of extraction rules, so both corners read the same parasitics.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [result_file final.spef]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [result_file final.spef]
}

report_clocks final
report_corner_slack final
set paths [report_file final_paths.rpt]
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 > $paths
report_checks -path_delay min -corner slow -group_path_count 5 -format full_clock_expanded -digits 1 >> $paths
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 1 >> $paths
report_design_area

set summary [open [report_file final_summary.rpt] w]
foreach stage {9_cts 10_setup_repair 11_hold_repair 12_global_route 14_eco_routed 14_eco final} {
  set report [open [report_file ${stage}_slack.rpt]]
  puts -nonewline $summary [read $report]
  close $report
}
close $summary
