source [file join [file dirname [info script]] setup.tcl]

load_stage 7_detail_place
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# SRAM clock pins
# The tree builder puts the macros on a tree of their own, which clocks them well apart from their
# registers. Their clock pins are taken off before the tree and hung on a leaf of the register tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set macro_clocks $inst [$pin getNet]
  $pin disconnect
}

# Clock gate copies
# A gate over a whole lane sits near the root, some 190 ps ahead of its registers, and its enable paths
# lose that much. Each gate is copied, on the same enables, once for every group of nearby registers, so
# that every copy sits just above the leaves of its group.
set gate_group 32
proc split_by_place {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_place [lrange $sorted $half end] $limit]
}

proc centre_of {items} {
  list [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / [llength $items]}] \
    [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / [llength $items]}]
}

set gates [lmap inst [$block getInsts] { if {[regexp {^ICG} [[$inst getMaster] getName]]} { set inst } else continue }]
set copies 0
foreach gate $gates {
  set items {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [concat [[$iterm getInst] getLocation] [list $iterm]]
    }
  }
  set groups [split_by_place $items $gate_group]
  $gate setLocation {*}[centre_of [lindex $groups 0]]
  foreach group [lrange $groups 1 end] {
    set name "[$gate getName]_copy_[incr copies]"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    [$copy findITerm GCLK] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[centre_of $group]
    $copy setPlacementStatus PLACED
  }
}
global_connect
puts "[llength $gates] clock gates, $copies copies"

# The enables now reach many copies, so they are buffered before the tree is timed.
estimate_parasitics -placement
repair_design
detailed_placement

# Trunk, spine and lane branches of clk_core
# The plan's tree: from the east-edge root a trunk runs west along the middle band to the spine, which
# runs north and south with one branch buffer at the centre of each band. Each register and clock gate
# hangs on the branch of the band it stands in, and the tree builder builds each branch's own tree below
# its buffer and balances the branches against each other. The spine stands at the mean x of the sinks.
proc clock_buffer {name master net x y} {
  global block
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$cell findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  [$cell findITerm Y] connect $out
  $cell setLocation [dbu $x] [dbu $y]
  $cell setPlacementStatus PLACED
  return $cell
}

set bands {}
set bands_file [open [report_file bands.csv]]
gets $bands_file
while {[gets $bands_file line] >= 0} {
  lassign [split $line ,] band bottom top
  lappend bands [list $band $bottom $top]
}
close $bands_file

set root_net [[$block findBTerm clk_core] getNet]
set sinks {}
set sum_x 0.0
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
    set sum_x [expr {$sum_x + [microns [lindex [[$iterm getInst] getLocation] 0]]}]
  }
}
set spine_x [expr {$sum_x / [llength $sinks]}]
set pin_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set core [$block getCoreArea]
set root_x [expr {[microns [$core xMax]] - 2.0}]
set root_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set trunk_master $::env(CTS_ROOT_BUF)
set trunk [clock_buffer clk_core_trunk $trunk_master $root_net $root_x $root_y]
foreach band $bands {
  if {[lindex $band 0] eq "middle"} {
    set spine_y [expr {([lindex $band 1] + [lindex $band 2]) / 2.0}]
  }
}
set spine [clock_buffer clk_core_spine $trunk_master [[$trunk findITerm Y] getNet] $spine_x $spine_y]
set branch_nets {}
set clock_cells [list $trunk $spine]
foreach band $bands {
  lassign $band name bottom top
  set branch [clock_buffer clk_core_branch_$name $trunk_master [[$spine findITerm Y] getNet] $spine_x \
    [expr {($bottom + $top) / 2.0}]]
  lappend clock_cells $branch
  lappend branch_nets [list $bottom $top [[$branch findITerm Y] getNet]]
}
set counts {}
foreach iterm $sinks {
  set y [microns [lindex [[$iterm getInst] getLocation] 1]]
  set target ""
  foreach item $branch_nets {
    lassign $item bottom top net
    if {$y >= $bottom && $y < $top} {
      set target $net
    }
  }
  if {$target eq ""} {
    set target [lindex $branch_nets [expr {$y < [lindex $branch_nets end 0] ? "end" : 0}] 2]
  }
  $iterm disconnect
  $iterm connect $target
  dict incr counts [$target getName]
}
foreach cell $clock_cells {
  $cell setDoNotTouch 1
}
global_connect
detailed_placement
puts "clk_core trunk to the spine at x [format %.1f $spine_x] um, branches: $counts"

# Trees
set tree_limits {}
if {[llength [info procs clock_tree_limits]]} {
  set tree_limits [clock_tree_limits]
}
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) {*}$tree_limits

# Leaves of a tree: nets below the root through buffers and an even number of inverters, that reach a
# register clock pin. Clock gates are not passed, so a macro never moves behind a gate.
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet] $inverted
      } elseif {[regexp {^INV} $master]} {
        lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
      } elseif {[regexp {^S?DF} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "leaf net [$net getName] has no driver"
}

# Timing behind the tree
# The SDC is read again, so that clocks are propagated and port budgets count from the registers' mean
# arrival. The macro clocks below are measured against that same mean.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)

# SRAM clock schedule
# One designed offset per macro clock pin, at SS, from the mean arrival of its own clock's registers
set schedule {}
set schedule_file [open $::env(CLOCK_SCHEDULE)]
if {[gets $schedule_file] ne "instance,ss_offset_ps,reason"} {
  error "$::env(CLOCK_SCHEDULE) does not start with the line instance,ss_offset_ps,reason"
}
while {[gets $schedule_file line] >= 0} {
  lassign [split $line ,] instance offset
  if {![string is double -strict $offset]} {
    error "$::env(CLOCK_SCHEDULE): '$line' gives no offset in ps"
  }
  dict set schedule $instance $offset
}
close $schedule_file

set macro_names {}
dict for {inst root} $macro_clocks {
  lappend macro_names [plain_name $inst]
  if {![dict exists $schedule [plain_name $inst]]} {
    error "[plain_name $inst] has no row in $::env(CLOCK_SCHEDULE)"
  }
}
foreach instance [dict keys $schedule] {
  if {$instance ni $macro_names} {
    error "$instance is in $::env(CLOCK_SCHEDULE) but is no macro of the layout"
  }
}

# Clock arrival at a pin at one corner, midway between early and late, and the clock that brings it
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising clock edge reaches [get_full_name $pin] at $corner"
  }
  list $clock [expr {($early + $late) / 2.0}]
}

# Offsets of the macro clock pins from the mean arrival of their clock's registers. The means are taken
# afresh each time, because a macro clock on a tap near the root loads the tree and delays every
# register below it.
proc macro_offsets {macros corner} {
  set means {}
  set offsets {}
  foreach inst $macros {
    lassign [clock_arrival [get_pins [$inst getName]/clk] $corner] clock arrival
    if {![dict exists $means $clock]} {
      dict set means $clock [mean_clock_arrival $clock $corner]
    }
    dict set offsets $inst [list $clock [expr {$arrival - [dict get $means $clock]}]]
  }
  return $offsets
}

# A macro's clock runs from a tap net of the register tree through delay cells, if any, into the macro's
# own buffer. Every cell stands beside the tap net's load on the way down to the leaf, so the tap net
# gains no long wire and the registers below it keep their arrival. The macro's buffer drives the wire
# to the pin.
set built_cells {}
proc build_macro_clock {index inst tap cells} {
  global block built_cells
  set pin [$inst findITerm clk]
  $pin disconnect
  if {[dict exists $built_cells $index]} {
    foreach cell [dict get $built_cells $index] {
      set net [[$cell findITerm Y] getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
    }
  }

  lassign $tap net load
  set instances {}
  foreach master $cells {
    set position [llength $instances]
    set name [expr {$position == [llength $cells] - 1 ? "clkbuf_macro_$index" : "clkdly_macro_${index}_$position"}]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    $cell setLocation {*}[$load getLocation]
    $cell setPlacementStatus PLACED
    lappend instances $cell
  }
  $pin connect $net
  dict set built_cells $index $instances
}

# Taps of a leaf: its own net and the nets above it, each with its load on the way down. Taps more
# than tap_reach ps ahead of the leaf's net are left out, since no offset within the bound needs them.
set tap_reach 150.0
proc taps_above {leaf_buffer} {
  global tap_reach
  set taps {}
  set load $leaf_buffer
  set leaf_arrival ""
  while {$load ne ""} {
    set net [[$load findITerm A] getNet]
    set arrival [lindex [clock_arrival [get_pins [$load getName]/A] slow] 1]
    if {$leaf_arrival eq ""} {
      set leaf_arrival $arrival
    }
    if {$leaf_arrival - $arrival > $tap_reach} {
      break
    }
    lappend taps [list $net $load]
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set load [$iterm getInst]
      }
    }
  }
  return $taps
}

# Leaf and taps of each macro
# The nearest leaf buffer to the macro pin sets the branch.
estimate_parasitics -placement
set macro_buffer [lindex $::env(CTS_BUF_LIST) end]
set macros {}
set leaves_of {}
set index 0
dict for {inst root} $macro_clocks {
  if {![dict exists $leaves_of $root]} {
    dict set leaves_of $root [tree_leaves $root]
  }
  lassign [[$inst findITerm clk] getAvgXY] found x y
  if {!$found} {
    error "[plain_name $inst]/clk has no shape"
  }
  set leaf_buffer ""
  set best_distance -1
  foreach leaf [dict get $leaves_of $root] {
    set buffer [driver_of $leaf]
    lassign [$buffer getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set leaf_buffer $buffer
      set best_distance $distance
    }
  }
  if {$leaf_buffer eq ""} {
    error "[$root getName] has no leaf for [plain_name $inst]"
  }
  set taps [taps_above $leaf_buffer]
  set wires [lmap tap $taps {
    lassign [[lindex $tap 1] getLocation] load_x load_y
    microns [expr {abs($load_x - $x) + abs($load_y - $y)}]
  }]
  dict set macros $inst [dict create index $index taps $taps wires $wires \
    written [dict get $schedule [plain_name $inst]] starts {} corrections {}]
  incr index
}

# Survey of the taps
# Each macro's buffer alone is hung on each of its taps in turn, and the offset is measured at SS.
set deepest [tcl::mathfunc::max {*}[lmap {inst macro} $macros { llength [dict get $macro taps] }]]
for {set level 0} {$level < $deepest} {incr level} {
  set surveyed {}
  dict for {inst macro} $macros {
    set taps [dict get $macro taps]
    if {$level < [llength $taps]} {
      build_macro_clock [dict get $macro index] $inst [lindex $taps $level] $macro_buffer
      lappend surveyed $inst
    }
  }
  global_connect
  estimate_parasitics -placement
  dict for {inst offset} [macro_offsets $surveyed slow] {
    dict set macros $inst starts [linsert [dict get $macros $inst starts] end [lindex $offset 1]]
    dict set macros $inst corrections [linsert [dict get $macros $inst corrections] end 0.0]
  }
}
dict for {inst macro} $macros {
  puts "[plain_name $inst] taps at [join [lmap start [dict get $macro starts] { format %+.1f $start }] {, }] ps"
}

# Delay cells
# The survey leaves the macros on their farthest taps, which load the tree, so every macro goes back to
# its leaf tap first. Each cell is then timed once at SS ahead of the first macro's buffer.
dict for {inst macro} $macros {
  build_macro_clock [dict get $macro index] $inst [lindex [dict get $macro taps] 0] $macro_buffer
}
set delay_cells [concat $::env(CTS_BUF_LIST) $::env(MACRO_DELAY_CELLS)]
set probe [lindex [dict keys $macros] 0]
set probe_macro [dict get $macros $probe]
set delays {}
foreach master $delay_cells {
  build_macro_clock [dict get $probe_macro index] $probe [lindex [dict get $probe_macro taps] 0] \
    [list $master $macro_buffer]
  estimate_parasitics -placement
  set offset [lindex [dict get [macro_offsets [list $probe] slow] $probe] 1]
  dict set delays $master [expr {$offset - [lindex [dict get $probe_macro starts] 0]}]
  puts [format "delay cell %-22s %6.1f ps at SS" $master [dict get $delays $master]]
}
build_macro_clock [dict get $probe_macro index] $probe [lindex [dict get $probe_macro taps] 0] $macro_buffer

# Chains of up to three delay cells, cells in the order of the list, with their summed delays
set chains {{0.0 {}}}
set frontier $chains
foreach length {1 2 3} {
  set longer {}
  foreach item $frontier {
    lassign $item sum chain
    set first [expr {[llength $chain] ? [lsearch $delay_cells [lindex $chain end]] : 0}]
    foreach master [lrange $delay_cells $first end] {
      lappend longer [list [expr {$sum + [dict get $delays $master]}] [concat $chain $master]]
    }
  }
  lappend chains {*}$longer
  set frontier $longer
}

# Build and measure
# Each round picks, for every macro off its written offset, the tap and chain that scores best, builds
# and legalizes them, and measures every macro, since a new cell on a shared tap or a legalized
# neighbour can move a macro that was done. A pair already built scores by its latest measured offset,
# any other by the survey, the delay cells and what the prediction on that tap has missed by so far. The
# rounds end when no macro has a better pair to build.
# Each micron of wire from the tap's load to the pin made the routed pin about a third of a picosecond
# earlier than the placement estimate (-27 ps at 59 um on trial-25, within 3 ps below 15 um), so a pair
# is aimed at its written offset plus that drift. In the score a cell costs half a picosecond, and each
# micron of wire a tenth, because the drift itself spreads by about a tenth of a picosecond a micron.
set build_tolerance 2.0
set rounds 10
set wire_drift 0.33
proc routed_offset {offset wire} {
  global wire_drift
  expr {$offset - $wire_drift * $wire}
}
proc pair_score {offset written wire chain} {
  expr {abs([routed_offset $offset $wire] - $written) + 0.5 * [llength $chain] + 0.1 * $wire}
}

dict for {inst macro} $macros {
  dict set macros $inst tried {}
  dict set macros $inst pair [list 0 {}]
}
set open [dict keys $macros]
for {set round 1} {$round <= $rounds} {incr round} {
  set building {}
  foreach inst $open {
    set macro [dict get $macros $inst]
    set tried [dict get $macro tried]
    set best ""
    set best_score 0.0
    set level 0
    foreach start [dict get $macro starts] correction [dict get $macro corrections] wire [dict get $macro wires] {
      foreach item $chains {
        lassign $item sum chain
        set pair [list $level $chain]
        if {[dict exists $tried $pair]} {
          set predicted [dict get $tried $pair]
        } else {
          set predicted [expr {$start + $correction + $sum}]
        }
        set score [pair_score $predicted [dict get $macro written] $wire $chain]
        if {$best eq "" || $score < $best_score} {
          set best [list $pair $predicted]
          set best_score $score
        }
      }
      incr level
    }
    lassign $best pair predicted
    if {$pair eq [dict get $macro pair]} {
      continue
    }
    lassign $pair level chain
    build_macro_clock [dict get $macro index] $inst [lindex [dict get $macro taps] $level] \
      [concat $chain $macro_buffer]
    dict set macros $inst pair $pair
    dict set macros $inst predicted $predicted
    dict set macros $inst new [expr {![dict exists $tried $pair]}]
    lappend building $inst
  }
  if {![llength $building]} {
    break
  }
  global_connect
  detailed_placement

  estimate_parasitics -placement
  set open {}
  dict for {inst offset} [macro_offsets [dict keys $macros] slow] {
    set built [lindex $offset 1]
    set macro [dict get $macros $inst]
    lassign [dict get $macro pair] level chain
    if {$inst in $building && [dict get $macro new]} {
      set corrections [dict get $macro corrections]
      lset corrections $level [expr {[lindex $corrections $level] + $built - [dict get $macro predicted]}]
      dict set macros $inst corrections $corrections
    }
    dict set macros $inst tried [dict get $macro pair] $built
    set wire [lindex [dict get $macro wires] $level]
    if {abs([routed_offset $built $wire] - [dict get $macro written]) > $build_tolerance} {
      lappend open $inst
    }
  }
  puts "macro clocks, round $round: [llength $building] built, [llength $open] of [dict size $macros] beyond\
    $build_tolerance ps of their offsets"
}

# Repair must not resize or remove the cells of the macro clocks.
dict for {index cells} $built_cells {
  foreach cell $cells {
    $cell setDoNotTouch 1
  }
}

detailed_placement
check_placement

# Macro clock report
# A pin built more than 10 ps off its offset is flagged but does not stop the flow. The routed check
# holds it to 15 ps, and the routed layout shows whether the miss is in the tree or the floorplan. The
# last column is the wire from the macro's own buffer to its pin, the usual cause of a late pin.
set stage_limit 10.0
estimate_parasitics -placement
set slow_offsets [macro_offsets [dict keys $macros] slow]
set fast_offsets [macro_offsets [dict keys $macros] fast]
set report [open [report_file macro_clocks.txt] w]
puts $report [format "%-40s %-8s %8s %8s %8s %8s %8s %4s %7s  %s" instance clock written built routed error "FF" \
  tap "wire um" "delay cells"]
dict for {inst macro} $macros {
  lassign [dict get $slow_offsets $inst] clock built
  lassign [dict get $macro pair] level chain
  set routed [routed_offset $built [lindex [dict get $macro wires] $level]]
  set error [expr {$routed - [dict get $macro written]}]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  lassign [[lindex [dict get $built_cells [dict get $macro index]] end] getLocation] buffer_x buffer_y
  set line [format "%-40s %-8s %+8.1f %+8.1f %+8.1f %+8.1f %+8.1f %4d %7.1f  %s" [plain_name $inst] $clock \
    [dict get $macro written] $built $routed $error [lindex [dict get $fast_offsets $inst] 1] $level \
    [microns [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]] [expr {[llength $chain] ? $chain : "-"}]]
  puts $report $line
  if {abs($error) > $stage_limit} {
    puts "WARNING macro clock beyond $stage_limit ps of its offset: $line"
  }
}
puts $report "Offsets in ps from the mean register arrival of the clock, at SS unless marked FF. Built is the\
  placement estimate, routed that estimate less the drift of the wire to the pin. Tap counts nets above the leaf."
close $report

report_clocks 9_cts
report_corner_slack 9_cts

save_stage 9_cts
