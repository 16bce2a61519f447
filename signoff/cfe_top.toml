# ============================================================================
# cfe_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/cfe_top.limits.toml"
design  = "design.json"

[files]
synth = "build/cfe_top/synth.v"
def   = "build/cfe_top/final.def"
gds   = "build/cfe_top/final.gds"

# Ports the specification's limits leave out, and the shift mode

[[timing.port]]
name       = "clk"
driver     = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = "rst_n"
driver     = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = "scan_*"
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "in_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 45]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "cred*"
modes      = ["shift"]
input_pct  = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

[[timing.port]]
name       = "rec*"
modes      = ["shift"]
output_pct = [0, 45]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

[[mode]]
name = "func"
sdc  = ["constraints/cfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cfe_top.shift.sdc"]

# Power of the log for the drop item, from the log's own power item on
# run 100 (signoff run signoff/cfe_log.toml --only power), since its whole
# run was not made on that database. The readers' comes from their own
# whole run.
[power]
macro_mw.cfe_log = 429.3

# Hardened partitions, with their views from their own layouts

[[macro]]
name = "cfe_log"
lef  = "build/cfe_log/cfe_log.lef"
gds  = "build/cfe_log/final.gds"
lib  = { slow = "build/cfe_log/cfe_log.SS.lib", typical = "build/cfe_log/cfe_log.TT.lib", fast = "build/cfe_log/cfe_log.FF.lib" }

[[macro]]
name = "cfe_reader"
lef  = "build/cfe_reader/cfe_reader.lef"
gds  = "build/cfe_reader/final.gds"
lib  = { slow = "build/cfe_reader/cfe_reader.SS.lib", typical = "build/cfe_reader/cfe_reader.TT.lib", fast = "build/cfe_reader/cfe_reader.FF.lib" }

# The kit's SRAMs stand inside the partitions. Their LEFs are named here
# so that the top's run knows their pins as well as the partitions' runs
# do: without them the top's drc read the partition grids' via landings
# on the SRAMs' 0.096 um M4 supply pins as lone M4 shapes, 2,007 times
# against M4.W.3 (run 82), where each partition's own run passed.
[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the board's reset is asynchronous and enters only the two-stage synchronizer"

# Unread inputs
[[allow]]
what   = "unread_input"
names  = ["in_data[570]", "in_data[571]", "in_data[572]", "in_data[573]", "in_data[574]", "in_data[575]"]
reason = "tag bits 10 to 15 carry nothing on input: configuration packets use tag bits 0 to 9, and an update's tag is replaced by its log position"
