# ============================================================================
# cfe_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/cfe_top.limits.toml"
design  = "design.json"

[files]
synth = "build/cfe_top/synth.v"
def   = "build/cfe_top/final.def"
gds   = "build/cfe_top/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/cfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cfe_top.shift.sdc"]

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
