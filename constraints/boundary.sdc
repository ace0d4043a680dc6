# Drivers, loads and the reference edge of each clock

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, which the layout knows only once the
# tree is built. Each clock's edge is found once here, after the loads.
source /opt/signoff/sdc.tcl
set clock_edge [dict create]
foreach clock {clk_core clk_mon clk_ring} {
    dict set clock_edge $clock [at_mean_arrival $clock]
}
