# --------------------------------------------------------------------
# flb_bank.toml
# Flow-table bank sign-off configuration
# --------------------------------------------------------------------

include = "signoff/flb_bank.limits.toml"
design  = "designs/flb_bank.json"

[files]
synth = "build/flb_bank/synth/flb_bank.v"
def   = "build/flb_bank/final/flb_bank.def"
gds   = "build/flb_bank/final/flb_bank.gds"

# --------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/flb_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/flb_bank.shift.sdc"]

# --------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------

# Every port is registered on both sides of the boundary. The bank keeps
# 25% of the period (Sealane-FLB constraints, section 3).
[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 75.0]
output_pct = [0.0, 75.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# --------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# --------------------------------------------------------------------
# Memories
# --------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The event SRAM stands in the top, and the bank is tested there
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
