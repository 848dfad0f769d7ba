# ============================================================================
# mrr_top.toml
# Sign-off configuration of the registry top level
# ============================================================================

include = "signoff/mrr_top.limits.toml"
design  = "design.json"

[files]
synth = "build/mrr_top/synth.v"
def   = "build/mrr_top/final.def"
gds   = "build/mrr_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mrr_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mrr_top.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The hardened slice, from its own routed run
[[macro]]
name = "mrr_slice"
lef  = "build/mrr_slice/views/mrr_slice.lef"
gds  = "build/mrr_slice/final.gds"
lib  = { slow = "build/mrr_slice/views/mrr_slice_slow.lib", fast = "build/mrr_slice/views/mrr_slice_fast.lib", typical = "build/mrr_slice/views/mrr_slice_typical.lib" }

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
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# Scan ports take 40% of the period at each end
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.3764]
output_ns = [0.0, 0.3764]

# Shift: every port at least 2.5 ns, the register port's budget
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# No drive or load is given for the chip's side: a BUFx2 and 10 fF
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10
