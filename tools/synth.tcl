# gatesyn script: the block at the slow corner, flat, one netlist

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out

# Libraries
# The first Vt gives the flip-flops, the other Vts add logic cells only. The SRAM views come last because
# the first file sets the units.
foreach liberty $::env(LIB_FILES) {
    read_liberty $liberty
}
set_dont_use $::env(DONT_USE_CELLS)
read_lef $::env(LEF_FILES)

set_thread_count $::env(THREADS)

set_reset_inputs $::env(RESET_PORTS)

# Register rules
# Registers keep their names, place and polarity, so that the layout can be checked against the RTL
# register by register, and constant or twin registers of the RTL stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each tied output gets a tie cell of its own, so that the layout can rewire the scan outputs one by one.
set_tie_cells -per_port

# Sources
# A top parameter may be set for a sizing run, such as LANES=5.
set parameters {}
if {[info exists ::env(TOP_PARAMETERS)]} {
  foreach setting $::env(TOP_PARAMETERS) {
    lappend parameters -G $setting
  }
}
read_slang -top $top {*}$parameters {*}$::env(RTL_FILES)

# Constraints
# Port budgets count from the mean clock arrival at the registers, so the clocks are taken as ideal here
# rather than as a tree that the inputs gain and the outputs lose.
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
set_clock_latency 0 [all_clocks]

# Clock gates stay as instantiated, also where an enable could be proved always on.
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -effort high -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 -digits 1 > $out/worst_paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt

# Cell counts
set total 0
set groups [dict create flops 0 clock_gates 0 macros 0 ties 0 buffers 0 inverters 0 other 0]
set per_instance [dict create]
foreach cell [get_cells *] {
    incr total
    set master [get_property $cell ref_name]
    if {[string match DFF* $master]} {
        dict incr groups flops
        set name [get_full_name $cell]
        set unit [lindex [split $name .] 0]
        if {$unit eq $name} {
            set unit top
        }
        dict incr per_instance $unit
    } elseif {[string match ICG* $master]} {
        dict incr groups clock_gates
    } elseif {[string match fakeram* $master]} {
        dict incr groups macros
    } elseif {[string match TIE* $master]} {
        dict incr groups ties
    } elseif {[get_property $cell is_buffer]} {
        dict incr groups buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr groups inverters
    } else {
        dict incr groups other
    }
}
set logic [expr {$total - [dict get $groups buffers] - [dict get $groups ties]}]

set report [open $out/cell_counts.txt w]
puts $report [format "%-28s %8d" "cells" $total]
puts $report [format "%-28s %8d" "without buffers and ties" $logic]
dict for {group count} $groups {
    puts $report [format "%-28s %8d" $group $count]
}
puts $report ""
puts $report "Flip-flops by top-level instance"
foreach unit [lsort [dict keys $per_instance]] {
    puts $report [format "%-28s %8d" $unit [dict get $per_instance $unit]]
}
close $report

write_netlist $out/$top.v
