# Small functional mode
create_clock -name clk_core -period 677.966 [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]

# scan_en is held low, so the models give it no arcs.
set_case_analysis 0 [get_ports scan_en]

set_input_delay -clock clk_core -max 340 [get_ports {trig_start rst_core_n}]
set_output_delay -clock clk_core -max 240 [get_ports {mark_start dac_i[*]}]
