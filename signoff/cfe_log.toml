# ============================================================================
# cfe_log.toml : sign-off configuration of the cfe_log partition
# ============================================================================
include = "signoff/cfe_log.limits.toml"
design  = "designs/cfe_log.json"

[files]
synth = "build/cfe_log/synth.v"
def   = "build/cfe_log/final.def"
gds   = "build/cfe_log/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/cfe_log.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cfe_log.shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"
