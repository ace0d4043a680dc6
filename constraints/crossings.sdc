# Clock-domain crossings and asynchronous resets

# Every crossing ends in a synchronizer or in data that a synchronized flag qualifies. Bound each path to the
# period of the clock that receives it, so that the data settle before the flag that releases them, and drop
# hold, which has no meaning between unrelated clocks.
set receive_period [dict create clk_core $core_period clk_mon $monitor_period clk_ring $ring_period]
foreach {launch capture} {
    clk_ring clk_core
    clk_core clk_ring
    clk_ring clk_mon
    clk_mon clk_ring
    clk_core clk_mon
} {
    # Crossing bound of the receiving period, as above
    set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] [dict get $receive_period $capture]
    # Hold does not apply between unrelated clocks
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# Each reset pin is asynchronous and reaches only the first stage of its own synchronizer. Bound it to one
# period of that clock and drop hold, as for a crossing.
foreach {reset_port reset_clock} {
    rst_core_n clk_core
    rst_mon_n clk_mon
    rst_ring_n clk_ring
} {
    # Asynchronous reset pin, bounded to one period of its domain
    set_max_delay -ignore_clock_latency -from [get_ports $reset_port] [dict get $receive_period $reset_clock]
    # No hold check on an asynchronous pin
    set_false_path -hold -from [get_ports $reset_port]
}
