# Coastline-CTU 1.1 GHz speed grade: sign-off limits, from the block
# implementation specification, with the functional clock raised by 10%.
# Outline, pins, modes, port names, cycle budgets and the external delays
# of the links are those of the 1.0 GHz block, whose slot it takes.

kind = "block"
kit = "asap7"

# planned size 50,000 cells, with room for synthesis settings, pipeline
# registers and spare cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# functional clock and MBIST at 1.1 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge, to and from the channel estimator: the same 400 ps, since
# the neighbour's delay does not shrink with the clock
[[timing.port]]
name = ["in_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# east edge, to and from the MU-MIMO detector: the same 500 ps
[[timing.port]]
name = ["out_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# south edge at the functional clock: the 1.0 GHz block's 400 and 500 ps
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]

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

# macro power for static IR drop, while accessed: the specification's
# 5 mW and 1.5 mW at 1.0 GHz, scaled with the clock to 1.1 GHz
[power]
macro_mw = { fakeram_256x128 = 5.5, fakeram7_256x32 = 1.65 }

# throughput: one update holds the lanes at most 260 cycles with four lanes
[[goal]]
figure = "bench_update_cycles"
max = 260

# latency from a sub-band's last factor word to the last word of its output
[[goal]]
figure = "bench_latency_cycles"
max = 340

# a burst of 91 sub-bands completes within 35,700 cycles, as at 1.0 GHz
[[goal]]
figure = "bench_sweep_cycles"
max = 35700

# March C- on all 20 macros
[[goal]]
figure = "bench_mbist_cycles"
max = 10000

# the outline of the 1.0 GHz block: die 308.934 x 232.200 um
[[goal]]
figure = "die_area_um2"
max = 71735
