# Functional mode

source constraints/func_settings.sdc
source constraints/clocks.sdc

# The tester drives scan_en only in scan shift; in functional use it is held low, so the scan
# multiplexers select their functional inputs and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/core_ports.sdc
source constraints/monitor_ports.sdc
source constraints/ring_ports.sdc
source constraints/scan_ports.sdc
source constraints/crossings.sdc
