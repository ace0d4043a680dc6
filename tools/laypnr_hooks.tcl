# Layout settings beyond OpenROAD's commands, sourced by flow/setup.tcl after each step's constraints

# Setup repair goes on past the worst path and closes every end within reach.
set_opt_config -close_reachable 1

# The scan enable reaches every scan flop and clock gate across the die, so its trunk nets keep to M6
# and M7, whose resistance is about a third of the lower layers'. Nets behind new buffers take the
# setting over.
proc route_scan_enable {nets} {
  set_net_routing -layers M6-M7 $nets
}

# The tree builder spends skew on data paths unless bounded. Registers are to stay within 60 ps of each
# other, and the bound includes a reserve for routing.
proc clock_tree_limits {} {
  list -max_skew 50
}
