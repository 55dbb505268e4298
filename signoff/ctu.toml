include = ["signoff/ctu.limits.toml", "signoff/ctu_common.toml", "signoff/ctu_feed.toml"]
design = "design.json"

[vars]
period_ps = "1000"

[files]
synth = "build/ctu/synth/ctu.v"
def = "build/ctu/final/ctu.def"
gds = "build/ctu/final/ctu.gds"
