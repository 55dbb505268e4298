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
