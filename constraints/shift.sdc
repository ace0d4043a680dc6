# Scan shift mode, all three roots at 200 MHz

# Clock periods
set core_period 5000.0
set monitor_period 5000.0
set ring_period 5000.0

# Setup margins
set core_setup_uncertainty 150.0
set monitor_setup_uncertainty 150.0
set ring_setup_uncertainty 150.0

# Budgets outside the block, 40% of the shift period at every pin
set shift_budget [expr {0.4 * 5000.0}]
foreach budget {trigger_in marker_out dac_out monitor_in bias_out ring_in ring_out} {
    set $budget $shift_budget
}

source constraints/clocks.sdc

# Shift holds scan_en high, so every scan register loads its neighbour in the chain and every clock gate
# stays open.
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/core_ports.sdc
source constraints/monitor_ports.sdc
source constraints/ring_ports.sdc
source constraints/scan_ports.sdc
source constraints/crossings.sdc
