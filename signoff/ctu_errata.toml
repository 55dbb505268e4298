include = ["signoff/ctu.limits.toml", "signoff/ctu_common.toml", "signoff/ctu_feed.toml"]
name = "ctu_errata"
design = "$design"

# Function checks only: the bench steps for the errata of releases 1.0 to 2.0
# on release 1.1's RTL. design = "lp/design_errata_fixed.json" runs them on
# release 2.1's RTL.
[vars]
design = "lp/design_errata.json"
period_ps = "1000"
