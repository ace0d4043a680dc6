source [file join [file dirname [info script]] setup.tcl]

load_clocked_stage 10_setup_repair
estimate_parasitics -placement

# Both corners are loaded, so each end is padded for the worse of SS and FF.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

detailed_placement
check_placement
estimate_parasitics -placement
report_design_area
report_clocks 11_hold_repair
report_corner_slack 11_hold_repair

save_stage 11_hold_repair
