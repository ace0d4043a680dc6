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
# The middle band holds the trace macros (42 um) and a 14 um row channel, centred on the keep-out.
# The four lane bands share the rest, A and B to the north, C and D to the south.
set middle_rows 208
set core_rows [expr {int(round($core_height / $row_height))}]
set lane_rows [expr {($core_rows - $middle_rows) / 4}]
set half_rows [expr {($core_rows - $middle_rows) / 2}]
set band_edges [list \
  $core_uy \
  [expr {$core_uy - $lane_rows * $row_height}] \
  [expr {$core_uy - $half_rows * $row_height}] \
  [expr {$core_ly + $half_rows * $row_height}] \
  [expr {$core_ly + $lane_rows * $row_height}] \
  $core_ly]
lassign $band_edges a_top ab_edge middle_top middle_bottom cd_edge d_bottom
odb::dbStringProperty_create $block lane_bands [list A $ab_edge $a_top B $middle_top $ab_edge \
  middle $middle_bottom $middle_top C $cd_edge $middle_bottom D $d_bottom $cd_edge]

# Keep-out
set keepout_lx [expr {$core_ux - $keepout_width}]
set keepout_ly [expr {$center_y - $keepout_height / 2.0}]
set keepout_uy [expr {$center_y + $keepout_height / 2.0}]
odb::dbBlockage_create $block [dbu $keepout_lx] [dbu $keepout_ly] [dbu $core_ux] [dbu $keepout_uy]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer [dbu $keepout_lx] [dbu $keepout_ly] [dbu $die_width] [dbu $keepout_uy]
}

# Rows that reach into the keep-out end at its west side.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [dbu $keepout_ly] || [$box yMin] >= [dbu $keepout_uy]} {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {([dbu $keepout_lx] - [lindex $origin 0]) / [$site getWidth]}]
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
if {[dict size $lane_macros] != 8 || [dict size $trace_macros] != 4} {
  error "found [dict size $lane_macros] lanes and [dict size $trace_macros] trace buffers of macros, expected 8 and 4"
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
# West to east: quarter-sine pairs of the even and the odd lane, the amplitude channel,
# then the arcsine pairs. Each pair stands back to back, I in R0 with pins west, Q in MY with pins east.
set small_width [microns [[[dict get $lane_macros 0 qsine i] getMaster] getWidth]]
set small_height [microns [[[dict get $lane_macros 0 qsine i] getMaster] getHeight]]
set free_width [expr {$core_width - 8 * $small_width}]
set west_channel [snap_down [expr {0.20 * $free_width}] $site_width]
set pair_gap [snap_down [expr {0.08 * $free_width}] $site_width]
set middle_channel [snap_down [expr {0.40 * $free_width}] $site_width]

set quarter_x [expr {$core_lx + $west_channel}]
set arcsine_x [expr {$quarter_x + 4 * $small_width + $pair_gap + $middle_channel}]
set pair_pitch [expr {2 * $small_width + $pair_gap}]

# Bands A and C keep their macros at their south edge, B and D at their north edge, so that the
# macro rows of A and B, and of C and D, face each other. Abutting rows broke M4 spacing between
# the pin shapes at their edges, so each row stands back from the band edge.
set row_setback 0.2
set band_rows [list \
  A {0 1} [snap_up [expr {$ab_edge + $row_setback}] $pin_grid] \
  B {2 3} [snap_down [expr {$ab_edge - $row_setback - $small_height}] $pin_grid] \
  C {4 5} [snap_up [expr {$cd_edge + $row_setback}] $pin_grid] \
  D {6 7} [snap_down [expr {$cd_edge - $row_setback - $small_height}] $pin_grid]]

foreach {band lanes y} $band_rows {
  foreach lane $lanes {
    set pair [lsearch $lanes $lane]
    foreach {table x0} [list qsine $quarter_x asine $arcsine_x] {
      set x [expr {$x0 + $pair * $pair_pitch}]
      place_fixed [dict get $lane_macros $lane $table i] $x $y R0
      place_fixed [dict get $lane_macros $lane $table q] [expr {$x + $small_width}] $y MY
    }
  }
  puts [format "band %s: lanes %s, macro row at y %.3f" $band $lanes $y]
}

# Trace macro row
# West of the row stands the ring interface, east of it the sequencer and the profile registers.
set large_width [microns [[[dict get $trace_macros 0] getMaster] getWidth]]
set trace_x [snap_down [expr {$core_lx + 0.15 * $core_width}] $site_width]
set trace_y [snap_up $middle_bottom $pin_grid]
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

# DAC bus on the east edge: lane 0 at the top, I before Q, bit 9 first,
# each lane in front of its own half of its band.
set band_spans [list $a_top $ab_edge $ab_edge $middle_top $middle_bottom $cd_edge $cd_edge $d_bottom]
for {set lane 0} {$lane < 8} {incr lane} {
  lassign [lrange $band_spans [expr {2 * ($lane / 2)}] [expr {2 * ($lane / 2) + 1}]] top bottom
  set half [expr {($top - $bottom) / 2.0}]
  set lane_top [expr {$top - ($lane % 2) * $half}]
  set pins [concat \
    [bit_range dac_i [expr {10 * $lane + 9}] [expr {10 * $lane}]] \
    [bit_range dac_q [expr {10 * $lane + 9}] [expr {10 * $lane}]]]
  spread_pins $pins east [expr {$lane_top - 0.1 * $half}] [expr {$lane_top - 0.9 * $half}]
}

# Core clock beside the keep-out, where the trunk enters the middle band
spread_pins clk_core east [expr {$keepout_uy + 2.0}] [expr {$keepout_uy + 2.0}]

# Trigger and marker on the north edge, over the amplitude channel
set amplitude_x [expr {$quarter_x + 4 * $small_width + $pair_gap + $middle_channel / 2.0}]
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
spread_pins [chain_pins {0 1 2 3 4 5}] west [expr {$a_top - 4.0}] [expr {$middle_top + 4.0}]
spread_pins [chain_pins {6 7 8 9 10 11 12 13}] west [expr {$middle_bottom - 4.0}] [expr {$d_bottom + 4.0}]

# Figures
set core_area [expr {$core_width * $core_height}]
puts [format "standard cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)" \
  $die_width $die_height $core_width $core_height $core_area]
puts [format "utilization %.1f %% of the core less the keep-out" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]]
puts [format "bands north to south: A %.2f, B %.2f, middle %.2f, C %.2f, D %.2f um" \
  [expr {$a_top - $ab_edge}] [expr {$ab_edge - $middle_top}] [expr {$middle_top - $middle_bottom}] \
  [expr {$middle_bottom - $cd_edge}] [expr {$cd_edge - $d_bottom}]]

save_stage 1_floorplan
