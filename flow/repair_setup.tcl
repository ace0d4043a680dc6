source [file join [file dirname [info script]] setup.tcl]

load_clocked_stage 9_cts
estimate_parasitics -placement

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

detailed_placement
check_placement
estimate_parasitics -placement
report_design_area
report_corner_slack 10_setup_repair

save_stage 10_setup_repair
