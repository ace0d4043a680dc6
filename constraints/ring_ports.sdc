# Register ring on clk_ring

set ring_edge [dict get $clock_edge clk_ring]

set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_edge -max $ring_in $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_edge -max $ring_out $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs
