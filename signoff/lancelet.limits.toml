# Lancelet-DDS limits, from the specification
kind = "block"
kit = "asap7"

# Twice the planned 82,000 instances, as a ceiling on synthesis
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.6779661
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk_mon"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Scan shift on all three roots
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Functional port budgets
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.240]

[[timing.port]]
name = "mark_*"
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "mon_*"
modes = ["func"]
input_ns = [0.0, 1.1]

[[timing.port]]
name = "bias_*"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan ports in every mode, other ports in scan shift
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Per-arm sample rate, lanes times the core clock: 4 lanes at 1.475 GHz
[[goal]]
figure = "sample_rate_gsps"
value = "bench_samples_per_cycle / period_ns"
min = 5.9

# Outline at the starting utilization of 63% for the 4-lane netlist, keep-out included
[[goal]]
figure = "die_area_um2"
max = 38000
