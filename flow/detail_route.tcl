source [file join [file dirname [info script]] setup.tcl]

load_clocked_stage 12_global_route

# Signals stay on M2 to M7, and only pin access reaches down to M1. Routing stops early, with its
# violations left, once the stop file is made.
file delete [result_file stop_detail_route]
detailed_route -output_drc [report_file detail_route_drc.rpt] \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_stop_file [result_file stop_detail_route] -verbose 1

set violations 0
if {[file exists [report_file detail_route_drc.rpt]]} {
  set drc [open [report_file detail_route_drc.rpt]]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $drc
}
puts "detailed routing left $violations violations"

# The kit's LEF has no antenna rules, so this stays at zero unless the kit changes.
set antennas [check_antennas -report_file [report_file antennas.rpt]]
if {$antennas} {
  error "$antennas nets break the antenna rules"
}

save_stage 13_detail_route
