# Monitor ADC and bias DAC on clk_mon

set monitor_edge [dict get $clock_edge clk_mon]

set adc_ports [get_ports {mon_adc[*]}]
set_input_delay {*}$monitor_edge -max $monitor_in $adc_ports
set_input_delay {*}$monitor_edge -min 0 $adc_ports

set bias_ports [get_ports {bias_word0[*] bias_word1[*] bias_word2[*] bias_strobe}]
set_output_delay {*}$monitor_edge -max $bias_out $bias_ports
set_output_delay {*}$monitor_edge -min 0 $bias_ports
