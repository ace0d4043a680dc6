source [file join [file dirname [info script]] setup.tcl]

# Without MEASURE_CORNER only the database is read, for the cells and the core. Clock arrivals take one
# corner per session, because a session with several corners reports the latest of them at each pin.
if {![info exists ::env(MEASURE_CORNER)]} {
  read_db [result_file final.odb]
  set block [ord::get_db_block]

  # Instances by master
  set counts {}
  set hold_buffers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict incr counts $master
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      dict incr hold_buffers $master
    }
  }
  set stream [open [report_file final_cells.csv] w]
  puts $stream "master,instances,hold_buffers"
  foreach master [lsort [dict keys $counts]] {
    set held [expr {[dict exists $hold_buffers $master] ? [dict get $hold_buffers $master] : 0}]
    puts $stream "$master,[dict get $counts $master],$held"
  }
  close $stream

  # Core and placement blockages
  set rows [$block getRows]
  if {![llength $rows]} {
    error "[result_file final.odb] has no rows"
  }
  set box [[lindex $rows 0] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  foreach row $rows {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set stream [open [report_file final_core.csv] w]
  puts $stream "shape,x0_um,y0_um,x1_um,y1_um"
  puts $stream [format "core,%.4f,%.4f,%.4f,%.4f" [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set kind [expr {[$blockage isSoft] || [$blockage getMaxDensity] > 0 ? "soft_blockage" : "blockage"}]
    puts $stream [format "%s,%.4f,%.4f,%.4f,%.4f" $kind [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]
  }
  close $stream
} else {
  set corner $::env(MEASURE_CORNER)
  load_clocked_stage final
  read_spef [result_file final.spef]

  # Registers at the clk_core ports
  # Every port must lead to a register, or the registers that the port budgets rely on go unmeasured.
  set port_registers {}
  set inputs [get_ports {trig_start trig_profile[*]}]
  set outputs [get_ports {mark_start dac_i[*] dac_q[*]}]
  set reached {}
  foreach port $inputs {
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 1e9] {
      dict set port_registers [get_full_name [get_property [get_property $end endpoint] instance]] 1
      dict set reached [get_full_name $port] 1
    }
  }
  foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 1e9] {
    dict set port_registers [get_full_name [get_property [get_property $end startpoint] instance]] 1
    dict set reached [get_full_name [get_property $end endpoint]] 1
  }
  foreach port [concat $inputs $outputs] {
    if {![dict exists $reached [get_full_name $port]]} {
      error "no timed path joins port [get_full_name $port] to a register"
    }
  }

  # SRAM macros
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [plain_name $inst] 0
    }
  }

  # Clock pin arrivals
  # Every register of the block takes the rising edge through buffers and clock gates, so the rising
  # arrival at its pin is its latency. A register on a falling edge would need its own treatment.
  set stream [open [report_file final_arrivals_$corner.csv] w]
  puts $stream "corner,clock,kind,pin,early_ps,late_ps"
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set falling [all_registers -fall_clock $clock -edge_triggered]
    if {[llength $falling]} {
      error "$name triggers [llength $falling] registers on its falling edge,\
        such as [get_full_name [lindex $falling 0]]"
    }
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set inst [get_property $pin instance]
      set inst_name [get_full_name $inst]
      set plain [string map {\\ ""} $inst_name]
      if {[dict exists $macros $plain]} {
        set kind macro
        dict set macros $plain 1
      } elseif {[dict exists $port_registers $inst_name]} {
        set kind port
      } else {
        set kind register
      }
      set times {}
      foreach side {min max} {
        set time [get_property $pin arrival_${side}_rise]
        lappend times [expr {[string is double -strict $time] && abs($time) < 1e6 ? [format %.3f $time] : ""}]
      }
      puts $stream [join [list $corner $name $kind [get_full_name $pin] {*}$times] ,]
    }
  }

  # Macros that no clock reaches get a row without times, so that the checks see them.
  dict for {name clocked} $macros {
    if {!$clocked} {
      puts $stream [join [list $corner "" macro $name "" ""] ,]
    }
  }
  close $stream
}
