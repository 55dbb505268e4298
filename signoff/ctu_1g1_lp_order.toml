include = ["signoff/ctu_1g1.limits.toml", "signoff/ctu_common.toml", "signoff/ctu_feed.toml"]
name = "ctu_1g1_lp_order"
design = "order/design_1g1_order.json"

[vars]
period_ps = "909"

[files]
synth = "build/order/synth_909/ctu.v"
def = "build/ctu_1g1_lp_order/final/ctu.def"
gds = "build/ctu_1g1_lp_order/final/ctu.gds"

# Release 4.1 at 1.1 GHz changes release 3.1's routed layout in the metal
# layers alone
[frozen]
start = "build/ctu_1g1_lp/final/ctu.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# Release 3.1's derived workload power: 138.5 mW, plus 3%
[[goal]]
figure = "power_mw"
max = 142.6

# The ECO's own bounds: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
