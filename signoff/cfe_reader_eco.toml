# ============================================================================
# cfe_reader_eco.toml : sign-off of the reader's clock-raise revision
# ============================================================================
# The revision at 666.7 ps, made by timing ECO rounds on the base's routed
# database (eco/). The same locked limits and port budgets as the base;
# the constraints differ in the period alone.
include = "signoff/cfe_reader.limits.toml"
design  = "designs/cfe_reader_eco.json"

[files]
synth = "build/cfe_reader/synth.v"
def   = "build/eco/cfe_reader/final.def"
gds   = "build/eco/cfe_reader/final.gds"

# The base's routed database is the start: the ECO may resize, change the
# threshold of, move and buffer data cells, and nothing else
[frozen]
start  = "build/cfe_reader/final.def"
keep   = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
reason = "timing ECO of the clock-raise revision on the base's routed database"

[[goal]]
figure = "period_ns"
max    = 0.6667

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
name       = "head*"
input_pct  = [5, 70]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "cfg_*"
input_pct  = [5, 70]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "ready"
output_pct = [0, 60]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "req_hold"
input_pct  = [5, 67]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "req_*"
output_pct = [0, 72]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "ret_*"
input_pct  = [2, 75]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "rec_*"
output_pct = [0, 70]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "cred_*"
input_pct  = [0, 55]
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
sdc  = ["eco/constraints/cfe_reader.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/constraints/cfe_reader.shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The log's macros, for the top's testbench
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

# Constant outputs
[[allow]]
what   = "constant_output"
names  = ["rec_data[575]"]
reason = "the top bit of a record's tag is always 0, since log positions have 15 bits"
