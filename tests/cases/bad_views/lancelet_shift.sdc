# Reduced shift mode
create_clock -name clk_core -period 5000.0 [get_ports clk_core]
