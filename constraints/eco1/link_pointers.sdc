# Link pointers launched by the far ends, from release 1.1 on

# Of the four Gray pointers that the far ends launch into the ring, two step faster than a ring period when
# requests have queued behind a stopped far clock (the core pops every 6 cycles and pushes every 3), one
# steps exactly once a ring period (the monitor pops every 2) and one would pass (the monitor pushes every
# 3). All four are bounded by the period of the clock that launches them, so that none steps twice within
# its bound. The bound on the cells takes precedence over the clock-to-clock bound of constraints/crossings.sdc.
set launch_period [dict create clk_core $core_period clk_mon $monitor_period]
foreach {pointer launch} {
    u_link_core.u_req_fifo.rd_gray_q clk_core
    u_link_core.u_rsp_fifo.wr_gray_q clk_core
    u_link_mon.u_req_fifo.rd_gray_q clk_mon
    u_link_mon.u_rsp_fifo.wr_gray_q clk_mon
} {
    # Gray pointer bounded by its launching period, not the ring period
    set_max_delay -ignore_clock_latency -from [get_cells $pointer*] -to [get_clocks clk_ring] [dict get $launch_period $launch]
}
