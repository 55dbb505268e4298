include = ["signoff/ctu_1g1.limits.toml", "signoff/ctu_common.toml", "signoff/ctu_feed.toml"]
name = "ctu_1g1_status"
design = "status/design_1g1.json"

[vars]
period_ps = "909"

[files]
synth = "build/ctu_1g1_status/synth/ctu.v"
def = "build/ctu_1g1_status/final/ctu.def"
gds = "build/ctu_1g1_status/final/ctu.gds"

# Release 2.1 of the grade changes release 2.0's routed layout in the metal
# layers alone: spare gates take the fix, and the same cells, fill included,
# stand in the same places
[frozen]
start = "build/ctu_1g1/final/ctu.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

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
