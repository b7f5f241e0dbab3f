# Tern-DSS sign-off configuration
include = ["signoff/tern_dss.limits.toml", "signoff/tern_dss_bumps.toml"]
design = "design.json"
patience = 4

# Flow folder, which another run's folder can replace (-D work=build/NAME)
[vars]
work = "build/tern_dss"

[files]
synth = "$work/results/asap7/tern_dss/base/1_2_yosys.v"
odb = "$work/results/asap7/tern_dss/base/6_final.odb"
gds = "$work/results/asap7/tern_dss/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tern_dss_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tern_dss_shift.sdc"]

# Kit SRAMs with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after floorplan and stitched after global placement"
