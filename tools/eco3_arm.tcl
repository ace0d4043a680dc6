# gatesyn script: the gates that the third ECO adds to one arm, alone, at the slow corner

foreach liberty $::env(LIB_FILES) {
    read_liberty $liberty
}
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)
set_design_rules -same_polarity

read_slang -top lancelet_eco3_arm eco/eco3/arm_logic.sv
read_sdc eco/eco3/arm_logic.sdc

synthesize -effort high
write_verilog $::env(OUT)
report_results
report_checks -path_count 4 -digits 1
