# Coastline-CTU sign-off settings that every part shares: modes, macros,
# inserted scan ports, the reset crossing and the power workload. The power
# feed points follow each outline: release 1.0's die and every part on it take
# signoff/ctu_feed.toml, and the compact part its own.
# Each part's configuration includes this file with its own limits, and
# sets period_ps, the functional clock period in ps that the mode
# constraints read.

[[mode]]
name = "func"
sdc = ["constraints/ctu_func.sdc"]
vars = { CLK_PERIOD_PS = "$period_ps" }

[[mode]]
name = "scan_shift"
sdc = ["constraints/ctu_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ctu_mbist.sdc"]
vars = { CLK_PERIOD_PS = "$period_ps" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "rst_n is asynchronous; both edges pass two synchronizer flops without reset before any logic sees them"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift"]
reason = "in test_mode the resets follow rst_n directly so that the tester controls them; it is held static during shift"

[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
