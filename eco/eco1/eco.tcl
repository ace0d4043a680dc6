source [file join $::env(FLOW_SCRIPTS) setup.tcl]

# Release database before fill
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_constraints
set_wire_rc -clock -layer M5
source $::env(ECO_ANCHORS)

set block [ord::get_db_block]
set release_cells {}
foreach inst [$block getInsts] {
  lappend release_cells $inst
}

# Helpers
# Objects are found in the database by name, since several names hold brackets and dollar signs.
set db [ord::get_db]
set registers [dict create]
foreach inst $release_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set registers [lindex [split [plain_name $inst] \$] 0] $inst
  }
}

proc register_net {register pin} {
  if {![dict exists $::registers $register]} {
    error "no register $register in the release"
  }
  set net [[[dict get $::registers $register] findITerm $pin] getNet]
  return [$net getName]
}

# A net of the release that the anchor file names, in the polarity given (1 plain, 0 inverted).
proc anchor_net {name polarity} {
  set net [lindex $::anchor($name) [expr {$polarity ? 0 : 1}]]
  if {$net eq ""} {
    error "the release has no net carrying [expr {$polarity ? {} : {the complement of }}]$name"
  }
  return $net
}

# Names in the database escape their brackets.
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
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
  set inst [odb::dbInst_create $::block $master_object $name]
  lappend ::new_cells $inst
  return $inst
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect [find_net $net]
  lappend ::touched_nets $net
}

# One new cell with its output on a new net, the inputs given as pin and net pairs
proc add_gate {name master inputs} {
  set inst [new_cell $name $master]
  set out [odb::dbNet_create $::block ${name}_out]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $out
    }
  }
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  return ${name}_out
}

# Moves every input pin on a release net, but those of the given new cells, onto another net.
proc move_loads {from to keep} {
  set moved 0
  foreach iterm [[find_net $from] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $keep} {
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

# A new gate between a register's D pin and the logic that drove it
proc insert_before_d {register master inputs name} {
  set iterm [[dict get $::registers $register] findITerm D]
  set old [[$iterm getNet] getName]
  set new [add_gate $name $master [concat $inputs [list B $old]]]
  $iterm disconnect
  $iterm connect [find_net $new]
  lappend ::touched_nets $old $new
}

set new_cells {}
set touched_nets {}

global_route -start_incremental

# Resets
# The domains' synchronized resets are taken from their last synchronizer stage, whose output is the reset.
set reset_mon_n [add_gate eco1_reset_mon_n INVx2_ASAP7_75t_R [list A [register_net u_rst_mon.stage_q\[1\] QN]]]
set reset_ring_n [add_gate eco1_reset_ring_n INVx1_ASAP7_75t_R [list A [register_net u_rst_ring.stage_q\[1\] QN]]]

# Trace start
# A TRACE_CONTROL write that keeps armed set lets the chirp start of its cycle through: the new start is the
# old one or the write with armed written, armed and start on chirp set, a chirp start and no capture running.
# The release carries start inverted, so the new term is gated into that net.
set settings_missing [add_gate eco1_chirp_settings OR4x1_ASAP7_75t_R [list \
  A [register_net u_mon_regs.command_data\[0\] QN] \
  B [register_net u_mon_regs.trace_armed QN] \
  C [register_net u_mon_regs.trace_start_on_chirp QN] \
  D [register_net u_chirp_sync.dst_pulse QN]]]
set no_idle_write [add_gate eco1_idle_write NAND2x1_ASAP7_75t_R [list \
  A [anchor_net control_write 1] B [anchor_net running 0]]]
set start_inverted [add_gate eco1_start OA21x2_ASAP7_75t_R [list \
  A1 $no_idle_write A2 $settings_missing B [anchor_net start 0]]]
move_loads [anchor_net start 0] $start_inverted [list eco1_start]

# Trace done
# The end of a capture sets done even under a write in the same cycle.
insert_before_d u_trace.done_q AO21x1_ASAP7_75t_R [list \
  A1 [anchor_net capture_end 1] A2 $reset_mon_n] eco1_done

# Bias loops
# A BIASi write in either cycle of an update cancels the update. A new register per loop remembers a write
# for one cycle, and in the next cycle it turns the word step into a hold.
set written_flops {}
for {set loop 0} {$loop < 3} {incr loop} {
  set flop "u_bias.bias_written\\\[$loop\\\]\$_SDFF_PP0_"
  set written_d [add_gate eco1_written_d$loop AND2x2_ASAP7_75t_R [list \
    A [anchor_net bias_write$loop 1] B $reset_mon_n]]
  set flop [new_cell $flop SDFHx1_ASAP7_75t_L]
  odb::dbNet_create $block eco1_written_n$loop
  connect $flop D $written_d
  connect $flop QN eco1_written_n$loop
  lappend written_flops $flop
  set written_n eco1_written_n$loop
  set written [add_gate eco1_written$loop INVx1_ASAP7_75t_R [list A $written_n]]

  # The word step is taken only without a write in the cycle before, and the hold takes its place.
  set hold_old [anchor_net word_hold$loop 1]
  lassign $anchor(word_update$loop) update_old update_old_inverted
  if {$update_old ne ""} {
    set update_new [add_gate eco1_update$loop AND2x2_ASAP7_75t_R [list A $update_old B $written_n]]
    move_loads $update_old $update_new [list eco1_update$loop]
  } else {
    set update_new [add_gate eco1_update$loop OR2x2_ASAP7_75t_R [list A $update_old_inverted B $written]]
    move_loads $update_old_inverted $update_new [list eco1_update$loop]
    set update_old [add_gate eco1_update_plain$loop INVx1_ASAP7_75t_R [list A $update_old_inverted]]
  }
  set hold_new [add_gate eco1_hold$loop AO21x2_ASAP7_75t_R [list A1 $update_old A2 $written B $hold_old]]
  move_loads $hold_old $hold_new [list eco1_hold$loop]
}

# ID version
# The ID register reads version 0x02: bit 8 of the reply clears and bit 9 sets when the frame in its decode
# cycle reads address 0.
set decode [add_gate eco1_ring_decode INVx1_ASAP7_75t_R [list A [anchor_net ring_decode 0]]]
set id_read [add_gate eco1_id_read AND4x1_ASAP7_75t_R [list \
  A $decode B [anchor_net ring_register_read 1] \
  C [register_net u_ring.address_q\[0\] QN] D [register_net u_ring.address_q\[1\] QN]]]
set id_read_n [add_gate eco1_id_read_n INVx1_ASAP7_75t_R [list A $id_read]]
insert_before_d u_ring.reply_q\[8\] AND2x2_ASAP7_75t_R [list A $id_read_n] eco1_version8
insert_before_d u_ring.reply_q\[9\] AO21x1_ASAP7_75t_R [list A1 $id_read A2 $reset_ring_n] eco1_version9

puts "cells added: [llength $new_cells]"

# Placement
# Each new cell starts at the mean of the cells that drive its data inputs, new cells placed before it
# included. Legalization then moves only new cells, with every release cell locked.
foreach inst $new_cells {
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
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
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

# Scan chain
# The new registers go into scan chain 13, which runs through the monitor registers and the bias
# controller, between the two neighbours of the chain that lie nearest to them, so that no scan port
# changes its path. They take the clock leaf and scan enable of the register before them, which must be
# on the ungated clk_mon tree, as the new registers are.
set chain 13
# The register whose scan input a net reaches through buffers and inverters alone, or "" at the chain's end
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
set chain_registers [chain_registers $chain]

# Whether a clock net comes from the clock pin through buffers alone, and not through a clock gate
proc ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

# The neighbour pair with a direct scan net and an ungated clock, nearest to the new registers
set x0 0
set y0 0
foreach flop $written_flops {
  lassign [$flop getLocation] x y
  set x0 [expr {$x0 + $x / 3.0}]
  set y0 [expr {$y0 + $y / 3.0}]
}
set best ""
foreach before [lrange $chain_registers 0 end-1] after [lrange $chain_registers 1 end] {
  set hop [[$before findITerm QN] getNet]
  if {[[$after findITerm SI] getNet] ne $hop || ![ungated [[$before findITerm CLK] getNet]]} {
    continue
  }
  lassign [$before getLocation] x y
  set distance [expr {abs($x - $x0) + abs($y - $y0)}]
  if {$best eq "" || $distance < $best} {
    set best $distance
    set neighbours [list $before $after]
  }
}
lassign $neighbours before after
set clock [[[$before findITerm CLK] getNet] getName]
set scan_enable [[[$before findITerm SE] getNet] getName]
set previous [[[$before findITerm QN] getNet] getName]
foreach flop $written_flops {
  connect $flop CLK $clock
  connect $flop SE $scan_enable
  connect $flop SI $previous
  set previous [[[$flop findITerm QN] getNet] getName]
}
[$after findITerm SI] disconnect
connect $after SI $previous
lappend touched_nets [[[$before findITerm QN] getNet] getName]
puts "chain $chain: [llength $chain_registers] registers traced, the new ones between [plain_name $before] and [plain_name $after]"

# Chain report
set report [open [report_file scan_chains.txt]]
set lines [split [string trimright [read $report] "\n"] "\n"]
close $report
set index [lsearch -regexp $lines "^chain +$chain "]
regexp {^chain +\d+ +(\S+) +(\d+) flops, first (\S+), last (\S+)$} [lindex $lines $index] -> clock_name length first last
if {$length != [llength $chain_registers]} {
  error "chain $chain has $length registers in its report and [llength $chain_registers] traced"
}
set lines [lreplace $lines $index $index [format "chain %2d %-9s %5d flops, first %s, last %s" \
  $chain $clock_name [expr {$length + [llength $written_flops]}] $first $last]]
set report [open [report_file scan_chains.txt] w]
puts $report [join $lines "\n"]
close $report

# Routing
# The wires of every net whose pins changed are taken up, and those nets are routed again.
foreach name [lsort -unique $touched_nets] {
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
