# Delays of the gates that the third ECO adds to one arm (ps)

# The new paths start at register outputs but reach far across the arm, so they are built for speed. The field
# register keeps the release's saturation behind one select, and the core reset, which reaches the lanes
# late through its tree, takes the last gate before each register.
set_max_delay 150 -from [all_inputs] -to [all_outputs]
set_max_delay 25 -from [get_ports release_field_d*] -to [get_ports field_d*]
set_max_delay 40 -from [get_ports *rst_n*] -to [all_outputs]
set_max_delay 25 -from [get_ports field_rst_n*] -to [get_ports field_d*]
