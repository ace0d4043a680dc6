# Trigger, marker and DAC bus on clk_core

set core_edge [dict get $clock_edge clk_core]

set trigger_ports [get_ports {trig_start trig_profile[*]}]
set_input_delay {*}$core_edge -max $trigger_in $trigger_ports
set_input_delay {*}$core_edge -min 0 $trigger_ports

set dac_ports [get_ports {dac_i[*] dac_q[*]}]
set_output_delay {*}$core_edge -max $dac_out $dac_ports
set_output_delay {*}$core_edge -min 0 $dac_ports

set_output_delay {*}$core_edge -max $marker_out [get_ports mark_start]
set_output_delay {*}$core_edge -min 0 [get_ports mark_start]
