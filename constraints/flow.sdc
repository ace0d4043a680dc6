# Layout and synthesis: the functional clocks with scan_en left free

source constraints/func_settings.sdc
source constraints/clocks.sdc
source constraints/boundary.sdc
source constraints/core_ports.sdc
source constraints/monitor_ports.sdc
source constraints/ring_ports.sdc
source constraints/scan_ports.sdc
source constraints/crossings.sdc

# Shift holds scan_en at 1, which stops every clock gate in the timer, and the functional mode holds it
# at 0. Leaving it free here keeps the registers behind the gates clocked, so that their shift paths get
# hold repair in the flow too. scan_en changes only between shift cycles, so its fan-out has the 5 ns
# shift period less the 40% port budget and the shift margin, not a core cycle.
set_max_delay [expr {0.6 * 5000.0 - 150.0}] -from [get_ports scan_en]
