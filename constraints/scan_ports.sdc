# Scan chains on the clock of their registers

# Chains 0 to 11 run on clk_core, 12 and 13 on clk_mon, 14 and 15 on clk_ring.
set scan_share 0.4
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 12} {
        set chain_clock clk_core
        set chain_period $core_period
    } elseif {$chain < 14} {
        set chain_clock clk_mon
        set chain_period $monitor_period
    } else {
        set chain_clock clk_ring
        set chain_period $ring_period
    }
    set chain_edge [dict get $clock_edge $chain_clock]
    set chain_budget [expr {$scan_share * $chain_period}]
    set_input_delay {*}$chain_edge -max $chain_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_edge -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_edge -max $chain_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_edge -min 0 [get_ports "scan_out\[$chain\]"]
}

# The enable goes to all three domains and is timed on the fastest clock. Its paths into the other domains
# are held by the crossing bounds of clk_core.
set scan_enable_edge [dict get $clock_edge clk_core]
set_input_delay {*}$scan_enable_edge -max [expr {$scan_share * $core_period}] [get_ports scan_en]
set_input_delay {*}$scan_enable_edge -min 0 [get_ports scan_en]
