include = ["signoff/ctu_1g1.limits.toml", "signoff/ctu_common.toml", "signoff/ctu_feed.toml"]
name = "ctu_1g1_lp"
design = "lp/design_1g1_lp.json"

[vars]
period_ps = "909"

[files]
synth = "build/ctu_1g1_lp/synth/ctu.v"
def = "build/ctu_1g1_lp/final/ctu.def"
gds = "build/ctu_1g1_lp/final/ctu.gds"

# Release 3.1 takes release 1.0's slot, so its boundary is release 1.0's
[frozen]
start = "build/ctu/final/ctu.def"
keep = ["ports", "pins", "pin_order", "outline"]

# The workload power that gated macro clocks leave, derived before the layout
# from release 2.1's sign-off of the grade and each macro's enable duty in the
# busy window at 909 ps (specification, section Release 3.1: the 1.1 GHz grade
# with gated macro clocks): 138.5 mW, plus 3%
[[goal]]
figure = "power_mw"
max = 142.6
