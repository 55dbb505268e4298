include = ["signoff/ctu.limits.toml", "signoff/ctu_common.toml", "signoff/ctu_feed.toml"]
name = "ctu_eco"
design = "eco/design_$rtl.json"

# rtl = "frozen" runs the bench of release 1.1 on the RTL of release 1.0
[vars]
rtl = "patched"
period_ps = "1000"

[files]
synth = "build/ctu_eco/synth/ctu.v"
def = "build/ctu_eco/final/ctu.def"
gds = "build/ctu_eco/final/ctu.gds"

# Release 1.1 changes release 1.0's routed layout by one gate beside the reset
# synchronizer. Sign-off leaves fill and decap cells out of the comparison:
# FILLER_342_2194, 2216, 2238, 2252 and 2258 (row 342, x = 119.5 to 123.1 um)
# were taken out to make room for the gate and the gap filled again.
[frozen]
start = "build/ctu/final/ctu.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The ECO's own bounds: one new gate, its two input nets and its output net
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 3

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
