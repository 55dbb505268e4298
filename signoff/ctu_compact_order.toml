include = ["signoff/ctu.limits.toml", "signoff/ctu_common.toml", "signoff/ctu_compact_feed.toml"]
name = "ctu_compact_order"
design = "order/design_order.json"

[vars]
period_ps = "1000"

[files]
synth = "build/order/synth/ctu.v"
def = "build/ctu_compact_order/final/ctu.def"
gds = "build/ctu_compact_order/final/ctu.gds"

# Release 4.1 in the SoC's smaller slot changes release 4.0's routed layout in
# the metal layers alone
[frozen]
start = "build/ctu_compact/final/ctu.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# The SoC's revised floorplan gives the block at most 90% of release 1.0's die
# (specification, section Release 4.0: the compact part)
[[goal]]
figure = "die_area_um2"
max = 64561

# Release 3.0's derived workload power: 126.1 mW, plus 3%
[[goal]]
figure = "power_mw"
max = 129.9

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
