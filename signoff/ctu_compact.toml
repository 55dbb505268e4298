include = ["signoff/ctu.limits.toml", "signoff/ctu_common.toml", "signoff/ctu_compact_feed.toml"]
name = "ctu_compact"
design = "compact/design_compact.json"

[vars]
period_ps = "1000"

[files]
synth = "build/ctu_compact/synth/ctu.v"
def = "build/ctu_compact/final/ctu.def"
gds = "build/ctu_compact/final/ctu.gds"

# Release 4.0 has a new outline and new pin places, so the SoC's buses keep
# only release 1.0's ports and the order of the pins along each edge
[frozen]
start = "build/ctu/final/ctu.def"
keep = ["ports", "pin_order"]

# The SoC's revised floorplan gives the block at most 90% of release 1.0's die
# (specification, section Release 4.0: the compact part)
[[goal]]
figure = "die_area_um2"
max = 64561

# Release 3.0's derived workload power: 126.1 mW, plus 3%
[[goal]]
figure = "power_mw"
max = 129.9
