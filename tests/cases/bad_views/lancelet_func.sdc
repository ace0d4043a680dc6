# Reduced func mode
create_clock -name clk_core -period 677.966 [get_ports clk_core]
