# ============================================================================
# cfe_reader.toml : sign-off configuration of the cfe_reader partition
# ============================================================================
include = "signoff/cfe_reader.limits.toml"
design  = "designs/cfe_reader.json"

[files]
synth = "build/cfe_reader/synth.v"
def   = "build/cfe_reader/final.def"
gds   = "build/cfe_reader/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/cfe_reader.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cfe_reader.shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"
