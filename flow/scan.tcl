source [file join [file dirname [info script]] setup.tcl]

load_stage 3_taps

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en has no net"
}

# Flop swap
# No DFFHQN has a pin-compatible scan cell, so each flop is rebuilt as its SDFH twin under the same name,
# on the same D, CLK and QN nets. The scan input stays open until the chains are stitched by location.
set swapped 0
set twins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+_.*)$} $master_name -> drive]} {
    continue
  }
  if {![dict exists $twins $master_name]} {
    set twin [$db findMaster "SDFH$drive"]
    if {$twin eq "NULL"} {
      error "$master_name has no scan twin SDFH$drive"
    }
    dict set twins $master_name $twin
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_unscanned"
  set scan_inst [odb::dbInst_create $block [dict get $twins $master_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
if {!$swapped} {
  error "the netlist has no DFFHQN flop to swap"
}
puts "swapped $swapped flops to scan flops"

global_connect
report_design_area

save_stage 4_scan
