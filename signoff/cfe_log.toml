# ============================================================================
# cfe_log.toml : sign-off configuration of the cfe_log partition
# ============================================================================
include = "signoff/cfe_log.limits.toml"
design  = "designs/cfe_log.json"

[files]
synth = "build/cfe_log/synth.v"
def   = "build/cfe_log/final.def"
gds   = "build/cfe_log/final.gds"

# Port budgets from the latency tables, as the partition budgets derive them

[[timing.port]]
name       = "clk"
driver     = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = "rst_n"
input_pct  = [5, 35]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "upd_*"
input_pct  = [5, 45]
output_pct = [0, 55]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "head*"
output_pct = [0, 65]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "req_*"
input_pct  = [5, 30]
output_pct = [0, 38]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "ret_*"
output_pct = [0, 30]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "scan_*"
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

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
