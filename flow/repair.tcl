source [file join [file dirname [info script]] setup.tcl]

load_stage 5_global_place
estimate_clock
estimate_parasitics -placement

repair_design

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
report_design_area

save_stage 6_repair
