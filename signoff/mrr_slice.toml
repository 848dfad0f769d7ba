# ============================================================================
# mrr_slice.toml
# Sign-off configuration of the lookup slice
# ============================================================================

include = "signoff/mrr_slice.limits.toml"
design  = "designs/mrr_slice.json"

[files]
synth = "build/mrr_slice/synth.v"
def   = "build/mrr_slice/final.def"
gds   = "build/mrr_slice/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mrr_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mrr_slice.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model of the record SRAM ORs a write into the old word, and the
# node SRAM has none, so both use the project's models
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top's budgets of 425 ps in and 375 ps out, plus 40 ps of top wire and
# buffer between the top's pin and the slice's pin
[[timing.port]]
name      = "req_*"
modes     = ["func"]
input_ns  = [0.0, 0.465]
output_ns = [0.0, 0.415]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rsp_*"
modes     = ["func"]
input_ns  = [0.0, 0.465]
output_ns = [0.0, 0.415]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# The update bus and the log run between the slice and flops of the top,
# half the period each side
[[timing.port]]
name      = "upd_*"
modes     = ["func"]
input_ns  = [0.0, 0.4705]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "log_*"
modes     = ["func"]
output_ns = [0.0, 0.4705]
load_ff   = 10

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.3764]
output_ns = [0.0, 0.3764]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Shift: 40% of the 10 ns period at each end
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name   = "*"
driver = "BUFx2_ASAP7_75t_R"
