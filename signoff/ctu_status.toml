include = ["signoff/ctu.limits.toml", "signoff/ctu_common.toml", "signoff/ctu_feed.toml"]
name = "ctu_status"
design = "status/design_$rtl.json"

# rtl = "frozen" runs the bench of release 2.1 on the RTL of release 1.1
[vars]
rtl = "fixed"
period_ps = "1000"

[files]
synth = "build/ctu_status/synth/ctu.v"
def = "build/ctu_status/final/ctu.def"
gds = "build/ctu_status/final/ctu.gds"

# Release 2.1 of the 1.0 GHz part changes release 1.1's routed layout by the
# STATUS fix's gates, placed with every other cell held. The fill and decap
# cells of rows 2, 264, 274, 280, 299 and 300 beside the new gates were taken
# out to make room and the gaps filled again. The frozen check leaves fill
# cells out and counts no new cell as a placement change, so neither needs an
# exception.
[frozen]
start = "build/ctu_eco/final/ctu.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The ECO's own bounds. Six cells: the AND gate of the strobe flop's D input
# (u_ingress._4051__eco35758), the AND3 of the three waiting flags that bits 1
# and 2 share (_6624_), the AND2 of bit 1 (_6625__eco35762), the inverter of
# bit 2 (eco35759), and for bit 4 an AO21 (u_config._538__eco35761) and the
# tie cell that holds the freed input of its OA gate low (eco35757). 25 nets:
# the 18 whose pins change, 4 whose wires went with the cells that the netlist
# update took out and that the stage put back (u_config._533_ and the strobe
# input's hold buffers), and 3 nets beside the new wires that the router
# moved.
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "nets_rerouted"
max = 25

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
