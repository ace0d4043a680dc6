source [file join $::env(FLOW_SCRIPTS) setup.tcl]

# Release 1.1 database before fill
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_constraints
set_wire_rc -clock -layer M5
source $::env(ECO_ANCHORS)

set block [ord::get_db_block]
set db [ord::get_db]
set release_cells [$block getInsts]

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
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect [find_net $net]
  lappend ::touched_nets $net
}

# One new gate with its output on a new net, the inputs given as pin and net pairs
proc add_gate {name master inputs} {
  set inst [new_cell $name $master]
  odb::dbNet_create $::block ${name}_out
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      connect $inst [[$iterm getMTerm] getName] ${name}_out
    }
  }
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  return ${name}_out
}

# A new register under the patched synthesis's name, with its output on a new net
proc add_register {name d} {
  if {![dict exists $::new_names $name]} {
    error "the patched synthesis has no new register $name"
  }
  set flop [new_cell [dict get $::new_names $name] SDFHx1_ASAP7_75t_L]
  set output eco2_[string map {. _ [ _ ] {}} $name]_n
  odb::dbNet_create $::block $output
  connect $flop QN $output
  connect $flop D $d
  lappend ::new_flops $flop
  return $output
}

proc set_d {register net} {
  connect [register $register] D $net
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Whether a pin leads, through repeaters alone, to a scan input or to a register's D
proc reaches_register {iterm} {
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [expr {[[$iterm getMTerm] getName] in {SI D}}]
  }
  if {![is_repeater $inst]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [reaches_register $load]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Moves the logic loads of a register's output onto another net. The scan path and the synchronizer that
# carries the level to the other domain stay on the register.
proc move_logic_loads {register to} {
  set from [[register $register] findITerm QN]
  set moved 0
  foreach iterm [[$from getNet] getITerms] {
    if {![$iterm isInputSignal] || ([$iterm getInst] in $::new_cells) || [reaches_register $iterm]} {
      continue
    }
    $iterm disconnect
    $iterm connect [find_net $to]
    incr moved
  }
  if {$moved == 0} {
    error "$register drives no logic to move"
  }
  lappend ::touched_nets [[$from getNet] getName] $to
}

proc move_loads {from to} {
  set moved 0
  foreach iterm [[find_net $from] getITerms] {
    if {![$iterm isInputSignal] || ([$iterm getInst] in $::new_cells)} {
      continue
    }
    $iterm disconnect
    $iterm connect [find_net $to]
    incr moved
  }
  if {$moved == 0} {
    error "net $from has no load to move"
  }
  lappend ::touched_nets $from $to
}

# The last stage of a synchronizer, from the stages that the release has
proc last_stage {prefix} {
  set last -1
  dict for {name inst} $::registers {
    if {[regexp "^[string map {. \\. [ \\[ ] \\]} $prefix]\\\[(\\d+)\\\]" $name -> stage]} {
      set last [expr {max($last, $stage)}]
    }
  }
  if {$last < 0} {
    error "no register $prefix\[*\]"
  }
  return $last
}

# OR of up to five nets, or of more through a first gate on all but four of them
proc or_gate {name inputs} {
  if {[llength $inputs] > 5} {
    set inputs [linsert [lrange $inputs end-3 end] 0 [or_gate ${name}_head [lrange $inputs 0 end-4]]]
  }
  set pins {}
  foreach net $inputs pin {A B C D E} {
    if {$net ne ""} {
      lappend pins $pin $net
    }
  }
  add_gate $name [dict get {2 OR2x2 3 OR3x1 4 OR4x1 5 OR5x1} [llength $inputs]]_ASAP7_75t_R $pins
}

set new_cells {}
set new_flops {}
set touched_nets {}

global_route -start_incremental

# Resets
# The ring and monitor resets' inverses are the first ECO's gates on their synchronizers' last stages,
# and the core's gets one of its own.
set ring_reset [register_net u_rst_ring.stage_q\[[last_stage u_rst_ring.stage_q]\] QN]
set ring_reset_n [[find_net eco1_reset_ring_n_out] getName]
set core_reset [register_net u_rst_core.stage_q\[[last_stage u_rst_core.stage_q]\] QN]
set core_reset_n [add_gate eco2_reset_core_n INVx3_ASAP7_75t_R [list A $core_reset]]
set mon_reset [register_net u_rst_mon.stage_q\[[last_stage u_rst_mon.stage_q]\] QN]
set mon_reset_n [[find_net eco1_reset_mon_n_out] getName]
set far_resets [dict create u_link_core [list $core_reset $core_reset_n] u_link_mon [list $mon_reset $mon_reset_n]]

# One half of a link's handshake
# The inputs are the half's own reset (plain and inverted), the inverted outputs of its last
# synchronizer stage (bit 3 the other domain's reset, 2 request, 1 restart, 0 acknowledge) and the
# inverted output of the other domain's reset as seen in this one. The state register takes the new
# encoding (IDLE 0, OWED 1, REQUEST 2, DRAIN 3).
proc build_half {link half reset reset_n seen other_reset_n} {
  set prefix eco2_[string range $link 2 end]_$half
  set state $link.${half}_state_q
  set request_n [register_net $seen\[2\] QN]
  set ack_n [register_net $seen\[0\] QN]
  set state1_n [register_net $state\[1\] QN]
  set state0_n [register_net $state\[0\] QN]

  # Joint window
  # joint_q shifts in the overlap of both resets, and the half takes REQUEST at once only when the
  # overlap has lasted the whole window.
  set joint_n {}
  set d [add_gate ${prefix}_overlap NOR2x1_ASAP7_75t_R [list A $reset_n B $other_reset_n]]
  for {set bit 0} {[dict exists $::new_names $link.${half}_joint_q\[$bit\]]} {incr bit} {
    if {$bit > 0} {
      set d [add_gate ${prefix}_joint_d$bit INVx1_ASAP7_75t_R [list A [lindex $joint_n end]]]
    }
    lappend joint_n [add_register $link.${half}_joint_q\[$bit\] $d]
  }
  set window_n [or_gate ${prefix}_window [concat [list $other_reset_n] $joint_n]]
  set joint [add_gate ${prefix}_joint NOR2x2_ASAP7_75t_R [list A $reset_n B $window_n]]

  # Next state
  # Bit 0 is set when the acknowledge is seen high, the window is not full, and the state is not IDLE
  # outside reset or not REQUEST in reset. Bit 1 stays set in REQUEST, is set in reset by a low
  # acknowledge or a full window, and outside reset is set from OWED when the acknowledge falls and kept
  # in DRAIN while it stays high.
  set state0 [add_gate ${prefix}_state0 INVx1_ASAP7_75t_R [list A $state0_n]]
  set state1 [add_gate ${prefix}_state1 INVx1_ASAP7_75t_R [list A $state1_n]]
  set idle_side [add_gate ${prefix}_idle_side XOR2x1_ASAP7_75t_R [list A $reset B $state1_n]]
  set next0 [add_gate ${prefix}_next0 AOI211x1_ASAP7_75t_R [list A1 $state0_n A2 $idle_side B $ack_n C $joint]]
  set ack_kept [add_gate ${prefix}_ack_kept XNOR2x1_ASAP7_75t_R [list A $state1_n B $ack_n]]
  set stay [add_gate ${prefix}_stay AO32x1_ASAP7_75t_R [list A1 $reset_n A2 $state0 A3 $ack_kept B1 $state1 B2 $state0_n]]
  set next1 [add_gate ${prefix}_next1 AO211x2_ASAP7_75t_R [list A1 $reset A2 $ack_n B $stay C $joint]]

  # Handshake levels
  # Restart is taken from the state itself, not from the next state, to keep the core's path short:
  # outside reset the next state is IDLE only from IDLE, or from DRAIN with the acknowledge low.
  set next0_n [add_gate ${prefix}_next0_n INVx1_ASAP7_75t_R [list A $next0]]
  set request [add_gate ${prefix}_request AND2x2_ASAP7_75t_R [list A $next1 B $next0_n]]
  set to_idle [add_gate ${prefix}_to_idle AO32x1_ASAP7_75t_R [list A1 $state1 A2 $state0 A3 $ack_n B1 $state1_n B2 $state0_n]]
  set restart [add_gate ${prefix}_restart NAND2x1_ASAP7_75t_R [list A $reset_n B $to_idle]]
  set far_request [add_gate ${prefix}_ack INVx1_ASAP7_75t_R [list A $request_n]]
  set_d $state\[0\] $next0
  set_d $state\[1\] $next1
  set_d $link.${half}_request_q $request
  set_d $link.${half}_restart_q $restart
  set_d $link.${half}_ack_q $far_request

  # Release decode
  # The release's clear and ready logic reads the state in its own encoding (REQUEST 0, READY 3) and the
  # half's acknowledge register. It is kept, and fed the new state as that encoding and the acknowledge
  # seen from the other half, which the new ready reads in its place: REQUEST outside reset reads 0,
  # IDLE reads 3 and the rest 1. Its clear and ready are then those of the patched RTL.
  set old_state1_n [add_gate ${prefix}_old_state1_n NAND2x1_ASAP7_75t_R [list A $state1_n B $state0_n]]
  set old_state0_n [add_gate ${prefix}_old_state0_n NOR3x1_ASAP7_75t_R [list A $state1_n B $state0 C $reset]]
  move_logic_loads $state\[1\] $old_state1_n
  move_logic_loads $state\[0\] $old_state0_n
  move_logic_loads $link.${half}_ack_q $ack_n
  return $far_request
}

# Links
foreach link {u_link_core u_link_mon} {
  lassign [dict get $far_resets $link] far_reset far_reset_n

  # The ring's reset into the far domain, as bit 3 of every stage of the far side's synchronizer
  set far_seen $link.u_far_side_sync.stage_q\[[last_stage $link.u_far_side_sync.stage_q]\]
  set d $ring_reset
  for {set stage 0} {[dict exists $new_names $link.u_far_side_sync.stage_q\[$stage\]\[3\]]} {incr stage} {
    if {$stage > 0} {
      set d [add_gate eco2_[string range $link 2 end]_ring_reset_d$stage INVx1_ASAP7_75t_R [list A $stage_n]]
    }
    set stage_n [add_register $link.u_far_side_sync.stage_q\[$stage\]\[3\] $d]
  }
  if {$far_seen ne "$link.u_far_side_sync.stage_q\[[expr {$stage - 1}]\]"} {
    error "$link: the new bit has $stage stages and the synchronizer [last_stage $link.u_far_side_sync.stage_q]"
  }

  set ring_seen $link.u_ring_side_sync.stage_q\[[last_stage $link.u_ring_side_sync.stage_q]\]
  set far_request [build_half $link ring $ring_reset $ring_reset_n $ring_seen [register_net $ring_seen\[3\] QN]]
  build_half $link far $far_reset $far_reset_n $far_seen $stage_n

  # A far request is flagged as a link reset whenever the ring half has not yet acknowledged it.
  set was_reset [add_gate eco2_[string range $link 2 end]_was_reset AND2x2_ASAP7_75t_R \
    [list A $far_request B [register_net $link.ring_ack_q QN]]]
  move_loads [lindex $anchor($link.was_reset) 0] $was_reset
}

# ID version
# 0x03 sets bit 8 of the reply again, as release 1.0 did: its D goes back from the first ECO's gate to
# the release logic that gate reads.
set version8 [$block findInst eco1_version8]
if {$version8 eq "NULL"} {
  error "release 1.1 has no gate eco1_version8"
}
set_d u_ring.reply_q\[8\] [[[$version8 findITerm B] getNet] getName]

puts "cells added: [llength $new_cells], [llength $new_flops] of them registers"

# Placement
# Each new cell starts at the mean of the cells that drive its data inputs, new cells placed before it
# included, and a new synchronizer stage beside the stage that it extends. Legalization then moves only
# new cells, with every release cell locked.
proc location {inst} {
  set flop [plain_name $inst]
  if {[regexp {^(.*sync\.stage_q\[\d+\])\[\d+\]} $flop -> stage] && [dict exists $::registers $stage\[0\]]} {
    return [[dict get $::registers $stage\[0\]] getLocation]
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI} || [$iterm getNet] eq "NULL"} {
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
    error "[plain_name $inst] has no placed driver"
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

foreach inst $new_cells {
  $inst setLocation {*}[location $inst]
  $inst setPlacementStatus PLACED
}

set statuses {}
foreach inst $release_cells {
  lappend statuses [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $release_cells status $statuses {
  $inst setPlacementStatus $status
}
check_placement

# Scan chains
# Each half's new registers go into a chain of their own clock, between the two neighbours nearest to
# them that have a direct scan net and an ungated clock, so that no scan port changes its path. They take
# that clock leaf and the scan enable of the register before them. A new synchronizer's stages follow one
# another, as the release's scan rule asks.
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

proc chain_registers {chain} {
  set port [$::block findBTerm "scan_in\[$chain\]"]
  set order {}
  set register [next_on_chain [$port getNet]]
  while {$register ne ""} {
    lappend order $register
    set register [next_on_chain [[$register findITerm QN] getNet]]
  }
  return $order
}

# The clock port behind a clock net, through buffers and, if asked, clock gates; "" behind any other cell
proc clock_port {net {through_gates 0}} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$through_gates && [string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
}

set report [open [report_file scan_chains.txt]]
set chain_lines [split [string trimright [read $report] "\n"] "\n"]
close $report
set chain_clocks [dict create]
foreach line $chain_lines {
  if {[regexp {^chain +(\d+) +(\S+) } $line -> chain clock]} {
    dict set chain_clocks $chain $clock
  }
}

set groups [dict create]
foreach flop $new_flops {
  set name [plain_name $flop]
  regexp {^(\w+)\.(ring|far|u_far_side_sync)} $name -> link half
  set half [expr {$half eq "ring" ? "ring" : "far"}]
  dict lappend groups "$link $half" $flop
}

set chain_orders [dict create]
set added [dict create]
dict for {group flops} $groups {
  lassign $group link half
  set clock [clock_port [[[register $link.${half}_state_q\[0\]] findITerm CLK] getNet] 1]
  set x0 0.0
  set y0 0.0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set x0 [expr {$x0 + $x / double([llength $flops])}]
    set y0 [expr {$y0 + $y / double([llength $flops])}]
  }
  set best ""
  dict for {chain chain_clock} $chain_clocks {
    if {$chain_clock ne $clock} {
      continue
    }
    if {![dict exists $chain_orders $chain]} {
      dict set chain_orders $chain [chain_registers $chain]
    }
    set order [dict get $chain_orders $chain]
    foreach before [lrange $order 0 end-1] after [lrange $order 1 end] {
      set hop [[$before findITerm QN] getNet]
      if {[[$after findITerm SI] getNet] ne $hop || [clock_port [[$before findITerm CLK] getNet]] ne $clock} {
        continue
      }
      lassign [$before getLocation] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set neighbours [list $chain $before $after]
      }
    }
  }
  if {$best eq ""} {
    error "$group: no chain of $clock has a place for the new registers"
  }
  lassign $neighbours chain before after
  set leaf [[[$before findITerm CLK] getNet] getName]
  set scan_enable [[[$before findITerm SE] getNet] getName]
  set previous [[[$before findITerm QN] getNet] getName]
  lappend touched_nets $previous
  foreach flop $flops {
    connect $flop CLK $leaf
    connect $flop SE $scan_enable
    connect $flop SI $previous
    set previous [[[$flop findITerm QN] getNet] getName]
  }
  connect $after SI $previous
  dict set chain_orders $chain [linsert [dict get $chain_orders $chain] [lsearch [dict get $chain_orders $chain] $after] {*}$flops]
  dict incr added $chain [llength $flops]
  puts "$group: [llength $flops] registers on $leaf in chain $chain, between [plain_name $before] and [plain_name $after]"
}

# Chain report
set lines {}
foreach line $chain_lines {
  if {[regexp {^chain +(\d+) +(\S+) +(\d+) flops, first (\S+), last (\S+)$} $line -> chain clock length first last] \
      && [dict exists $added $chain]} {
    if {$length + [dict get $added $chain] != [llength [dict get $chain_orders $chain]]} {
      error "chain $chain has $length registers in its report and [llength [dict get $chain_orders $chain]] after the ECO"
    }
    set line [format "chain %2d %-8s %5d flops, first %s, last %s" $chain $clock \
      [llength [dict get $chain_orders $chain]] $first $last]
  }
  lappend lines $line
}
set report [open [report_file scan_chains.txt] w]
puts $report [join $lines "\n"]
close $report

# Routing
# The wires of every net whose pins changed are taken up, and those nets are routed again.
set touched_nets [lsort -unique $touched_nets]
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
