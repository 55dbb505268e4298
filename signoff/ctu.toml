include = "signoff/ctu.limits.toml"
design = "design.json"

[files]
synth = "build/ctu/synth/ctu.v"
def = "build/ctu/final/ctu.def"
gds = "build/ctu/final/ctu.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctu_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ctu_scan_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ctu_mbist.sdc"]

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
