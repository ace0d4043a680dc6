source [file join [file dirname [info script]] setup.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# Cell and macro areas
# Each flop is counted at the size of its scan twin, which replaces it after the floorplan.
proc placed_area {master} {
  if {[regexp {^DFFHQN(x\d+_.*)$} [$master getName] -> drive]} {
    set twin [[ord::get_db] findMaster "SDFH$drive"]
    if {$twin eq "NULL"} {
      error "[$master getName] has no scan twin SDFH$drive in the libraries"
    }
    set master $twin
  }
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [placed_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The keep-out is added on top of the area that the cells and macros need at the target.
set target_utilization 0.63
set keepout_width 30.0
set keepout_height 24.0
set keepout_area [expr {$keepout_width * $keepout_height}]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

set core_target [expr {($cell_area + $macro_area) / $target_utilization + $keepout_area}]
set core_width [expr {ceil(sqrt($core_target / 2.0) / $site_width) * $site_width}]
set core_height [expr {ceil(2.0 * $core_width / (2.0 * $row_height)) * 2.0 * $row_height}]
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
set center_y [expr {$core_ly + $core_height / 2.0}]

# Bands
# From north to south: one band a lane for the northern half of the lanes, the middle band, then one band
# a lane for the southern half. Each band is as tall as the synthesized area of what it holds needs at the
# target utilization, and never shorter than a macro row with its setback. The bias controller sits in
# the southernmost band under the monitor pins; every other shared unit is in the middle band.
set row_setback 0.2
set lane_count [llength [lsort -unique [lmap inst $macros {
  if {[regexp {^gen_lane\W*(\d+)\W} [plain_name $inst] -> lane]} { set lane } else continue }]]]
set band_names [lrange {A B C D E F G H I J} 0 [expr {$lane_count - 1}]]
set north_lanes [expr {$lane_count / 2}]
set last_band [lindex $band_names end]

set band_area {}
dict for {inst band} [band_of_cells $band_names] {
  if {![dict exists $band_area $band]} {
    dict set band_area $band 0.0
  }
  dict set band_area $band [expr {[dict get $band_area $band] + [placed_area [$inst getMaster]]}]
}

# A lane band is at least a macro row, its setback and a channel of 1 um, so that two lane rows stacked
# in x stand 2 um apart.
set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]
set lowest_band [expr {$macro_height + $row_setback + 1.0}]
set band_height {}
set lane_total 0.0
foreach band $band_names {
  set height [expr {[dict get $band_area $band] / ($target_utilization * $core_width)}]
  set height [expr {max($height, $lowest_band)}]
  set height [expr {ceil($height / (2.0 * $row_height)) * 2.0 * $row_height}]
  dict set band_height $band $height
  set lane_total [expr {$lane_total + $height}]
}
dict set band_height middle [expr {$core_height - $lane_total}]

set band_order [concat [lrange $band_names 0 [expr {$north_lanes - 1}]] middle [lrange $band_names $north_lanes end]]
set band_edges {}
set top $core_uy
foreach band $band_order {
  set bottom [expr {$band eq [lindex $band_order end] ? $core_ly : $top - [dict get $band_height $band]}]
  lappend band_edges $band $bottom $top
  set top $bottom
}
odb::dbStringProperty_create $block lane_bands $band_edges
set middle_bottom [lindex $band_edges [expr {3 * $north_lanes + 1}]]
set middle_top [lindex $band_edges [expr {3 * $north_lanes + 2}]]

set report [open [report_file bands.csv] w]
puts $report "band,bottom_um,top_um,area_um2"
foreach {band bottom top} $band_edges {
  puts $report [format "%s,%.3f,%.3f,%.1f" $band $bottom $top [dict get $band_area $band]]
}
close $report

# Keep-out
set keepout_lx [expr {$core_ux - $keepout_width}]
set keepout_ly [expr {$center_y - $keepout_height / 2.0}]
set keepout_uy [expr {$center_y + $keepout_height / 2.0}]
odb::dbBlockage_create $block [dbu $keepout_lx] [dbu $keepout_ly] [dbu $core_ux] [dbu $keepout_uy]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer [dbu $keepout_lx] [dbu $keepout_ly] [dbu $die_width] [dbu $keepout_uy]
}

# Around the keep-out a soft blockage keeps global placement out, because routes that turn at its
# corners overflowed global routing there. Legalization and the repairs may still use it.
set halo 3.0
foreach box [list \
  [list [expr {$keepout_lx - $halo}] [expr {$keepout_ly - $halo}] $keepout_lx [expr {$keepout_uy + $halo}]] \
  [list $keepout_lx $keepout_uy $core_ux [expr {$keepout_uy + $halo}]] \
  [list $keepout_lx [expr {$keepout_ly - $halo}] $core_ux $keepout_ly]] {
  lassign $box lx ly ux uy
  set blockage [odb::dbBlockage_create $block [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]]
  $blockage setSoft
}
# Every route between the north and south sides of the keep-out passes west of it, and the gcells at its
# west corners stayed one track over after the repair's reroute (trial-28, trial-29). A strip 5 um wide
# beyond the halo on that side, 8 um past each corner, is a partial blockage: global placement holds it to
# 40% of its area, and legalization, which takes it as a hard blockage, moves the cells out, so the routes
# there meet no cell pins (trial-30: 24% placed, none left after legalization, no edge over).
set strip 8.0
set blockage [odb::dbBlockage_create $block [dbu [expr {$keepout_lx - $strip}]] [dbu [expr {$keepout_ly - $strip}]] \
  [dbu [expr {$keepout_lx - $halo}]] [dbu [expr {$keepout_uy + $strip}]]]
$blockage setMaxDensity 40.0

# Rows that reach into the keep-out or within 1.2 um of it end 1.2 um west of it. The pins of cells
# placed against its edges overflowed global routing at its corners.
set clearance 1.2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [dbu [expr {$keepout_ly - $clearance}]] || [$box yMin] >= [dbu [expr {$keepout_uy + $clearance}]]} {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {([dbu [expr {$keepout_lx - $clearance}]] - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# Macros by lane, table and arm, and trace buffers by number
set lane_macros {}
set trace_macros {}
foreach inst $macros {
  set name [plain_name $inst]
  if {[regexp {gen_lane\W*(\d+)\W.*u_(qsine|asine)_(i|q)\W} $name -> lane table arm]} {
    dict set lane_macros $lane $table $arm $inst
  } elseif {[regexp {gen_buffer\W*(\d+)\W} $name -> buffer]} {
    dict set trace_macros $buffer $inst
  } else {
    error "macro $name belongs to no lane or trace buffer"
  }
}
if {[dict size $lane_macros] != $lane_count || [dict size $trace_macros] != 4} {
  error "found [dict size $lane_macros] lanes and [dict size $trace_macros] trace buffers of macros, expected $lane_count and 4"
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

# Macro pins sit on M4 tracks only when the origin is on the 48 nm grid.
set pin_grid 0.048
proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Lane macro rows
# West to east in each lane band: the phase generator, the quarter-sine pair, the interpolation and
# amplitude channel, the arcsine pair, then the arcsine interpolation and the output registers by the DAC
# pins. Each pair stands back to back, I in R0 with pins west, Q in MY with pins east. The rows keep to
# the north edge of their band in lanes 0 and 2 and to the south edge in lanes 1 and 3, so that the
# stacked rows of bands A and B, and of C and D, stand apart by the spare height of both bands. Abutting
# rows broke M4 spacing between the pin shapes at their edges, and a gap of 1.2 um overflowed in global
# routing.
set small_width [microns [[[dict get $lane_macros 0 qsine i] getMaster] getWidth]]
set small_height [microns [[[dict get $lane_macros 0 qsine i] getMaster] getHeight]]
set free_width [expr {$core_width - 4 * $small_width}]
set west_channel [snap_down [expr {0.25 * $free_width}] $site_width]
set middle_channel [snap_down [expr {0.40 * $free_width}] $site_width]

set quarter_x [expr {$core_lx + $west_channel}]
set arcsine_x [expr {$quarter_x + 2 * $small_width + $middle_channel}]

for {set lane 0} {$lane < $lane_count} {incr lane} {
  set band [lindex $band_names $lane]
  set at [lsearch -exact $band_edges $band]
  lassign [lrange $band_edges [expr {$at + 1}] [expr {$at + 2}]] bottom top
  if {$lane % 2 == 0} {
    set y [snap_down [expr {$top - $row_setback - $small_height}] $pin_grid]
  } else {
    set y [snap_up [expr {$bottom + $row_setback}] $pin_grid]
  }
  foreach {table x} [list qsine $quarter_x asine $arcsine_x] {
    place_fixed [dict get $lane_macros $lane $table i] $x $y R0
    place_fixed [dict get $lane_macros $lane $table q] [expr {$x + $small_width}] $y MY
  }
  puts [format "band %s: lane %d, %.2f um tall, macro row at y %.3f" $band $lane [expr {$top - $bottom}] $y]
}

# Trace macro row
# West of the row stands the ring interface, east of it the sequencer and the profile registers. The row
# is centred in the middle band: set on its south edge, it stood over the macro row of the band below, and
# the 84 um wall of macros left global routing over capacity at both of its sides. Centred, it faces the
# keep-out, so it keeps west and leaves a channel of about 15 um to the keep-out for the routes between
# the north and south halves of the band. The pins of the two pairs face each other across the gap
# between them, which therefore stays 5% of the core wide.
set large_width [microns [[[dict get $trace_macros 0] getMaster] getWidth]]
set trace_x [snap_down [expr {$core_lx + 0.10 * $core_width}] $site_width]
set trace_y [snap_down [expr {($middle_bottom + $middle_top - $small_height) / 2.0}] $pin_grid]
set trace_gap [snap_down [expr {0.05 * $core_width}] $site_width]
foreach buffer {0 1 2 3} {
  set pair [expr {$buffer / 2}]
  set x [expr {$trace_x + $pair * (2 * $large_width + $trace_gap) + ($buffer % 2) * $large_width}]
  place_fixed [dict get $trace_macros $buffer] $x $trace_y [expr {$buffer % 2 ? "MY" : "R0"}]
}

# Rows stop a micron short of the macros' sides, which leaves room for their M4 pins.
cut_rows -halo_width_x 1.0 -halo_width_y 0.3

# Pins
proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  lsort -dictionary $names
}

proc bit_range {bus high low} {
  set names {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# Pins are spread evenly from start to end along one edge, in list order.
proc spread_pins {pins edge start end} {
  global die_width die_height
  set count [llength $pins]
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0.0}]
  if {$count == 1} {
    set start [expr {($start + $end) / 2.0}]
  }
  set layer [expr {$edge in {east west} ? $::env(IO_PLACER_H) : $::env(IO_PLACER_V)}]
  set index 0
  foreach pin $pins {
    set along [expr {$start + $index * $step}]
    switch $edge {
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
      east { set location [list $die_width $along] }
      west { set location [list 0 $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# DAC bus on the east edge: lane 0 at the top, I before Q, bit 9 first, each lane in front of its own band
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set at [lsearch -exact $band_edges [lindex $band_names $lane]]
  lassign [lrange $band_edges [expr {$at + 1}] [expr {$at + 2}]] bottom top
  set span [expr {$top - $bottom}]
  set pins [concat \
    [bit_range dac_i [expr {10 * $lane + 9}] [expr {10 * $lane}]] \
    [bit_range dac_q [expr {10 * $lane + 9}] [expr {10 * $lane}]]]
  spread_pins $pins east [expr {$top - 0.05 * $span}] [expr {$bottom + 0.05 * $span}]
}

# Core clock beside the keep-out, where the trunk enters the middle band, 6 um clear of its corner
# because routes turning there overflowed global routing.
spread_pins clk_core east [expr {$keepout_uy + 6.0}] [expr {$keepout_uy + 6.0}]

# Trigger and marker on the north edge, over the amplitude channel
set amplitude_x [expr {$quarter_x + 2 * $small_width + $middle_channel / 2.0}]
spread_pins [concat trig_start [port_bits trig_profile*] mark_start] north \
  [expr {$amplitude_x - 3.0}] [expr {$amplitude_x + 3.0}]

# Monitor ADC, bias DAC and the monitor clock on the south edge
set monitor_pins [concat [port_bits mon_adc*] clk_mon bias_strobe \
  [port_bits bias_word0*] [port_bits bias_word1*] [port_bits bias_word2*]]
set monitor_x [expr {$core_lx + $core_width / 2.0}]
spread_pins $monitor_pins south [expr {$monitor_x - 0.3 * $core_width}] [expr {$monitor_x + 0.3 * $core_width}]

# Ring, resets and scan on the west edge
# The ring pins face the ring interface in the middle band. The core chains have their ports
# along the lane bands, six to the north and six to the south, and the monitor chains at the south end.
set ring_pins [concat rst_core_n rst_mon_n rst_ring_n clk_ring [port_bits ring_in_data*] ring_in_frame \
  ring_out_frame [port_bits ring_out_data*] scan_en \
  {scan_in[14]} {scan_out[14]} {scan_in[15]} {scan_out[15]}]
spread_pins $ring_pins west [expr {$middle_top - 6.0}] [expr {$middle_bottom + 6.0}]

proc chain_pins {chains} {
  set pins {}
  foreach chain $chains {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $pins
}
spread_pins [chain_pins {0 1 2 3 4 5}] west [expr {$core_uy - 4.0}] [expr {$middle_top + 4.0}]
spread_pins [chain_pins {6 7 8 9 10 11 12 13}] west [expr {$middle_bottom - 4.0}] [expr {$core_ly + 4.0}]

# Figures
set core_area [expr {$core_width * $core_height}]
puts [format "standard cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)" \
  $die_width $die_height $core_width $core_height $core_area]
puts [format "utilization %.1f %% of the core less the keep-out" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]]
foreach {band bottom top} $band_edges {
  puts [format "band %-6s %6.2f um tall, %8.1f um2 of cells and macros" $band [expr {$top - $bottom}] [dict get $band_area $band]]
}

save_stage 1_floorplan
