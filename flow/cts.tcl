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

# A macro clock pin loads a leaf as much as some fifty register pins do, so each macro gets the largest
# tree buffer of its own beside its pin, driven from the same net as the nearest leaf buffer.
set macro_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
# SRAM clock schedule
# The written schedule gives each macro's clock offset from its tree's mean register arrival at SS and
# FF. A buffer of its own beside a leaf of the register tree lands a macro at that mean, so the flow
# takes zero offsets only and stops on any other, and on a macro that the schedule leaves out.
set schedule {}
set schedule_file [open $::env(CLOCK_SCHEDULE)]
if {[gets $schedule_file] ne "instance,ss_offset_ps,ff_offset_ps"} {
  error "$::env(CLOCK_SCHEDULE) has no header line"
}
while {[gets $schedule_file line] >= 0} {
  lassign [split $line ,] instance ss_offset ff_offset
  if {$ss_offset != 0 || $ff_offset != 0} {
    error "$instance is scheduled at $ss_offset ps (SS) and $ff_offset ps (FF); the flow places macro clocks at the tree mean only"
  }
  dict set schedule $instance $line
}
close $schedule_file
dict for {inst root} $macro_clocks {
  if {![dict exists $schedule [plain_name $inst]]} {
    error "[plain_name $inst] has no row in $::env(CLOCK_SCHEDULE)"
  }
}

set report [open [report_file macro_clocks.txt] w]
set leaves_of {}
set index 0
dict for {inst root} $macro_clocks {
  if {![dict exists $leaves_of $root]} {
    dict set leaves_of $root [tree_leaves $root]
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    error "[plain_name $inst]/clk has no shape"
  }
  set leaf_buffer NULL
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
  if {$leaf_buffer eq "NULL"} {
    error "[$root getName] has no leaf for [plain_name $inst]"
  }
  set name "clkbuf_macro_$index"
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $report [format "%-45s %-18s beside %-30s %6.1f um" [plain_name $inst] $name \
    [$leaf_buffer getName] [microns $best_distance]]
  incr index
}
close $report
global_connect

detailed_placement
check_placement

# Timing behind the tree
# The SDC is read again, so that port budgets count from the registers' mean arrival.
set clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

report_clocks 9_cts
report_corner_slack 9_cts

save_stage 9_cts
