source [file join [file dirname [info script]] setup.tcl]

load_clocked_stage 14_eco

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage 15_fill
