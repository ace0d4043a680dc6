source [file join [file dirname [info script]] setup.tcl]

load_stage 7_detail_place
estimate_clock
estimate_parasitics -placement

set block [ord::get_db_block]
set summary [open [report_file place_summary.rpt] w]
file delete [report_file place_paths.rpt]

# Setup by capturing clock
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set ends [find_timing_paths -path_delay max -to $clock -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack]
  if {![llength $ends]} {
    puts $summary [format "%-9s no timed endpoint" $name]
    continue
  }
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $summary [format "%-9s setup worst slack %8.1f ps  TNS %11.1f ps  %5d of %5d endpoints failing" \
    $name [get_property [lindex $ends 0] slack] $total $failing [llength $ends]]
  foreach end [lrange $ends 0 2] {
    puts $summary [format "          %8.1f ps  %s -> %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  report_checks -path_delay max -to $clock -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> [report_file place_paths.rpt]
}

# Area and utilization
# Utilization counts cells, taps and macros over the core less the keep-out.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set keepout_area 0.0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set keepout_area [expr {$keepout_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
}
set cell_area 0.0
set macro_area 0.0
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  regexp {_([A-Z]+)$} [$master getName] -> flavor
  dict incr counts $flavor
}
puts $summary [format "core %.1f um2, keep-out %.1f um2, cells %.1f um2, macros %.1f um2" \
  $core_area $keepout_area $cell_area $macro_area]
puts $summary [format "utilization %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]]
puts $summary "instances by threshold voltage: $counts"

# Utilization of each band, by where its cells stand
set bands [[odb::dbStringProperty_find $block lane_bands] getValue]
foreach {band low high} $bands {
  set used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y >= $low && $y < $high} {
      set master [$inst getMaster]
      set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set area [expr {[microns [$core dx]] * ($high - $low) - ($band eq "middle" ? $keepout_area : 0.0)}]
  puts $summary [format "band %-6s %6.2f um tall, utilization %.1f %%" $band [expr {$high - $low}] \
    [expr {100.0 * $used / $area}]]
}

# Scan enable tree
set nets [list [[$block findBTerm scan_en] getNet]]
set levels 0
set loads 0
while {[llength $nets]} {
  incr levels
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr loads
      }
    }
  }
  set nets $next
}
puts $summary "scan_en tree: $loads loads behind [expr {$levels - 1}] levels of repeaters"
close $summary

check_placement

# Static drop with placed cells at the slow corner
# M8 and M9 carry no resistance in the kit's layer data, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file [report_file place_ir_$net.csv]
}

# Congestion estimate from a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file [report_file place_congestion.rpt]
