include = ["signoff/ctu.limits.toml", "signoff/ctu_common.toml", "signoff/ctu_feed.toml"]
name = "ctu_lp"
design = "lp/design_lp.json"

[vars]
period_ps = "1000"

[files]
synth = "build/ctu_lp/synth/ctu.v"
def = "build/ctu_lp/final/ctu.def"
gds = "build/ctu_lp/final/ctu.gds"

# Release 3.0 takes release 1.0's slot, so its boundary is release 1.0's
[frozen]
start = "build/ctu/final/ctu.def"
keep = ["ports", "pins", "pin_order", "outline"]

# The workload power that gated macro clocks leave, derived before the layout
# from release 2.1's sign-off and each macro's enable duty in the busy window
# (specification, section Release 3.0: macro clock gating): 126.1 mW, plus 3%
[[goal]]
figure = "power_mw"
max = 129.9
