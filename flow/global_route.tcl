source [file join [file dirname [info script]] setup.tcl]

load_clocked_stage 11_hold_repair

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)

# The router may take up to fifty rounds to clear the last gcell edges over the adjusted capacity. What
# it leaves is held to the open items by make check-route, and an empty report means none.
file delete [report_file global_route_congestion.rpt]
global_route -verbose -congestion_iterations 50 -congestion_report_file [report_file global_route_congestion.rpt]
if {![file exists [report_file global_route_congestion.rpt]]} {
  close [open [report_file global_route_congestion.rpt] w]
}
estimate_parasitics -global_routing
report_corner_slack 12_global_route_unrepaired

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_design_area
report_clocks 12_global_route
report_corner_slack 12_global_route

save_stage 12_global_route
