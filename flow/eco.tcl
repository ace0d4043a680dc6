source [file join [file dirname [info script]] setup.tcl]

load_clocked_stage 13_detail_route

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [result_file 14_eco_input.spef]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [result_file 14_eco_input.spef]
}
report_corner_slack 14_eco_routed

# Repair of the ends that still miss
# Only cells on paths inside the margins change, and new cells go into the nearest free sites. Their nets, and
# those of any cell that legalization moves, are routed again from the global routes on.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -few_cells -skip_cell_moves
detailed_placement
check_placement
global_route -end_incremental

file delete [result_file stop_detail_route]
detailed_route -output_drc [report_file eco_route_drc.rpt] \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_stop_file [result_file stop_detail_route] -verbose 1

set antennas [check_antennas -report_file [report_file eco_antennas.rpt]]
if {$antennas} {
  error "$antennas nets break the antenna rules"
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [result_file 14_eco.spef]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [result_file 14_eco.spef]
}
report_design_area
report_corner_slack 14_eco

save_stage 14_eco
