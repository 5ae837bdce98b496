# --------------------------------------------------------------------
# flb_load.toml
# Load unit sign-off configuration
# --------------------------------------------------------------------

include = "signoff/flb_load.limits.toml"
design  = "designs/flb_load.json"

[files]
synth = "build/flb_load/synth/flb_load.v"
def   = "build/flb_load/final/flb_load.def"
gds   = "build/flb_load/final/flb_load.gds"

# --------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/flb_load.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/flb_load.shift.sdc"]

# --------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------

# Every port is registered on both sides of the boundary. The load unit
# keeps 25% of the period (Sealane-FLB constraints, section 3).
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
# Memories of the bench
# --------------------------------------------------------------------

# The load unit is tested where it stands, in the top's bench, so the
# SRAMs of the rest of the design need their models here.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
