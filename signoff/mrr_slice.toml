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
# half the period each side. The bus's hold budget is 15 ps, since the
# engine's flops bring it to a slice pin at least 29 ps after the slice's
# mean clock arrival at FF in flat timing (specification, section 9).
[[timing.port]]
name      = "upd_*"
modes     = ["func"]
input_ns  = [0.015, 0.4705]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "upd_*"
modes     = ["shift"]
input_ns  = [0.015, 4.0]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "log_*"
modes     = ["func"]
output_ns = [0.0, 0.4705]
load_ff   = 10

# Scan ports take 40% of the period at each end
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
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
# The M7 pitch (10.304 um) divides the slice pitch in the row (92.736 um), so
# the same points, in slice coordinates, hold for every copy, and the drop
# along M6 between them is counted here. The lists below are written by
# flow/lib/feeds.tcl from the top's floorplan, into the top's reports.
[power]
sources.VDD = [
  ["M6", 2.648, 1.977],
  ["M6", 2.648, 7.377],
  ["M6", 2.648, 12.777],
  ["M6", 2.648, 18.177],
  ["M6", 2.648, 23.577],
  ["M6", 2.648, 28.977],
  ["M6", 2.648, 34.377],
  ["M6", 2.648, 39.777],
  ["M6", 2.648, 45.177],
  ["M6", 2.648, 50.577],
  ["M6", 2.648, 55.977],
  ["M6", 2.648, 61.377],
  ["M6", 2.648, 66.777],
  ["M6", 2.648, 72.177],
  ["M6", 2.648, 77.577],
  ["M6", 2.648, 82.977],
  ["M6", 2.648, 88.377],
  ["M6", 2.648, 93.777],
  ["M6", 2.648, 99.177],
  ["M6", 2.648, 104.577],
  ["M6", 2.648, 109.977],
  ["M6", 2.648, 115.377],
  ["M6", 2.648, 120.777],
  ["M6", 2.648, 126.177],
  ["M6", 2.648, 131.577],
  ["M6", 2.648, 136.977],
  ["M6", 12.952, 1.977],
  ["M6", 12.952, 7.377],
  ["M6", 12.952, 12.777],
  ["M6", 12.952, 18.177],
  ["M6", 12.952, 23.577],
  ["M6", 12.952, 28.977],
  ["M6", 12.952, 34.377],
  ["M6", 12.952, 39.777],
  ["M6", 12.952, 45.177],
  ["M6", 12.952, 50.577],
  ["M6", 12.952, 55.977],
  ["M6", 12.952, 61.377],
  ["M6", 12.952, 66.777],
  ["M6", 12.952, 72.177],
  ["M6", 12.952, 77.577],
  ["M6", 12.952, 82.977],
  ["M6", 12.952, 88.377],
  ["M6", 12.952, 93.777],
  ["M6", 12.952, 99.177],
  ["M6", 12.952, 104.577],
  ["M6", 12.952, 109.977],
  ["M6", 12.952, 115.377],
  ["M6", 12.952, 120.777],
  ["M6", 12.952, 126.177],
  ["M6", 12.952, 131.577],
  ["M6", 12.952, 136.977],
  ["M6", 23.256, 1.977],
  ["M6", 23.256, 7.377],
  ["M6", 23.256, 12.777],
  ["M6", 23.256, 18.177],
  ["M6", 23.256, 23.577],
  ["M6", 23.256, 28.977],
  ["M6", 23.256, 34.377],
  ["M6", 23.256, 39.777],
  ["M6", 23.256, 45.177],
  ["M6", 23.256, 50.577],
  ["M6", 23.256, 55.977],
  ["M6", 23.256, 61.377],
  ["M6", 23.256, 66.777],
  ["M6", 23.256, 72.177],
  ["M6", 23.256, 77.577],
  ["M6", 23.256, 82.977],
  ["M6", 23.256, 88.377],
  ["M6", 23.256, 93.777],
  ["M6", 23.256, 99.177],
  ["M6", 23.256, 104.577],
  ["M6", 23.256, 109.977],
  ["M6", 23.256, 115.377],
  ["M6", 23.256, 120.777],
  ["M6", 23.256, 126.177],
  ["M6", 23.256, 131.577],
  ["M6", 23.256, 136.977],
  ["M6", 33.560, 1.977],
  ["M6", 33.560, 7.377],
  ["M6", 33.560, 12.777],
  ["M6", 33.560, 18.177],
  ["M6", 33.560, 23.577],
  ["M6", 33.560, 28.977],
  ["M6", 33.560, 34.377],
  ["M6", 33.560, 39.777],
  ["M6", 33.560, 45.177],
  ["M6", 33.560, 50.577],
  ["M6", 33.560, 55.977],
  ["M6", 33.560, 61.377],
  ["M6", 33.560, 66.777],
  ["M6", 33.560, 72.177],
  ["M6", 33.560, 77.577],
  ["M6", 33.560, 82.977],
  ["M6", 33.560, 88.377],
  ["M6", 33.560, 93.777],
  ["M6", 33.560, 99.177],
  ["M6", 33.560, 104.577],
  ["M6", 33.560, 109.977],
  ["M6", 33.560, 115.377],
  ["M6", 33.560, 120.777],
  ["M6", 33.560, 126.177],
  ["M6", 33.560, 131.577],
  ["M6", 33.560, 136.977],
  ["M6", 43.864, 1.977],
  ["M6", 43.864, 7.377],
  ["M6", 43.864, 12.777],
  ["M6", 43.864, 18.177],
  ["M6", 43.864, 23.577],
  ["M6", 43.864, 28.977],
  ["M6", 43.864, 34.377],
  ["M6", 43.864, 39.777],
  ["M6", 43.864, 45.177],
  ["M6", 43.864, 50.577],
  ["M6", 43.864, 55.977],
  ["M6", 43.864, 61.377],
  ["M6", 43.864, 66.777],
  ["M6", 43.864, 72.177],
  ["M6", 43.864, 77.577],
  ["M6", 43.864, 82.977],
  ["M6", 43.864, 88.377],
  ["M6", 43.864, 93.777],
  ["M6", 43.864, 99.177],
  ["M6", 43.864, 104.577],
  ["M6", 43.864, 109.977],
  ["M6", 43.864, 115.377],
  ["M6", 43.864, 120.777],
  ["M6", 43.864, 126.177],
  ["M6", 43.864, 131.577],
  ["M6", 43.864, 136.977],
  ["M6", 54.168, 1.977],
  ["M6", 54.168, 7.377],
  ["M6", 54.168, 12.777],
  ["M6", 54.168, 18.177],
  ["M6", 54.168, 23.577],
  ["M6", 54.168, 28.977],
  ["M6", 54.168, 34.377],
  ["M6", 54.168, 39.777],
  ["M6", 54.168, 45.177],
  ["M6", 54.168, 50.577],
  ["M6", 54.168, 55.977],
  ["M6", 54.168, 61.377],
  ["M6", 54.168, 66.777],
  ["M6", 54.168, 72.177],
  ["M6", 54.168, 77.577],
  ["M6", 54.168, 82.977],
  ["M6", 54.168, 88.377],
  ["M6", 54.168, 93.777],
  ["M6", 54.168, 99.177],
  ["M6", 54.168, 104.577],
  ["M6", 54.168, 109.977],
  ["M6", 54.168, 115.377],
  ["M6", 54.168, 120.777],
  ["M6", 54.168, 126.177],
  ["M6", 54.168, 131.577],
  ["M6", 54.168, 136.977],
  ["M6", 64.472, 1.977],
  ["M6", 64.472, 7.377],
  ["M6", 64.472, 12.777],
  ["M6", 64.472, 18.177],
  ["M6", 64.472, 23.577],
  ["M6", 64.472, 28.977],
  ["M6", 64.472, 34.377],
  ["M6", 64.472, 39.777],
  ["M6", 64.472, 45.177],
  ["M6", 64.472, 50.577],
  ["M6", 64.472, 55.977],
  ["M6", 64.472, 61.377],
  ["M6", 64.472, 66.777],
  ["M6", 64.472, 72.177],
  ["M6", 64.472, 77.577],
  ["M6", 64.472, 82.977],
  ["M6", 64.472, 88.377],
  ["M6", 64.472, 93.777],
  ["M6", 64.472, 99.177],
  ["M6", 64.472, 104.577],
  ["M6", 64.472, 109.977],
  ["M6", 64.472, 115.377],
  ["M6", 64.472, 120.777],
  ["M6", 64.472, 126.177],
  ["M6", 64.472, 131.577],
  ["M6", 64.472, 136.977],
  ["M6", 74.776, 1.977],
  ["M6", 74.776, 7.377],
  ["M6", 74.776, 12.777],
  ["M6", 74.776, 18.177],
  ["M6", 74.776, 23.577],
  ["M6", 74.776, 28.977],
  ["M6", 74.776, 34.377],
  ["M6", 74.776, 39.777],
  ["M6", 74.776, 45.177],
  ["M6", 74.776, 50.577],
  ["M6", 74.776, 55.977],
  ["M6", 74.776, 61.377],
  ["M6", 74.776, 66.777],
  ["M6", 74.776, 72.177],
  ["M6", 74.776, 77.577],
  ["M6", 74.776, 82.977],
  ["M6", 74.776, 88.377],
  ["M6", 74.776, 93.777],
  ["M6", 74.776, 99.177],
  ["M6", 74.776, 104.577],
  ["M6", 74.776, 109.977],
  ["M6", 74.776, 115.377],
  ["M6", 74.776, 120.777],
  ["M6", 74.776, 126.177],
  ["M6", 74.776, 131.577],
  ["M6", 74.776, 136.977]
]
sources.VSS = [
  ["M6", 1.976, 1.593],
  ["M6", 1.976, 6.993],
  ["M6", 1.976, 12.393],
  ["M6", 1.976, 17.793],
  ["M6", 1.976, 23.193],
  ["M6", 1.976, 28.593],
  ["M6", 1.976, 33.993],
  ["M6", 1.976, 39.393],
  ["M6", 1.976, 44.793],
  ["M6", 1.976, 50.193],
  ["M6", 1.976, 55.593],
  ["M6", 1.976, 60.993],
  ["M6", 1.976, 66.393],
  ["M6", 1.976, 71.793],
  ["M6", 1.976, 77.193],
  ["M6", 1.976, 82.593],
  ["M6", 1.976, 87.993],
  ["M6", 1.976, 93.393],
  ["M6", 1.976, 98.793],
  ["M6", 1.976, 104.193],
  ["M6", 1.976, 109.593],
  ["M6", 1.976, 114.993],
  ["M6", 1.976, 120.393],
  ["M6", 1.976, 125.793],
  ["M6", 1.976, 131.193],
  ["M6", 1.976, 136.593],
  ["M6", 12.280, 1.593],
  ["M6", 12.280, 6.993],
  ["M6", 12.280, 12.393],
  ["M6", 12.280, 17.793],
  ["M6", 12.280, 23.193],
  ["M6", 12.280, 28.593],
  ["M6", 12.280, 33.993],
  ["M6", 12.280, 39.393],
  ["M6", 12.280, 44.793],
  ["M6", 12.280, 50.193],
  ["M6", 12.280, 55.593],
  ["M6", 12.280, 60.993],
  ["M6", 12.280, 66.393],
  ["M6", 12.280, 71.793],
  ["M6", 12.280, 77.193],
  ["M6", 12.280, 82.593],
  ["M6", 12.280, 87.993],
  ["M6", 12.280, 93.393],
  ["M6", 12.280, 98.793],
  ["M6", 12.280, 104.193],
  ["M6", 12.280, 109.593],
  ["M6", 12.280, 114.993],
  ["M6", 12.280, 120.393],
  ["M6", 12.280, 125.793],
  ["M6", 12.280, 131.193],
  ["M6", 12.280, 136.593],
  ["M6", 22.584, 1.593],
  ["M6", 22.584, 6.993],
  ["M6", 22.584, 12.393],
  ["M6", 22.584, 17.793],
  ["M6", 22.584, 23.193],
  ["M6", 22.584, 28.593],
  ["M6", 22.584, 33.993],
  ["M6", 22.584, 39.393],
  ["M6", 22.584, 44.793],
  ["M6", 22.584, 50.193],
  ["M6", 22.584, 55.593],
  ["M6", 22.584, 60.993],
  ["M6", 22.584, 66.393],
  ["M6", 22.584, 71.793],
  ["M6", 22.584, 77.193],
  ["M6", 22.584, 82.593],
  ["M6", 22.584, 87.993],
  ["M6", 22.584, 93.393],
  ["M6", 22.584, 98.793],
  ["M6", 22.584, 104.193],
  ["M6", 22.584, 109.593],
  ["M6", 22.584, 114.993],
  ["M6", 22.584, 120.393],
  ["M6", 22.584, 125.793],
  ["M6", 22.584, 131.193],
  ["M6", 22.584, 136.593],
  ["M6", 32.888, 1.593],
  ["M6", 32.888, 6.993],
  ["M6", 32.888, 12.393],
  ["M6", 32.888, 17.793],
  ["M6", 32.888, 23.193],
  ["M6", 32.888, 28.593],
  ["M6", 32.888, 33.993],
  ["M6", 32.888, 39.393],
  ["M6", 32.888, 44.793],
  ["M6", 32.888, 50.193],
  ["M6", 32.888, 55.593],
  ["M6", 32.888, 60.993],
  ["M6", 32.888, 66.393],
  ["M6", 32.888, 71.793],
  ["M6", 32.888, 77.193],
  ["M6", 32.888, 82.593],
  ["M6", 32.888, 87.993],
  ["M6", 32.888, 93.393],
  ["M6", 32.888, 98.793],
  ["M6", 32.888, 104.193],
  ["M6", 32.888, 109.593],
  ["M6", 32.888, 114.993],
  ["M6", 32.888, 120.393],
  ["M6", 32.888, 125.793],
  ["M6", 32.888, 131.193],
  ["M6", 32.888, 136.593],
  ["M6", 43.192, 1.593],
  ["M6", 43.192, 6.993],
  ["M6", 43.192, 12.393],
  ["M6", 43.192, 17.793],
  ["M6", 43.192, 23.193],
  ["M6", 43.192, 28.593],
  ["M6", 43.192, 33.993],
  ["M6", 43.192, 39.393],
  ["M6", 43.192, 44.793],
  ["M6", 43.192, 50.193],
  ["M6", 43.192, 55.593],
  ["M6", 43.192, 60.993],
  ["M6", 43.192, 66.393],
  ["M6", 43.192, 71.793],
  ["M6", 43.192, 77.193],
  ["M6", 43.192, 82.593],
  ["M6", 43.192, 87.993],
  ["M6", 43.192, 93.393],
  ["M6", 43.192, 98.793],
  ["M6", 43.192, 104.193],
  ["M6", 43.192, 109.593],
  ["M6", 43.192, 114.993],
  ["M6", 43.192, 120.393],
  ["M6", 43.192, 125.793],
  ["M6", 43.192, 131.193],
  ["M6", 43.192, 136.593],
  ["M6", 53.496, 1.593],
  ["M6", 53.496, 6.993],
  ["M6", 53.496, 12.393],
  ["M6", 53.496, 17.793],
  ["M6", 53.496, 23.193],
  ["M6", 53.496, 28.593],
  ["M6", 53.496, 33.993],
  ["M6", 53.496, 39.393],
  ["M6", 53.496, 44.793],
  ["M6", 53.496, 50.193],
  ["M6", 53.496, 55.593],
  ["M6", 53.496, 60.993],
  ["M6", 53.496, 66.393],
  ["M6", 53.496, 71.793],
  ["M6", 53.496, 77.193],
  ["M6", 53.496, 82.593],
  ["M6", 53.496, 87.993],
  ["M6", 53.496, 93.393],
  ["M6", 53.496, 98.793],
  ["M6", 53.496, 104.193],
  ["M6", 53.496, 109.593],
  ["M6", 53.496, 114.993],
  ["M6", 53.496, 120.393],
  ["M6", 53.496, 125.793],
  ["M6", 53.496, 131.193],
  ["M6", 53.496, 136.593],
  ["M6", 63.800, 1.593],
  ["M6", 63.800, 6.993],
  ["M6", 63.800, 12.393],
  ["M6", 63.800, 17.793],
  ["M6", 63.800, 23.193],
  ["M6", 63.800, 28.593],
  ["M6", 63.800, 33.993],
  ["M6", 63.800, 39.393],
  ["M6", 63.800, 44.793],
  ["M6", 63.800, 50.193],
  ["M6", 63.800, 55.593],
  ["M6", 63.800, 60.993],
  ["M6", 63.800, 66.393],
  ["M6", 63.800, 71.793],
  ["M6", 63.800, 77.193],
  ["M6", 63.800, 82.593],
  ["M6", 63.800, 87.993],
  ["M6", 63.800, 93.393],
  ["M6", 63.800, 98.793],
  ["M6", 63.800, 104.193],
  ["M6", 63.800, 109.593],
  ["M6", 63.800, 114.993],
  ["M6", 63.800, 120.393],
  ["M6", 63.800, 125.793],
  ["M6", 63.800, 131.193],
  ["M6", 63.800, 136.593],
  ["M6", 74.104, 1.593],
  ["M6", 74.104, 6.993],
  ["M6", 74.104, 12.393],
  ["M6", 74.104, 17.793],
  ["M6", 74.104, 23.193],
  ["M6", 74.104, 28.593],
  ["M6", 74.104, 33.993],
  ["M6", 74.104, 39.393],
  ["M6", 74.104, 44.793],
  ["M6", 74.104, 50.193],
  ["M6", 74.104, 55.593],
  ["M6", 74.104, 60.993],
  ["M6", 74.104, 66.393],
  ["M6", 74.104, 71.793],
  ["M6", 74.104, 77.193],
  ["M6", 74.104, 82.593],
  ["M6", 74.104, 87.993],
  ["M6", 74.104, 93.393],
  ["M6", 74.104, 98.793],
  ["M6", 74.104, 104.193],
  ["M6", 74.104, 109.593],
  ["M6", 74.104, 114.993],
  ["M6", 74.104, 120.393],
  ["M6", 74.104, 125.793],
  ["M6", 74.104, 131.193],
  ["M6", 74.104, 136.593]
]
