source [file join $::env(FLOW_SCRIPTS) setup.tcl]

# Release 1.2 database before fill
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_constraints
set_wire_rc -clock -layer M5
source $::env(ECO_ARM_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set release_cells [$block getInsts]
set release_names [lsort [lmap inst $release_cells {$inst getName}]]

# Registers of the release by their RTL name, and the new ones by the names that the patched synthesis
# gave them
set registers [dict create]
foreach inst $release_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set registers [lindex [split [plain_name $inst] \$] 0] $inst
  }
}

set new_names [dict create]
set stream [open $::env(ECO_NEW_REGISTERS)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^new (\S+)$} $line -> name]} {
    dict set new_names [lindex [split $name \$] 0] $name
  }
}
close $stream

# Helpers
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name"
  }
  dict get $::registers $name
}

proc register_net {name pin} {
  [[[register $name] findITerm $pin] getNet] getName
}

# Names in the database escape their brackets.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [escaped $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc new_net {name} {
  if {[$::block findNet [escaped $name]] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $::block [escaped $name]
  return $name
}

proc new_cell {name master} {
  set master_object [$::db findMaster $master]
  if {$master_object eq "NULL"} {
    error "no cell $master in the libraries"
  }
  set inst [odb::dbInst_create $::block $master_object [escaped $name]]
  if {$inst eq "NULL"} {
    error "cell $name exists already"
  }
  lappend ::new_cells $inst
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[plain_name $inst] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect [find_net $net]
  lappend ::touched_nets [[find_net $net] getName]
}

# A new register under the patched synthesis's name, with its output on a new net. It sits on the clock
# leaf and scan enable of the release register beside it.
proc add_register {name neighbour} {
  if {![dict exists $::new_names $name]} {
    error "the patched synthesis has no new register $name"
  }
  set flop [new_cell [dict get $::new_names $name] SDFHx1_ASAP7_75t_L]
  set output [new_net eco3_[string map {. _ [ _ ] {}} $name]_n]
  connect $flop QN $output
  set beside [register $neighbour]
  connect $flop CLK [[[$beside findITerm CLK] getNet] getName]
  connect $flop SE [[[$beside findITerm SE] getNet] getName]
  dict set ::new_flops $flop $neighbour
  return $output
}

# Moves a register's D pin to a new net and returns the net that it leaves
proc move_d {register net} {
  set iterm [[register $register] findITerm D]
  set old [[$iterm getNet] getName]
  connect [register $register] D $net
  return $old
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

set new_cells {}
set new_flops [dict create]
set touched_nets {}

global_route -start_incremental

# Core reset
# The reset tree from the synchronizer's last stage, each net with its polarity (1 where it carries the
# reset itself, as the stage's inverted output does, since the stages hold the pin's level). Each arm takes the inverse of the reset from the tree net nearest to it, through a cell
# of its own, so that no net of the tree gains more than one load.
set last_stage -1
dict for {name inst} $registers {
  if {[regexp {^u_rst_core\.stage_q\[(\d+)\]$} $name -> stage]} {
    set last_stage [expr {max($last_stage, $stage)}]
  }
}
# Scan hops, which carry the same level in functional mode, are left out.
proc feeds_scan {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return 1
    }
  }
  return 0
}

set reset_tree [dict create]
set pending [list [[[register u_rst_core.stage_q\[$last_stage\]] findITerm QN] getNet] 1]
while {[llength $pending]} {
  set pending [lassign $pending net polarity]
  if {![feeds_scan $net]} {
    dict set reset_tree $net $polarity
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_repeater $inst]} {
      continue
    }
    set inverts [string match INV* [[$inst getMaster] getName]]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet] [expr {$polarity ^ $inverts}]
      }
    }
  }
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "net [$net getName] has no driver"
}

proc arm_reset {prefix x y} {
  set best ""
  dict for {net polarity} $::reset_tree {
    lassign [driver_location $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $net
      set nearest_polarity $polarity
    }
  }
  set master [expr {$nearest_polarity ? "INVx6_ASAP7_75t_R" : "BUFx6f_ASAP7_75t_R"}]
  set inst [new_cell ${prefix}_reset $master]
  set output [new_net ${prefix}_reset_out]
  connect $inst Y $output
  connect $inst A [$nearest getName]
  return $output
}

# One arm
# The registers that the patch adds, the nets of the module's ports, and a copy of its cells. Each
# register stands beside the release register of the same stage.
proc build_arm {lane arm} {
  set path gen_lane\[$lane\].u_lane
  set sine $path.u_sine_$arm
  set scale $path.u_scale_$arm
  set prefix eco3_lane${lane}_$arm

  # The sine's registers and the scale's lie apart, so each group takes a reset of its own.
  lassign [[register $sine.magnitude\[15\]] getLocation] x y
  set ports [dict create sine_rst_n [arm_reset ${prefix}_sine $x $y]]
  lassign [[register $scale.shifted\[17\]] getLocation] x y
  dict set ports scale_rst_n [arm_reset ${prefix}_scale $x $y]
  dict set ports value_sign_n [register_net $sine.value_d\[15\] QN]
  dict set ports slope_sign_n [register_net $sine.slope_d\[15\] QN]
  for {set bit 0} {$bit < 8} {incr bit} {
    dict set ports fraction_n\[$bit\] [register_net $sine.fraction_d\[$bit\] QN]
  }
  dict set ports value_negative_p_n [add_register $sine.value_negative_p $sine.interpolated\[15\]]
  dict set ports product_negative_p_n [add_register $sine.product_negative_p $sine.interpolated\[15\]]
  dict set ports interpolated_sign_n [register_net $sine.interpolated\[15\] QN]
  for {set bit 0} {$bit < 16} {incr bit} {
    dict set ports magnitude_n\[$bit\] [register_net $sine.magnitude\[$bit\] QN]
  }
  dict set ports magnitude_n\[16\] [add_register $sine.magnitude\[16\] $sine.magnitude\[15\]]
  dict set ports negative_m_n [register_net $sine.negative_m QN]
  dict set ports sine_n\[16\] [add_register $sine.sine\[16\] $sine.sine\[15\]]
  dict set ports sine_n\[15\] [register_net $sine.sine\[15\] QN]
  foreach bit {0 1} {
    dict set ports wrap_p_n\[$bit\] [add_register $scale.wrap_p\[$bit\] $scale.low_product\[23\]]
    dict set ports wrap_s_n\[$bit\] [add_register $scale.wrap_s\[$bit\] $scale.shifted\[17\]]
  }
  for {set bit 0} {$bit < 18} {incr bit} {
    dict set ports shifted_n\[$bit\] [register_net $scale.shifted\[$bit\] QN]
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    dict set ports scale_n\[$bit\] [register_net $path.arm_scale_$arm\[$bit\] QN]
  }

  # Outputs
  # Each new register's D, and the field register's D, which leaves the release's saturation for the
  # select whose other input that saturation is.
  foreach {port register} [list value_negative_p_d $sine.value_negative_p product_negative_p_d $sine.product_negative_p \
      magnitude_top_d $sine.magnitude\[16\] sine_top_d $sine.sine\[16\] wrap_p_d\[0\] $scale.wrap_p\[0\] \
      wrap_p_d\[1\] $scale.wrap_p\[1\] wrap_s_d\[0\] $scale.wrap_s\[0\] wrap_s_d\[1\] $scale.wrap_s\[1\]] {
    set net [new_net ${prefix}_[string map {[ _ ] {}} $port]]
    dict set ports $port $net
    set flop [lindex [dict keys [dict filter $::new_flops script {flop neighbour} \
      {expr {[lindex [split [plain_name $flop] \$] 0] eq $register}}]] 0]
    connect $flop D $net
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    set net [new_net ${prefix}_field_d_$bit]
    dict set ports field_d\[$bit\] $net
    dict set ports release_field_d\[$bit\] [move_d $scale.field\[$bit\] $net]
    dict set ports field_rst_n\[$bit\] [dict get $ports scale_rst_n]
  }
  foreach port [concat $::arm_inputs $::arm_outputs] {
    if {![dict exists $ports $port]} {
      error "$prefix: no net for the port $port"
    }
  }

  # Cells
  foreach cell $::arm_cells {
    lassign $cell name master pins
    set inst [new_cell ${prefix}_[string trim $name _] $master]
    foreach {pin net} $pins {
      if {[dict exists $ports $net]} {
        set target [dict get $ports $net]
      } else {
        set target ${prefix}_[string trim $net _]
        if {[$::block findNet [escaped $target]] eq "NULL"} {
          new_net $target
        }
      }
      connect $inst $pin $target
    }
  }
}

set lanes {}
dict for {name inst} $registers {
  if {[regexp {^gen_lane\[(\d+)\]\.u_lane\.u_scale_i\.shifted\[17\]$} $name -> lane]} {
    lappend lanes $lane
  }
}
if {![llength $lanes]} {
  error "no lane found"
}
foreach lane [lsort -integer $lanes] {
  foreach arm {i q} {
    build_arm $lane $arm
  }
}

# ID version
# 0x04 clears bits 8 and 9 of the reply and sets bit 10 when the frame in its decode cycle reads address
# 0: bit 8's D goes back to the first ECO's gate, bit 9's to the release logic behind that ECO's gate, and
# bit 10 gets a gate like it.
foreach name {eco1_version8 eco1_version9 eco1_id_read} {
  if {[$block findInst $name] eq "NULL"} {
    error "release 1.2 has no gate $name"
  }
}
set version8 [$block findInst eco1_version8]
set version9 [$block findInst eco1_version9]
set id_read [[[[$block findInst eco1_id_read] findITerm Y] getNet] getName]
move_d u_ring.reply_q\[8\] [[[$version8 findITerm Y] getNet] getName]
move_d u_ring.reply_q\[9\] [[[$version9 findITerm B] getNet] getName]
set reset_ring_n [[[$version9 findITerm A2] getNet] getName]
set version10 [new_cell eco3_version10 AO21x1_ASAP7_75t_R]
new_net eco3_version10_out
connect $version10 Y eco3_version10_out
connect $version10 A1 $id_read
connect $version10 A2 $reset_ring_n
connect $version10 B [move_d u_ring.reply_q\[10\] eco3_version10_out]

puts "cells added: [llength $new_cells], [dict size $new_flops] of them registers"

# Placement
# A new register starts beside the release register of its stage, and a gate at the mean of the cells
# that drive its inputs, in passes until every gate has a placed driver. Legalization then moves only new
# cells, with every release cell locked.
foreach {flop neighbour} $new_flops {
  $flop setLocation {*}[[register $neighbour] getLocation]
  $flop setPlacementStatus PLACED
}

proc driver_mean {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && [$driver getPlacementStatus] ne "NONE"} {
        lassign [$driver getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set unplaced {}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend unplaced $inst
  }
}
while {[llength $unplaced]} {
  set left {}
  foreach inst $unplaced {
    set location [driver_mean $inst]
    if {[llength $location]} {
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    } else {
      lappend left $inst
    }
  }
  if {[llength $left] == [llength $unplaced]} {
    error "[llength $left] new cells have no placed driver, first [plain_name [lindex $left 0]]"
  }
  set unplaced $left
}

proc legalize_new_cells {} {
  set statuses {}
  foreach inst $::release_cells {
    lappend statuses [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $::release_cells status $statuses {
    $inst setPlacementStatus $status
  }
  check_placement
}

legalize_new_cells

# Setup repair of the new logic
# The new gates reach across an arm and its reset, so they are sized and buffered on placed wires. Release
# cells keep their size and place, but a release register output that the new gates load may get a
# buffer for them, since those outputs also feed the products, which have little slack.
set statuses {}
foreach inst $release_cells {
  lappend statuses [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves
foreach inst $release_cells status $statuses {
  $inst setDoNotTouch 0
  $inst setPlacementStatus $status
}
set added_before [llength $new_cells]
set new_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact -sorted $release_names [$inst getName]] < 0} {
    lappend new_cells $inst
  }
}
puts "cells added after the repair: [llength $new_cells] ([expr {[llength $new_cells] - $added_before}] by the repair)"
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
}
legalize_new_cells

# Scan chains
# Each new register goes into the chain right after a release register on its own clock leaf whose scan
# output drives the next scan input directly, the nearest such one, so that no scan port changes its path
# and the hop into the new register has no skew.
proc scan_next {inst} {
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc next_on_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "[$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

set report [open [report_file scan_chains.txt]]
set chain_lines [split [string trimright [read $report] "\n"] "\n"]
close $report
set chain_of [dict create]
set chain_length [dict create]
foreach line $chain_lines {
  if {[regexp {^chain +(\d+) } $line -> chain]} {
    set register [next_on_chain [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    while {$register ne ""} {
      dict set chain_of $register $chain
      incr length
      set register [next_on_chain [[$register findITerm QN] getNet]]
    }
    dict set chain_length $chain $length
  }
}

set added [dict create]
foreach {flop neighbour} $new_flops {
  set leaf [[$flop findITerm CLK] getNet]
  lassign [$flop getLocation] x0 y0
  set best ""
  foreach iterm [$leaf getITerms] {
    set before [$iterm getInst]
    if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK" || [dict exists $new_flops $before]
        || ![dict exists $chain_of $before] || [scan_next $before] eq ""} {
      continue
    }
    lassign [$before getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set anchor $before
    }
  }
  if {$best eq ""} {
    error "[plain_name $flop]: no register on [$leaf getName] hands its scan output directly to the next"
  }
  set after [scan_next $anchor]
  set hop [[[$anchor findITerm QN] getNet] getName]
  connect $flop SI $hop
  connect $after SI [[[$flop findITerm QN] getNet] getName]
  set chain [dict get $chain_of $anchor]
  dict set chain_of $flop $chain
  dict incr added $chain
}
dict for {chain count} $added {
  puts "chain $chain: $count new registers"
}

# Chain report
set lines {}
foreach line $chain_lines {
  if {[regexp {^chain +(\d+) +(\S+) +(\d+) flops, first (\S+), last (\S+)$} $line -> chain clock length first last] \
      && [dict exists $added $chain]} {
    if {$length != [dict get $chain_length $chain]} {
      error "chain $chain has $length registers in its report and [dict get $chain_length $chain] in the netlist"
    }
    set line [format "chain %2d %-8s %5d flops, first %s, last %s" $chain $clock \
      [expr {$length + [dict get $added $chain]}] $first $last]
  }
  lappend lines $line
}
set report [open [report_file scan_chains.txt] w]
puts $report [join $lines "\n"]
close $report

# Routing
# The wires of every net whose pins changed are taken up, and those nets are routed again. Nets of new
# buffers that the repair took out again are gone.
set touched_nets [lmap name [lsort -unique $touched_nets] {
  expr {[$block findNet $name] ne "NULL" ? $name : [continue]}
}]
puts "nets touched: [llength $touched_nets]"
set report [open [report_file eco_nets.rpt] w]
puts $report [join $touched_nets "\n"]
close $report
foreach name $touched_nets {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

file delete [result_file stop_detail_route]
detailed_route -output_drc [report_file eco_route_drc.rpt] \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_stop_file [result_file stop_detail_route] -verbose 1

set antennas [check_antennas -report_file [report_file eco_antennas.rpt]]
if {$antennas} {
  error "$antennas nets break the antenna rules"
}

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [result_file 14_eco.spef]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [result_file 14_eco.spef]
}
report_design_area
report_corner_slack 14_eco

save_stage 14_eco
