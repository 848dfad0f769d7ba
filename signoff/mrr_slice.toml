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
