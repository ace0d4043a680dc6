source [file join [file dirname [info script]] setup.tcl]

load_stage 4_scan
estimate_clock

set block [ord::get_db_block]

# Band guides
# The lanes are alike, so placement alone spreads their logic over the whole die, far from their tables.
# A first placement therefore keeps every cell in the band that the floorplan sized for it.
set bands [[odb::dbStringProperty_find $block lane_bands] getValue]
set band_of_lane {}
set lane 0
foreach {band low high} $bands {
  if {$band ne "middle"} {
    dict set band_of_lane $lane $band
    incr lane
  }
}
set band_of [band_of_cells [dict values $band_of_lane]]

# The middle band's corners north and south of the keep-out go to the lane bands next to them. Shared
# logic placed there reached the rest of the band only round the keep-out's corners, where global
# routing ran over capacity, while the lanes' output stages beside them talk to the DAC pins.
set core [$block getCoreArea]
set keepout NULL
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$core xMax]} {
    set keepout $box
  }
}
if {$keepout eq "NULL"} {
  error "no keep-out at the east edge of the core"
}
set at [lsearch -exact $bands middle]
lassign [lrange $bands [expr {$at + 1}] [expr {$at + 2}]] middle_low middle_high
set north_band [lindex $bands [expr {$at - 3}]]
set south_band [lindex $bands [expr {$at + 3}]]
set middle_boxes [list [list [$core xMin] [dbu $middle_low] [$keepout xMin] [dbu $middle_high]]]
set north_pocket [list [$keepout xMin] [$keepout yMax] [$core xMax] [dbu $middle_high]]
set south_pocket [list [$keepout xMin] [dbu $middle_low] [$core xMax] [$keepout yMin]]

set groups {}
foreach {band low high} $bands {
  set region [odb::dbRegion_create $block "guide_$band"]
  $region setRegionType INCLUSIVE
  if {$band eq "middle"} {
    set boxes $middle_boxes
  } else {
    set boxes [list [list [$core xMin] [dbu $low] [$core xMax] [dbu $high]]]
  }
  if {$band eq $north_band} {
    lappend boxes $north_pocket
  } elseif {$band eq $south_band} {
    lappend boxes $south_pocket
  }
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  dict set groups $band [odb::dbGroup_create $region "guide_$band"]
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    continue
  }
  set band [expr {[dict exists $band_of $inst] ? [dict get $band_of $inst] : "middle"}]
  [dict get $groups $band] addInst $inst
}

# The scan enable gets a tree of its own once the chains are stitched, so placement must not buffer it.
set scan_net [[$block findBTerm scan_en] getNet]
$scan_net setDoNotTouch 1
global_placement -density $::env(PLACE_DENSITY)

# The guides go before timing placement, because the placer keeps a guided band closed to every cell
# outside its group, and buffers added from here on belong to none.
dict for {band group} $groups {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)
$scan_net setDoNotTouch 0

# Netlist walking
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc is_flop {inst} {
  regexp {^S?DF} [[$inst getMaster] getName]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_roots
  set key [$net getName]
  if {[dict exists $clock_roots $key]} {
    return [dict get $clock_roots $key]
  }
  set root [input_port_of $net]
  if {$root eq ""} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "clock net $key has no driver"
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } elseif {[is_repeater $inst]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } else {
      error "clock net $key is driven by [[$inst getMaster] getName]"
    }
  }
  dict set clock_roots $key $root
  return $root
}
set clock_roots {}

proc domain_of {inst} {
  foreach name {CLK clk} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      return [clock_root [$pin getNet]]
    }
  }
  return ""
}

# A flop whose D comes through repeaters from a port or from a flop of another clock
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[input_port_of $net] ne ""} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[is_flop $source]} {
      return [expr {[domain_of $source] ne [domain_of $inst]}]
    }
    if {![is_repeater $source]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# Whether any part of the D input cone of a flop starts at a port or in another clock domain
proc fed_from_outside {inst {limit 400}} {
  set domain [domain_of $inst]
  set queue [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[dict size $seen] > $limit || [input_port_of $net] ne ""} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[is_flop $source] || [[$source getMaster] isBlock]} {
      if {[domain_of $source] ne $domain} {
        return 1
      }
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return 0
}

# The one flop that a flop's QN drives through repeaters, if there is exactly one
proc next_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      return NULL
    }
    set pin [lindex $loads 0]
    set load [$pin getInst]
    if {[is_flop $load]} {
      return [expr {[[$pin getMTerm] getName] eq "D" ? $load : "NULL"}]
    }
    if {![is_repeater $load]} {
      return NULL
    }
    set net [[$load findITerm Y] getNet]
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan chains
# Chains 0 to 11 run on clk_core, 12 and 13 on clk_mon, 14 and 15 on clk_ring.
set domain_chains {clk_core {0 1 2 3 4 5 6 7 8 9 10 11} clk_mon {12 13} clk_ring {14 15}}

set domain_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set domain [domain_of $inst]
  if {![dict exists $domain_chains $domain]} {
    error "scan flop [plain_name $inst] is clocked from '$domain', which has no scan chain"
  }
  dict lappend domain_flops $domain $inst
}

# Each domain's flops are cut into strips from north to south, one a chain, and the strips are
# taken in the order of their chains' ports on the west edge. A strip is walked as a snake of
# sub-rows about 4 um tall, an even number of them, so that the chain starts and ends at the west.
proc port_y {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

proc snake {flops} {
  set ys [lmap inst $flops { lindex [center $inst] 1 }]
  set top [tcl::mathfunc::max {*}$ys]
  set bottom [tcl::mathfunc::min {*}$ys]
  set rows [expr {2 * max(1, int(round(($top - $bottom) / [dbu 8.0])))}]
  set height [expr {max(1.0, double($top - $bottom + 1) / $rows)}]
  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    set members {}
    foreach inst $flops y $ys {
      if {min($rows - 1, int(($top - $y) / $height)) == $row} {
        lappend members [list [lindex [center $inst] 0] $inst]
      }
    }
    set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    foreach member [lsort -integer -index 0 $direction $members] {
      lappend order [lindex $member 1]
    }
  }
  return $order
}

set chain_flops {}
dict for {domain chains} $domain_chains {
  if {![dict exists $domain_flops $domain]} {
    error "no scan flop is clocked from $domain"
  }
  set ranked [lmap inst [dict get $domain_flops $domain] { list [lindex [center $inst] 1] $inst }]
  set flops [lmap pair [lsort -integer -decreasing -index 0 $ranked] { lindex $pair 1 }]
  set ranked [lmap chain $chains { list [port_y "scan_in\[$chain\]"] $chain }]
  set chains [lmap pair [lsort -integer -decreasing -index 0 $ranked] { lindex $pair 1 }]
  set count [llength $flops]
  set index 0
  foreach chain $chains {
    set size [expr {($count - $index) / ([llength $chains] - [lsearch $chains $chain])}]
    dict set chain_flops $chain [snake [lrange $flops $index [expr {$index + $size - 1}]]]
    incr index $size
  }
}

# A synchronizer's first stage is followed in its chain by its own second stage, so that it still
# drives nothing else, and no chain ends on a flop fed from a port or another domain.
set chain_of {}
dict for {chain flops} $chain_flops {
  foreach inst $flops {
    dict set chain_of $inst $chain
  }
}
set pinned {}
dict for {chain flops} $chain_flops {
  foreach inst $flops {
    if {![first_stage $inst]} {
      continue
    }
    set second [next_stage $inst]
    if {$second eq "NULL" || [domain_of $second] ne [domain_of $inst]} {
      continue
    }
    set from [dict get $chain_of $second]
    set members [dict get $chain_flops $from]
    dict set chain_flops $from [lreplace $members [lsearch -exact $members $second] [lsearch -exact $members $second]]
    set members [dict get $chain_flops $chain]
    set at [lsearch -exact $members $inst]
    dict set chain_flops $chain [linsert $members [expr {$at + 1}] $second]
    dict set chain_of $second $chain
    dict set pinned $second 1
  }
}
dict for {chain flops} $chain_flops {
  for {set at [expr {[llength $flops] - 1}]} {$at >= 0} {incr at -1} {
    set inst [lindex $flops $at]
    if {![dict exists $pinned $inst] && ![fed_from_outside $inst]} {
      break
    }
  }
  if {$at < 0} {
    error "chain $chain has no flop that may end it"
  }
  dict set chain_flops $chain [concat [lreplace $flops $at $at] [list $inst]]
}

# Stitching
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# The scan outputs were tied low in the netlist, through cells that drive nothing once the port leaves.
proc free_port {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads]} {
      return
    }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
  }
}

set report [open [report_file scan_chains.txt] w]
dict for {chain flops} [lsort -stride 2 -integer -index 0 [dict get $chain_flops]] {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [net_of [$inst findITerm QN]]
  }
  free_port $scan_out
  $scan_out connect $net
  puts $report [format "chain %2d %-8s %5d flops, first %s, last %s" $chain [domain_of [lindex $flops 0]] \
    [llength $flops] [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
}
close $report

# Scan enable network
# Every pin that the port reaches through buffers and inverters is collected with its polarity, and those
# repeaters go: synthesis shares one inverter among the table wrappers, and placement buffered that net.
# The network is then built anew, by place, in three parts under the port: the scan flops' enables, the
# other true loads (clock gates), and the inverted loads (the tables' enable gating) behind one inverter.
set polarity_loads {0 {} 1 {}}
set repeaters {}
set queue [list [list $scan_net 0]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net polarity
  if {[llength [$net getBTerms]] > ($net eq $scan_net)} {
    error "the scan enable reaches the port [[lindex [$net getBTerms] end] getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set inverting [regexp {^(CK)?INV} [[$inst getMaster] getName]]
      lappend queue [list [[$inst findITerm Y] getNet] [expr {$polarity ^ $inverting}]]
      lappend repeaters $inst
    } else {
      dict lappend polarity_loads $polarity $iterm
    }
  }
}
foreach inst $repeaters {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Loads are split by place into groups, each behind a buffer at the group's centre, and the buffers
# again, until a handful remain on the driving net.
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

proc add_driver {master name input items} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation {*}[centre_of $items]
  $inst setPlacementStatus PLACED
  return $inst
}

proc fanout_tree {source loads master leaf_limit limit name} {
  set level 0
  set size $leaf_limit
  while {[llength $loads] > $limit} {
    incr level
    set next {}
    foreach group [split_by_place [lmap iterm $loads { concat [center [$iterm getInst]] [list $iterm] }] $size] {
      set buffer [add_driver $master "${name}_${level}_[llength $next]" $source $group]
      lappend next [$buffer findITerm A]
    }
    puts "$name level $level: [llength $next] buffers"
    set loads $next
    set size $limit
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
}

set vt [regsub {^SDFH\w+?_} [[[lindex [dict get $chain_flops 0] 0] getMaster] getName] {}]
set small_buffer [[ord::get_db] findMaster "BUFx4_$vt"]
set large_buffer [[ord::get_db] findMaster "BUFx8_$vt"]
set inverter [[ord::get_db] findMaster "INVx8_$vt"]
set flop_enables {}
set other_enables {}
foreach iterm [dict get $polarity_loads 0] {
  if {[regexp {^SDFH} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SE"} {
    lappend flop_enables $iterm
  } else {
    lappend other_enables $iterm
  }
}
set inverted [dict get $polarity_loads 1]
puts "scan enable loads: [llength $flop_enables] scan flops, [llength $other_enables] others, [llength $inverted] inverted"

fanout_tree $scan_net $flop_enables $small_buffer 24 12 scan_enable
fanout_tree $scan_net $other_enables $large_buffer 6 6 scan_enable_gates
if {[llength $inverted]} {
  set items [lmap iterm $inverted { concat [center [$iterm getInst]] [list $iterm] }]
  set driver [add_driver $inverter scan_enable_inverted $scan_net $items]
  fanout_tree [[$driver findITerm Y] getNet] $inverted $large_buffer 6 6 scan_enable_inverted
}
global_connect

# Where the router takes a layer range for single nets, the enable keeps to the upper layers.
if {[llength [info procs route_scan_enable]]} {
  route_scan_enable [get_nets {scan_en scan_enable*}]
}

save_stage 5_global_place
