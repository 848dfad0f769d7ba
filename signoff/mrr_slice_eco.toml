# ============================================================================
# mrr_slice_eco.toml
# Sign-off configuration of the lookup slice with atomic quiesce
# ============================================================================

include = "signoff/mrr_slice.limits.toml"
design  = "designs/mrr_slice_eco.json"

[files]
synth = "build/mrr_slice_eco/synth.v"
def   = "build/mrr_slice_eco/final.def"
gds   = "build/mrr_slice_eco/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The ECO edits the signed-off slice in place. Ports, pins, outline, the
# clock tree and the place of every start cell are kept, with two kinds of
# exception. The gates listed first drove only the old next-state logic of
# the changed registers and are swept once those take their new cones. The
# new control flop joins an existing leaf of the tree. The stage lists both
# in reports/eco_patch.rpt of its build folder.
[frozen]
start  = "build/mrr_slice/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_16663_", "_16664_", "_16665_", "_16666_", "_16667_", "_16668_",
          "_16669_", "_16670_", "_16671_", "_16672_", "_16673_", "_16674_",
          "_24321_", "_24322_", "_24323_", "_24324_", "_24325_", "_24326_",
          "_24327_", "_24328_", "_24329_", "_24882_", "_24883_", "_24884_",
          "_24885_", "_24886_", "_24887_", "_24888_", "_24889_", "_24890_",
          "_24891_", "_24892_", "_24893_", "_24894_", "_24895_", "_24896_",
          "_24897_", "_24898_", "_24899_", "_24900_", "_24901_", "_24902_",
          "_25955_",
          "u_update.atomic_quiesce$_DFFE_PP_"]
reason = "the old cones of the changed registers are swept, and the new control flop joins a clock leaf"

# Size of the change: at most 200 cells added or moved
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 200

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
# The M7 pitch (10.56 um) divides the slice pitch in the row (95.04 um), so
# the same points, in slice coordinates, hold for every copy, and the drop
# along M6 between them is counted here. The lists below are written by
# flow/lib/feeds.tcl from the top's floorplan, into the top's reports.
[power]
sources.VDD = [
  ["M6", 2.648, 1.977], ["M6", 2.648, 7.377], ["M6", 2.648, 12.777], ["M6", 2.648, 18.177],
  ["M6", 2.648, 23.577], ["M6", 2.648, 28.977], ["M6", 2.648, 34.377], ["M6", 2.648, 39.777],
  ["M6", 2.648, 45.177], ["M6", 2.648, 50.577], ["M6", 2.648, 55.977], ["M6", 2.648, 61.377],
  ["M6", 2.648, 66.777], ["M6", 2.648, 72.177], ["M6", 2.648, 77.577], ["M6", 2.648, 82.977],
  ["M6", 2.648, 88.377], ["M6", 2.648, 93.777], ["M6", 2.648, 99.177], ["M6", 2.648, 104.577],
  ["M6", 2.648, 109.977], ["M6", 2.648, 115.377], ["M6", 2.648, 120.777], ["M6", 2.648, 126.177],
  ["M6", 2.648, 131.577], ["M6", 2.648, 136.977], ["M6", 13.208, 1.977], ["M6", 13.208, 7.377],
  ["M6", 13.208, 12.777], ["M6", 13.208, 18.177], ["M6", 13.208, 23.577], ["M6", 13.208, 28.977],
  ["M6", 13.208, 34.377], ["M6", 13.208, 39.777], ["M6", 13.208, 45.177], ["M6", 13.208, 50.577],
  ["M6", 13.208, 55.977], ["M6", 13.208, 61.377], ["M6", 13.208, 66.777], ["M6", 13.208, 72.177],
  ["M6", 13.208, 77.577], ["M6", 13.208, 82.977], ["M6", 13.208, 88.377], ["M6", 13.208, 93.777],
  ["M6", 13.208, 99.177], ["M6", 13.208, 104.577], ["M6", 13.208, 109.977], ["M6", 13.208, 115.377],
  ["M6", 13.208, 120.777], ["M6", 13.208, 126.177], ["M6", 13.208, 131.577], ["M6", 13.208, 136.977],
  ["M6", 23.768, 1.977], ["M6", 23.768, 7.377], ["M6", 23.768, 12.777], ["M6", 23.768, 18.177],
  ["M6", 23.768, 23.577], ["M6", 23.768, 28.977], ["M6", 23.768, 34.377], ["M6", 23.768, 39.777],
  ["M6", 23.768, 45.177], ["M6", 23.768, 50.577], ["M6", 23.768, 55.977], ["M6", 23.768, 61.377],
  ["M6", 23.768, 66.777], ["M6", 23.768, 72.177], ["M6", 23.768, 77.577], ["M6", 23.768, 82.977],
  ["M6", 23.768, 88.377], ["M6", 23.768, 93.777], ["M6", 23.768, 99.177], ["M6", 23.768, 104.577],
  ["M6", 23.768, 109.977], ["M6", 23.768, 115.377], ["M6", 23.768, 120.777], ["M6", 23.768, 126.177],
  ["M6", 23.768, 131.577], ["M6", 23.768, 136.977], ["M6", 34.328, 1.977], ["M6", 34.328, 7.377],
  ["M6", 34.328, 12.777], ["M6", 34.328, 18.177], ["M6", 34.328, 23.577], ["M6", 34.328, 28.977],
  ["M6", 34.328, 34.377], ["M6", 34.328, 39.777], ["M6", 34.328, 45.177], ["M6", 34.328, 50.577],
  ["M6", 34.328, 55.977], ["M6", 34.328, 61.377], ["M6", 34.328, 66.777], ["M6", 34.328, 72.177],
  ["M6", 34.328, 77.577], ["M6", 34.328, 82.977], ["M6", 34.328, 88.377], ["M6", 34.328, 93.777],
  ["M6", 34.328, 99.177], ["M6", 34.328, 104.577], ["M6", 34.328, 109.977], ["M6", 34.328, 115.377],
  ["M6", 34.328, 120.777], ["M6", 34.328, 126.177], ["M6", 34.328, 131.577], ["M6", 34.328, 136.977],
  ["M6", 44.888, 1.977], ["M6", 44.888, 7.377], ["M6", 44.888, 12.777], ["M6", 44.888, 18.177],
  ["M6", 44.888, 23.577], ["M6", 44.888, 28.977], ["M6", 44.888, 34.377], ["M6", 44.888, 39.777],
  ["M6", 44.888, 45.177], ["M6", 44.888, 50.577], ["M6", 44.888, 55.977], ["M6", 44.888, 61.377],
  ["M6", 44.888, 66.777], ["M6", 44.888, 72.177], ["M6", 44.888, 77.577], ["M6", 44.888, 82.977],
  ["M6", 44.888, 88.377], ["M6", 44.888, 93.777], ["M6", 44.888, 99.177], ["M6", 44.888, 104.577],
  ["M6", 44.888, 109.977], ["M6", 44.888, 115.377], ["M6", 44.888, 120.777], ["M6", 44.888, 126.177],
  ["M6", 44.888, 131.577], ["M6", 44.888, 136.977], ["M6", 55.448, 1.977], ["M6", 55.448, 7.377],
  ["M6", 55.448, 12.777], ["M6", 55.448, 18.177], ["M6", 55.448, 23.577], ["M6", 55.448, 28.977],
  ["M6", 55.448, 34.377], ["M6", 55.448, 39.777], ["M6", 55.448, 45.177], ["M6", 55.448, 50.577],
  ["M6", 55.448, 55.977], ["M6", 55.448, 61.377], ["M6", 55.448, 66.777], ["M6", 55.448, 72.177],
  ["M6", 55.448, 77.577], ["M6", 55.448, 82.977], ["M6", 55.448, 88.377], ["M6", 55.448, 93.777],
  ["M6", 55.448, 99.177], ["M6", 55.448, 104.577], ["M6", 55.448, 109.977], ["M6", 55.448, 115.377],
  ["M6", 55.448, 120.777], ["M6", 55.448, 126.177], ["M6", 55.448, 131.577], ["M6", 55.448, 136.977],
  ["M6", 66.008, 1.977], ["M6", 66.008, 7.377], ["M6", 66.008, 12.777], ["M6", 66.008, 18.177],
  ["M6", 66.008, 23.577], ["M6", 66.008, 28.977], ["M6", 66.008, 34.377], ["M6", 66.008, 39.777],
  ["M6", 66.008, 45.177], ["M6", 66.008, 50.577], ["M6", 66.008, 55.977], ["M6", 66.008, 61.377],
  ["M6", 66.008, 66.777], ["M6", 66.008, 72.177], ["M6", 66.008, 77.577], ["M6", 66.008, 82.977],
  ["M6", 66.008, 88.377], ["M6", 66.008, 93.777], ["M6", 66.008, 99.177], ["M6", 66.008, 104.577],
  ["M6", 66.008, 109.977], ["M6", 66.008, 115.377], ["M6", 66.008, 120.777], ["M6", 66.008, 126.177],
  ["M6", 66.008, 131.577], ["M6", 66.008, 136.977], ["M6", 76.568, 1.977], ["M6", 76.568, 7.377],
  ["M6", 76.568, 12.777], ["M6", 76.568, 18.177], ["M6", 76.568, 23.577], ["M6", 76.568, 28.977],
  ["M6", 76.568, 34.377], ["M6", 76.568, 39.777], ["M6", 76.568, 45.177], ["M6", 76.568, 50.577],
  ["M6", 76.568, 55.977], ["M6", 76.568, 61.377], ["M6", 76.568, 66.777], ["M6", 76.568, 72.177],
  ["M6", 76.568, 77.577], ["M6", 76.568, 82.977], ["M6", 76.568, 88.377], ["M6", 76.568, 93.777],
  ["M6", 76.568, 99.177], ["M6", 76.568, 104.577], ["M6", 76.568, 109.977], ["M6", 76.568, 115.377],
  ["M6", 76.568, 120.777], ["M6", 76.568, 126.177], ["M6", 76.568, 131.577], ["M6", 76.568, 136.977],
  ["M6", 87.128, 1.977], ["M6", 87.128, 7.377], ["M6", 87.128, 12.777], ["M6", 87.128, 18.177],
  ["M6", 87.128, 23.577], ["M6", 87.128, 28.977], ["M6", 87.128, 34.377], ["M6", 87.128, 39.777],
  ["M6", 87.128, 45.177], ["M6", 87.128, 50.577], ["M6", 87.128, 55.977], ["M6", 87.128, 61.377],
  ["M6", 87.128, 66.777], ["M6", 87.128, 72.177], ["M6", 87.128, 77.577], ["M6", 87.128, 82.977],
  ["M6", 87.128, 88.377], ["M6", 87.128, 93.777], ["M6", 87.128, 99.177], ["M6", 87.128, 104.577],
  ["M6", 87.128, 109.977], ["M6", 87.128, 115.377], ["M6", 87.128, 120.777], ["M6", 87.128, 126.177],
  ["M6", 87.128, 131.577], ["M6", 87.128, 136.977]
]
sources.VSS = [
  ["M6", 1.976, 1.593], ["M6", 1.976, 6.993], ["M6", 1.976, 12.393], ["M6", 1.976, 17.793],
  ["M6", 1.976, 23.193], ["M6", 1.976, 28.593], ["M6", 1.976, 33.993], ["M6", 1.976, 39.393],
  ["M6", 1.976, 44.793], ["M6", 1.976, 50.193], ["M6", 1.976, 55.593], ["M6", 1.976, 60.993],
  ["M6", 1.976, 66.393], ["M6", 1.976, 71.793], ["M6", 1.976, 77.193], ["M6", 1.976, 82.593],
  ["M6", 1.976, 87.993], ["M6", 1.976, 93.393], ["M6", 1.976, 98.793], ["M6", 1.976, 104.193],
  ["M6", 1.976, 109.593], ["M6", 1.976, 114.993], ["M6", 1.976, 120.393], ["M6", 1.976, 125.793],
  ["M6", 1.976, 131.193], ["M6", 1.976, 136.593], ["M6", 12.536, 1.593], ["M6", 12.536, 6.993],
  ["M6", 12.536, 12.393], ["M6", 12.536, 17.793], ["M6", 12.536, 23.193], ["M6", 12.536, 28.593],
  ["M6", 12.536, 33.993], ["M6", 12.536, 39.393], ["M6", 12.536, 44.793], ["M6", 12.536, 50.193],
  ["M6", 12.536, 55.593], ["M6", 12.536, 60.993], ["M6", 12.536, 66.393], ["M6", 12.536, 71.793],
  ["M6", 12.536, 77.193], ["M6", 12.536, 82.593], ["M6", 12.536, 87.993], ["M6", 12.536, 93.393],
  ["M6", 12.536, 98.793], ["M6", 12.536, 104.193], ["M6", 12.536, 109.593], ["M6", 12.536, 114.993],
  ["M6", 12.536, 120.393], ["M6", 12.536, 125.793], ["M6", 12.536, 131.193], ["M6", 12.536, 136.593],
  ["M6", 23.096, 1.593], ["M6", 23.096, 6.993], ["M6", 23.096, 12.393], ["M6", 23.096, 17.793],
  ["M6", 23.096, 23.193], ["M6", 23.096, 28.593], ["M6", 23.096, 33.993], ["M6", 23.096, 39.393],
  ["M6", 23.096, 44.793], ["M6", 23.096, 50.193], ["M6", 23.096, 55.593], ["M6", 23.096, 60.993],
  ["M6", 23.096, 66.393], ["M6", 23.096, 71.793], ["M6", 23.096, 77.193], ["M6", 23.096, 82.593],
  ["M6", 23.096, 87.993], ["M6", 23.096, 93.393], ["M6", 23.096, 98.793], ["M6", 23.096, 104.193],
  ["M6", 23.096, 109.593], ["M6", 23.096, 114.993], ["M6", 23.096, 120.393], ["M6", 23.096, 125.793],
  ["M6", 23.096, 131.193], ["M6", 23.096, 136.593], ["M6", 33.656, 1.593], ["M6", 33.656, 6.993],
  ["M6", 33.656, 12.393], ["M6", 33.656, 17.793], ["M6", 33.656, 23.193], ["M6", 33.656, 28.593],
  ["M6", 33.656, 33.993], ["M6", 33.656, 39.393], ["M6", 33.656, 44.793], ["M6", 33.656, 50.193],
  ["M6", 33.656, 55.593], ["M6", 33.656, 60.993], ["M6", 33.656, 66.393], ["M6", 33.656, 71.793],
  ["M6", 33.656, 77.193], ["M6", 33.656, 82.593], ["M6", 33.656, 87.993], ["M6", 33.656, 93.393],
  ["M6", 33.656, 98.793], ["M6", 33.656, 104.193], ["M6", 33.656, 109.593], ["M6", 33.656, 114.993],
  ["M6", 33.656, 120.393], ["M6", 33.656, 125.793], ["M6", 33.656, 131.193], ["M6", 33.656, 136.593],
  ["M6", 44.216, 1.593], ["M6", 44.216, 6.993], ["M6", 44.216, 12.393], ["M6", 44.216, 17.793],
  ["M6", 44.216, 23.193], ["M6", 44.216, 28.593], ["M6", 44.216, 33.993], ["M6", 44.216, 39.393],
  ["M6", 44.216, 44.793], ["M6", 44.216, 50.193], ["M6", 44.216, 55.593], ["M6", 44.216, 60.993],
  ["M6", 44.216, 66.393], ["M6", 44.216, 71.793], ["M6", 44.216, 77.193], ["M6", 44.216, 82.593],
  ["M6", 44.216, 87.993], ["M6", 44.216, 93.393], ["M6", 44.216, 98.793], ["M6", 44.216, 104.193],
  ["M6", 44.216, 109.593], ["M6", 44.216, 114.993], ["M6", 44.216, 120.393], ["M6", 44.216, 125.793],
  ["M6", 44.216, 131.193], ["M6", 44.216, 136.593], ["M6", 54.776, 1.593], ["M6", 54.776, 6.993],
  ["M6", 54.776, 12.393], ["M6", 54.776, 17.793], ["M6", 54.776, 23.193], ["M6", 54.776, 28.593],
  ["M6", 54.776, 33.993], ["M6", 54.776, 39.393], ["M6", 54.776, 44.793], ["M6", 54.776, 50.193],
  ["M6", 54.776, 55.593], ["M6", 54.776, 60.993], ["M6", 54.776, 66.393], ["M6", 54.776, 71.793],
  ["M6", 54.776, 77.193], ["M6", 54.776, 82.593], ["M6", 54.776, 87.993], ["M6", 54.776, 93.393],
  ["M6", 54.776, 98.793], ["M6", 54.776, 104.193], ["M6", 54.776, 109.593], ["M6", 54.776, 114.993],
  ["M6", 54.776, 120.393], ["M6", 54.776, 125.793], ["M6", 54.776, 131.193], ["M6", 54.776, 136.593],
  ["M6", 65.336, 1.593], ["M6", 65.336, 6.993], ["M6", 65.336, 12.393], ["M6", 65.336, 17.793],
  ["M6", 65.336, 23.193], ["M6", 65.336, 28.593], ["M6", 65.336, 33.993], ["M6", 65.336, 39.393],
  ["M6", 65.336, 44.793], ["M6", 65.336, 50.193], ["M6", 65.336, 55.593], ["M6", 65.336, 60.993],
  ["M6", 65.336, 66.393], ["M6", 65.336, 71.793], ["M6", 65.336, 77.193], ["M6", 65.336, 82.593],
  ["M6", 65.336, 87.993], ["M6", 65.336, 93.393], ["M6", 65.336, 98.793], ["M6", 65.336, 104.193],
  ["M6", 65.336, 109.593], ["M6", 65.336, 114.993], ["M6", 65.336, 120.393], ["M6", 65.336, 125.793],
  ["M6", 65.336, 131.193], ["M6", 65.336, 136.593], ["M6", 75.896, 1.593], ["M6", 75.896, 6.993],
  ["M6", 75.896, 12.393], ["M6", 75.896, 17.793], ["M6", 75.896, 23.193], ["M6", 75.896, 28.593],
  ["M6", 75.896, 33.993], ["M6", 75.896, 39.393], ["M6", 75.896, 44.793], ["M6", 75.896, 50.193],
  ["M6", 75.896, 55.593], ["M6", 75.896, 60.993], ["M6", 75.896, 66.393], ["M6", 75.896, 71.793],
  ["M6", 75.896, 77.193], ["M6", 75.896, 82.593], ["M6", 75.896, 87.993], ["M6", 75.896, 93.393],
  ["M6", 75.896, 98.793], ["M6", 75.896, 104.193], ["M6", 75.896, 109.593], ["M6", 75.896, 114.993],
  ["M6", 75.896, 120.393], ["M6", 75.896, 125.793], ["M6", 75.896, 131.193], ["M6", 75.896, 136.593],
  ["M6", 86.456, 1.593], ["M6", 86.456, 6.993], ["M6", 86.456, 12.393], ["M6", 86.456, 17.793],
  ["M6", 86.456, 23.193], ["M6", 86.456, 28.593], ["M6", 86.456, 33.993], ["M6", 86.456, 39.393],
  ["M6", 86.456, 44.793], ["M6", 86.456, 50.193], ["M6", 86.456, 55.593], ["M6", 86.456, 60.993],
  ["M6", 86.456, 66.393], ["M6", 86.456, 71.793], ["M6", 86.456, 77.193], ["M6", 86.456, 82.593],
  ["M6", 86.456, 87.993], ["M6", 86.456, 93.393], ["M6", 86.456, 98.793], ["M6", 86.456, 104.193],
  ["M6", 86.456, 109.593], ["M6", 86.456, 114.993], ["M6", 86.456, 120.393], ["M6", 86.456, 125.793],
  ["M6", 86.456, 131.193], ["M6", 86.456, 136.593]
]
