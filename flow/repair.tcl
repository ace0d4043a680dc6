source [file join [file dirname [info script]] setup.tcl]

load_stage 5_global_place
estimate_clock

# Ports
# Every port that switches gets a buffer of its own beside its pin, so that the logic behind it never
# sees the outside load or drive directly.
buffer_ports -inputs -outputs
estimate_parasitics -placement

repair_design

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
report_design_area

save_stage 6_repair
