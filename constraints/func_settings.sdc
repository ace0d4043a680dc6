# Functional clocks and port budgets, shared by the functional mode and the flow

# Clock periods
set core_period 677.966
set monitor_period 2500.0
set ring_period 5000.0

# Setup margins
set core_setup_uncertainty 20.0
set monitor_setup_uncertainty 75.0
set ring_setup_uncertainty 150.0

# Budgets outside the block
set trigger_in 340.0
set marker_out 300.0
set dac_out 240.0
set monitor_in 1100.0
set bias_out 1000.0
set ring_in 2500.0
set ring_out 2500.0
