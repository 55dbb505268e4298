include = ["signoff/ctu.limits.toml", "signoff/ctu_common.toml", "signoff/ctu_feed.toml"]
name = "ctu_lp_order"
design = "order/design_$rtl.json"

# rtl = "frozen" runs the bench of release 4.1 on the RTL of release 3.0
[vars]
rtl = "order"
period_ps = "1000"

[files]
synth = "build/order/synth/ctu.v"
def = "build/ctu_lp_order/final/ctu.def"
gds = "build/ctu_lp_order/final/ctu.gds"

# Release 4.1 in release 1.0's slot changes release 3.0's routed layout in the
# metal layers alone: spare gates take the fix, and the same cells, fill
# included, stand in the same places
[frozen]
start = "build/ctu_lp/final/ctu.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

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
