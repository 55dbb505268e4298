# Coastline-CTU sign-off limits, from the block implementation specification

kind = "block"
kit = "asap7"

# planned size 50,000 cells, with room for synthesis settings
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional clock and MBIST at 1.0 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge, to and from the channel estimator
[[timing.port]]
name = ["in_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# east edge, to and from the MU-MIMO detector
[[timing.port]]
name = ["out_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# south edge at the functional clock
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 50.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 50.0]

# detector inputs sit farther away
[[timing.port]]
name = ["out_*"]
load_ff = 10.0

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# macro power for static IR drop, while accessed
[power]
macro_mw = { fakeram_256x128 = 5.0, fakeram7_256x32 = 1.5 }

# throughput: one update holds the lanes at most 260 cycles with four lanes
[[goal]]
figure = "bench_update_cycles"
max = 260

# latency from a sub-band's last factor word to the last word of its output
[[goal]]
figure = "bench_latency_cycles"
max = 340

# a burst of 91 sub-bands completes within one symbol
[[goal]]
figure = "bench_sweep_cycles"
max = 35700

# March C- on all 20 macros
[[goal]]
figure = "bench_mbist_cycles"
max = 10000

# outline fixed at RTL freeze: a 4:3 core at 52% starting utilization,
# die 308.934 x 232.200 um
[[goal]]
figure = "die_area_um2"
max = 71735
