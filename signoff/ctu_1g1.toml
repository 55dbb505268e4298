include = ["signoff/ctu_1g1.limits.toml", "signoff/ctu_common.toml", "signoff/ctu_feed.toml"]
design = "grade/design_1g1.json"

# layout = "build/..." signs off a trial layout of the grade in another folder
[vars]
period_ps = "909"
layout = "build/ctu_1g1"

[files]
synth = "$layout/synth/ctu.v"
def = "$layout/final/ctu.def"
gds = "$layout/final/ctu.gds"

# The grade takes the 1.0 GHz part's slot, so its boundary is release 1.0's
[frozen]
start = "build/ctu/final/ctu.def"
keep = ["ports", "pins", "pin_order", "outline"]
