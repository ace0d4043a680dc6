# Trigger bound of the small functional mode

set_max_delay 400 -from [get_ports trig_start]
