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
# Structure
# ----------------------------------------------------------------------------

# The lookup compares the page, address bits 47:16, so the bits below it
# enter the slice and are read by nothing
[[allow]]
what   = "unread_input"
names  = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]",
          "req_addr[4]", "req_addr[5]", "req_addr[6]", "req_addr[7]",
          "req_addr[8]", "req_addr[9]", "req_addr[10]", "req_addr[11]",
          "req_addr[12]", "req_addr[13]", "req_addr[14]", "req_addr[15]"]
reason = "the page is address bits 47:16; the offset within a page selects nothing"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# In func the raw reset is asynchronous to clk; in shift test_mode passes it
# straight to the flops and it is timed as an input
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.meta_q"]
modes  = ["func"]
reason = "the raw reset enters the slice's two-flop reset synchroniser"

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

# ----------------------------------------------------------------------------
# Supply feeds
# ----------------------------------------------------------------------------

# The slice is fed only where the top's M7 straps cross its M6 supply pins.
# The M7 pitch (10.432 um) divides the slice pitch in the row (93.888 um),
# so the same points, in slice coordinates, hold for every copy, and the
# drop along M6 between them is counted here.
[power]
sources.VDD = [
  ["M6", 2.648, 1.977], ["M6", 2.648, 7.377], ["M6", 2.648, 12.777], ["M6", 2.648, 18.177],
  ["M6", 2.648, 23.577], ["M6", 2.648, 28.977], ["M6", 2.648, 34.377], ["M6", 2.648, 39.777],
  ["M6", 2.648, 45.177], ["M6", 2.648, 50.577], ["M6", 2.648, 55.977], ["M6", 2.648, 61.377],
  ["M6", 2.648, 66.777], ["M6", 2.648, 72.177], ["M6", 2.648, 77.577], ["M6", 2.648, 82.977],
  ["M6", 2.648, 88.377], ["M6", 2.648, 93.777], ["M6", 2.648, 99.177], ["M6", 2.648, 104.577],
  ["M6", 2.648, 109.977], ["M6", 2.648, 115.377], ["M6", 2.648, 120.777], ["M6", 2.648, 126.177],
  ["M6", 2.648, 131.577], ["M6", 2.648, 136.977], ["M6", 13.080, 1.977], ["M6", 13.080, 7.377],
  ["M6", 13.080, 12.777], ["M6", 13.080, 18.177], ["M6", 13.080, 23.577], ["M6", 13.080, 28.977],
  ["M6", 13.080, 34.377], ["M6", 13.080, 39.777], ["M6", 13.080, 45.177], ["M6", 13.080, 50.577],
  ["M6", 13.080, 55.977], ["M6", 13.080, 61.377], ["M6", 13.080, 66.777], ["M6", 13.080, 72.177],
  ["M6", 13.080, 77.577], ["M6", 13.080, 82.977], ["M6", 13.080, 88.377], ["M6", 13.080, 93.777],
  ["M6", 13.080, 99.177], ["M6", 13.080, 104.577], ["M6", 13.080, 109.977], ["M6", 13.080, 115.377],
  ["M6", 13.080, 120.777], ["M6", 13.080, 126.177], ["M6", 13.080, 131.577], ["M6", 13.080, 136.977],
  ["M6", 23.512, 1.977], ["M6", 23.512, 7.377], ["M6", 23.512, 12.777], ["M6", 23.512, 18.177],
  ["M6", 23.512, 23.577], ["M6", 23.512, 28.977], ["M6", 23.512, 34.377], ["M6", 23.512, 39.777],
  ["M6", 23.512, 45.177], ["M6", 23.512, 50.577], ["M6", 23.512, 55.977], ["M6", 23.512, 61.377],
  ["M6", 23.512, 66.777], ["M6", 23.512, 72.177], ["M6", 23.512, 77.577], ["M6", 23.512, 82.977],
  ["M6", 23.512, 88.377], ["M6", 23.512, 93.777], ["M6", 23.512, 99.177], ["M6", 23.512, 104.577],
  ["M6", 23.512, 109.977], ["M6", 23.512, 115.377], ["M6", 23.512, 120.777], ["M6", 23.512, 126.177],
  ["M6", 23.512, 131.577], ["M6", 23.512, 136.977], ["M6", 33.944, 1.977], ["M6", 33.944, 7.377],
  ["M6", 33.944, 12.777], ["M6", 33.944, 18.177], ["M6", 33.944, 23.577], ["M6", 33.944, 28.977],
  ["M6", 33.944, 34.377], ["M6", 33.944, 39.777], ["M6", 33.944, 45.177], ["M6", 33.944, 50.577],
  ["M6", 33.944, 55.977], ["M6", 33.944, 61.377], ["M6", 33.944, 66.777], ["M6", 33.944, 72.177],
  ["M6", 33.944, 77.577], ["M6", 33.944, 82.977], ["M6", 33.944, 88.377], ["M6", 33.944, 93.777],
  ["M6", 33.944, 99.177], ["M6", 33.944, 104.577], ["M6", 33.944, 109.977], ["M6", 33.944, 115.377],
  ["M6", 33.944, 120.777], ["M6", 33.944, 126.177], ["M6", 33.944, 131.577], ["M6", 33.944, 136.977],
  ["M6", 44.376, 1.977], ["M6", 44.376, 7.377], ["M6", 44.376, 12.777], ["M6", 44.376, 18.177],
  ["M6", 44.376, 23.577], ["M6", 44.376, 28.977], ["M6", 44.376, 34.377], ["M6", 44.376, 39.777],
  ["M6", 44.376, 45.177], ["M6", 44.376, 50.577], ["M6", 44.376, 55.977], ["M6", 44.376, 61.377],
  ["M6", 44.376, 66.777], ["M6", 44.376, 72.177], ["M6", 44.376, 77.577], ["M6", 44.376, 82.977],
  ["M6", 44.376, 88.377], ["M6", 44.376, 93.777], ["M6", 44.376, 99.177], ["M6", 44.376, 104.577],
  ["M6", 44.376, 109.977], ["M6", 44.376, 115.377], ["M6", 44.376, 120.777], ["M6", 44.376, 126.177],
  ["M6", 44.376, 131.577], ["M6", 44.376, 136.977], ["M6", 54.808, 1.977], ["M6", 54.808, 7.377],
  ["M6", 54.808, 12.777], ["M6", 54.808, 18.177], ["M6", 54.808, 23.577], ["M6", 54.808, 28.977],
  ["M6", 54.808, 34.377], ["M6", 54.808, 39.777], ["M6", 54.808, 45.177], ["M6", 54.808, 50.577],
  ["M6", 54.808, 55.977], ["M6", 54.808, 61.377], ["M6", 54.808, 66.777], ["M6", 54.808, 72.177],
  ["M6", 54.808, 77.577], ["M6", 54.808, 82.977], ["M6", 54.808, 88.377], ["M6", 54.808, 93.777],
  ["M6", 54.808, 99.177], ["M6", 54.808, 104.577], ["M6", 54.808, 109.977], ["M6", 54.808, 115.377],
  ["M6", 54.808, 120.777], ["M6", 54.808, 126.177], ["M6", 54.808, 131.577], ["M6", 54.808, 136.977],
  ["M6", 65.240, 1.977], ["M6", 65.240, 7.377], ["M6", 65.240, 12.777], ["M6", 65.240, 18.177],
  ["M6", 65.240, 23.577], ["M6", 65.240, 28.977], ["M6", 65.240, 34.377], ["M6", 65.240, 39.777],
  ["M6", 65.240, 45.177], ["M6", 65.240, 50.577], ["M6", 65.240, 55.977], ["M6", 65.240, 61.377],
  ["M6", 65.240, 66.777], ["M6", 65.240, 72.177], ["M6", 65.240, 77.577], ["M6", 65.240, 82.977],
  ["M6", 65.240, 88.377], ["M6", 65.240, 93.777], ["M6", 65.240, 99.177], ["M6", 65.240, 104.577],
  ["M6", 65.240, 109.977], ["M6", 65.240, 115.377], ["M6", 65.240, 120.777], ["M6", 65.240, 126.177],
  ["M6", 65.240, 131.577], ["M6", 65.240, 136.977], ["M6", 75.672, 1.977], ["M6", 75.672, 7.377],
  ["M6", 75.672, 12.777], ["M6", 75.672, 18.177], ["M6", 75.672, 23.577], ["M6", 75.672, 28.977],
  ["M6", 75.672, 34.377], ["M6", 75.672, 39.777], ["M6", 75.672, 45.177], ["M6", 75.672, 50.577],
  ["M6", 75.672, 55.977], ["M6", 75.672, 61.377], ["M6", 75.672, 66.777], ["M6", 75.672, 72.177],
  ["M6", 75.672, 77.577], ["M6", 75.672, 82.977], ["M6", 75.672, 88.377], ["M6", 75.672, 93.777],
  ["M6", 75.672, 99.177], ["M6", 75.672, 104.577], ["M6", 75.672, 109.977], ["M6", 75.672, 115.377],
  ["M6", 75.672, 120.777], ["M6", 75.672, 126.177], ["M6", 75.672, 131.577], ["M6", 75.672, 136.977],
  ["M6", 86.104, 1.977], ["M6", 86.104, 7.377], ["M6", 86.104, 12.777], ["M6", 86.104, 18.177],
  ["M6", 86.104, 23.577], ["M6", 86.104, 28.977], ["M6", 86.104, 34.377], ["M6", 86.104, 39.777],
  ["M6", 86.104, 45.177], ["M6", 86.104, 50.577], ["M6", 86.104, 55.977], ["M6", 86.104, 61.377],
  ["M6", 86.104, 66.777], ["M6", 86.104, 72.177], ["M6", 86.104, 77.577], ["M6", 86.104, 82.977],
  ["M6", 86.104, 88.377], ["M6", 86.104, 93.777], ["M6", 86.104, 99.177], ["M6", 86.104, 104.577],
  ["M6", 86.104, 109.977], ["M6", 86.104, 115.377], ["M6", 86.104, 120.777], ["M6", 86.104, 126.177],
  ["M6", 86.104, 131.577], ["M6", 86.104, 136.977]
]
sources.VSS = [
  ["M6", 1.976, 1.593], ["M6", 1.976, 6.993], ["M6", 1.976, 12.393], ["M6", 1.976, 17.793],
  ["M6", 1.976, 23.193], ["M6", 1.976, 28.593], ["M6", 1.976, 33.993], ["M6", 1.976, 39.393],
  ["M6", 1.976, 44.793], ["M6", 1.976, 50.193], ["M6", 1.976, 55.593], ["M6", 1.976, 60.993],
  ["M6", 1.976, 66.393], ["M6", 1.976, 71.793], ["M6", 1.976, 77.193], ["M6", 1.976, 82.593],
  ["M6", 1.976, 87.993], ["M6", 1.976, 93.393], ["M6", 1.976, 98.793], ["M6", 1.976, 104.193],
  ["M6", 1.976, 109.593], ["M6", 1.976, 114.993], ["M6", 1.976, 120.393], ["M6", 1.976, 125.793],
  ["M6", 1.976, 131.193], ["M6", 1.976, 136.593], ["M6", 12.408, 1.593], ["M6", 12.408, 6.993],
  ["M6", 12.408, 12.393], ["M6", 12.408, 17.793], ["M6", 12.408, 23.193], ["M6", 12.408, 28.593],
  ["M6", 12.408, 33.993], ["M6", 12.408, 39.393], ["M6", 12.408, 44.793], ["M6", 12.408, 50.193],
  ["M6", 12.408, 55.593], ["M6", 12.408, 60.993], ["M6", 12.408, 66.393], ["M6", 12.408, 71.793],
  ["M6", 12.408, 77.193], ["M6", 12.408, 82.593], ["M6", 12.408, 87.993], ["M6", 12.408, 93.393],
  ["M6", 12.408, 98.793], ["M6", 12.408, 104.193], ["M6", 12.408, 109.593], ["M6", 12.408, 114.993],
  ["M6", 12.408, 120.393], ["M6", 12.408, 125.793], ["M6", 12.408, 131.193], ["M6", 12.408, 136.593],
  ["M6", 22.840, 1.593], ["M6", 22.840, 6.993], ["M6", 22.840, 12.393], ["M6", 22.840, 17.793],
  ["M6", 22.840, 23.193], ["M6", 22.840, 28.593], ["M6", 22.840, 33.993], ["M6", 22.840, 39.393],
  ["M6", 22.840, 44.793], ["M6", 22.840, 50.193], ["M6", 22.840, 55.593], ["M6", 22.840, 60.993],
  ["M6", 22.840, 66.393], ["M6", 22.840, 71.793], ["M6", 22.840, 77.193], ["M6", 22.840, 82.593],
  ["M6", 22.840, 87.993], ["M6", 22.840, 93.393], ["M6", 22.840, 98.793], ["M6", 22.840, 104.193],
  ["M6", 22.840, 109.593], ["M6", 22.840, 114.993], ["M6", 22.840, 120.393], ["M6", 22.840, 125.793],
  ["M6", 22.840, 131.193], ["M6", 22.840, 136.593], ["M6", 33.272, 1.593], ["M6", 33.272, 6.993],
  ["M6", 33.272, 12.393], ["M6", 33.272, 17.793], ["M6", 33.272, 23.193], ["M6", 33.272, 28.593],
  ["M6", 33.272, 33.993], ["M6", 33.272, 39.393], ["M6", 33.272, 44.793], ["M6", 33.272, 50.193],
  ["M6", 33.272, 55.593], ["M6", 33.272, 60.993], ["M6", 33.272, 66.393], ["M6", 33.272, 71.793],
  ["M6", 33.272, 77.193], ["M6", 33.272, 82.593], ["M6", 33.272, 87.993], ["M6", 33.272, 93.393],
  ["M6", 33.272, 98.793], ["M6", 33.272, 104.193], ["M6", 33.272, 109.593], ["M6", 33.272, 114.993],
  ["M6", 33.272, 120.393], ["M6", 33.272, 125.793], ["M6", 33.272, 131.193], ["M6", 33.272, 136.593],
  ["M6", 43.704, 1.593], ["M6", 43.704, 6.993], ["M6", 43.704, 12.393], ["M6", 43.704, 17.793],
  ["M6", 43.704, 23.193], ["M6", 43.704, 28.593], ["M6", 43.704, 33.993], ["M6", 43.704, 39.393],
  ["M6", 43.704, 44.793], ["M6", 43.704, 50.193], ["M6", 43.704, 55.593], ["M6", 43.704, 60.993],
  ["M6", 43.704, 66.393], ["M6", 43.704, 71.793], ["M6", 43.704, 77.193], ["M6", 43.704, 82.593],
  ["M6", 43.704, 87.993], ["M6", 43.704, 93.393], ["M6", 43.704, 98.793], ["M6", 43.704, 104.193],
  ["M6", 43.704, 109.593], ["M6", 43.704, 114.993], ["M6", 43.704, 120.393], ["M6", 43.704, 125.793],
  ["M6", 43.704, 131.193], ["M6", 43.704, 136.593], ["M6", 54.136, 1.593], ["M6", 54.136, 6.993],
  ["M6", 54.136, 12.393], ["M6", 54.136, 17.793], ["M6", 54.136, 23.193], ["M6", 54.136, 28.593],
  ["M6", 54.136, 33.993], ["M6", 54.136, 39.393], ["M6", 54.136, 44.793], ["M6", 54.136, 50.193],
  ["M6", 54.136, 55.593], ["M6", 54.136, 60.993], ["M6", 54.136, 66.393], ["M6", 54.136, 71.793],
  ["M6", 54.136, 77.193], ["M6", 54.136, 82.593], ["M6", 54.136, 87.993], ["M6", 54.136, 93.393],
  ["M6", 54.136, 98.793], ["M6", 54.136, 104.193], ["M6", 54.136, 109.593], ["M6", 54.136, 114.993],
  ["M6", 54.136, 120.393], ["M6", 54.136, 125.793], ["M6", 54.136, 131.193], ["M6", 54.136, 136.593],
  ["M6", 64.568, 1.593], ["M6", 64.568, 6.993], ["M6", 64.568, 12.393], ["M6", 64.568, 17.793],
  ["M6", 64.568, 23.193], ["M6", 64.568, 28.593], ["M6", 64.568, 33.993], ["M6", 64.568, 39.393],
  ["M6", 64.568, 44.793], ["M6", 64.568, 50.193], ["M6", 64.568, 55.593], ["M6", 64.568, 60.993],
  ["M6", 64.568, 66.393], ["M6", 64.568, 71.793], ["M6", 64.568, 77.193], ["M6", 64.568, 82.593],
  ["M6", 64.568, 87.993], ["M6", 64.568, 93.393], ["M6", 64.568, 98.793], ["M6", 64.568, 104.193],
  ["M6", 64.568, 109.593], ["M6", 64.568, 114.993], ["M6", 64.568, 120.393], ["M6", 64.568, 125.793],
  ["M6", 64.568, 131.193], ["M6", 64.568, 136.593], ["M6", 75.000, 1.593], ["M6", 75.000, 6.993],
  ["M6", 75.000, 12.393], ["M6", 75.000, 17.793], ["M6", 75.000, 23.193], ["M6", 75.000, 28.593],
  ["M6", 75.000, 33.993], ["M6", 75.000, 39.393], ["M6", 75.000, 44.793], ["M6", 75.000, 50.193],
  ["M6", 75.000, 55.593], ["M6", 75.000, 60.993], ["M6", 75.000, 66.393], ["M6", 75.000, 71.793],
  ["M6", 75.000, 77.193], ["M6", 75.000, 82.593], ["M6", 75.000, 87.993], ["M6", 75.000, 93.393],
  ["M6", 75.000, 98.793], ["M6", 75.000, 104.193], ["M6", 75.000, 109.593], ["M6", 75.000, 114.993],
  ["M6", 75.000, 120.393], ["M6", 75.000, 125.793], ["M6", 75.000, 131.193], ["M6", 75.000, 136.593],
  ["M6", 85.432, 1.593], ["M6", 85.432, 6.993], ["M6", 85.432, 12.393], ["M6", 85.432, 17.793],
  ["M6", 85.432, 23.193], ["M6", 85.432, 28.593], ["M6", 85.432, 33.993], ["M6", 85.432, 39.393],
  ["M6", 85.432, 44.793], ["M6", 85.432, 50.193], ["M6", 85.432, 55.593], ["M6", 85.432, 60.993],
  ["M6", 85.432, 66.393], ["M6", 85.432, 71.793], ["M6", 85.432, 77.193], ["M6", 85.432, 82.593],
  ["M6", 85.432, 87.993], ["M6", 85.432, 93.393], ["M6", 85.432, 98.793], ["M6", 85.432, 104.193],
  ["M6", 85.432, 109.593], ["M6", 85.432, 114.993], ["M6", 85.432, 120.393], ["M6", 85.432, 125.793],
  ["M6", 85.432, 131.193], ["M6", 85.432, 136.593]
]

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# The update port's merge register is clocked by a gate on the same edge as
# the flops that feed it. The flattened netlist that mutants run on races
# there in Verilator, and every table-loaded run fails with no mutant on.
[[mutants.keep]]
module = "mrr_update_port"
reason = "its gated merge register races in the flattened simulation that mutants use"
