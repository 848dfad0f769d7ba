# ============================================================================
# mrr_slice.common.toml
# The lookup slice's sign-off settings shared by both grades and revisions
# ============================================================================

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
# Supply feeds
# ----------------------------------------------------------------------------

# The slice is fed only where the top's M7 straps cross its M6 supply pins.
# The M7 pitch (10.368 um) divides the slice pitch in the row (93.312 um), so
# the same points, in slice coordinates, hold for every copy, and the drop
# along M6 between them is counted here. The lists below are written by
# flow/lib/feeds.tcl from the top's floorplan, into the top's reports.
[power]
sources.VDD = [
  ["M6", 11.274, 1.977],
  ["M6", 11.274, 7.377],
  ["M6", 11.274, 12.777],
  ["M6", 11.274, 18.177],
  ["M6", 11.274, 23.577],
  ["M6", 11.274, 28.977],
  ["M6", 11.274, 34.377],
  ["M6", 11.274, 39.777],
  ["M6", 11.274, 45.177],
  ["M6", 11.274, 50.577],
  ["M6", 11.274, 55.977],
  ["M6", 11.274, 61.377],
  ["M6", 11.274, 66.777],
  ["M6", 11.274, 72.177],
  ["M6", 11.274, 77.577],
  ["M6", 11.274, 82.977],
  ["M6", 11.274, 88.377],
  ["M6", 11.274, 93.777],
  ["M6", 11.274, 99.177],
  ["M6", 11.274, 104.577],
  ["M6", 11.274, 109.977],
  ["M6", 11.274, 115.377],
  ["M6", 11.274, 120.777],
  ["M6", 11.274, 126.177],
  ["M6", 11.274, 131.577],
  ["M6", 11.274, 136.977],
  ["M6", 21.642, 1.977],
  ["M6", 21.642, 7.377],
  ["M6", 21.642, 12.777],
  ["M6", 21.642, 18.177],
  ["M6", 21.642, 23.577],
  ["M6", 21.642, 28.977],
  ["M6", 21.642, 34.377],
  ["M6", 21.642, 39.777],
  ["M6", 21.642, 45.177],
  ["M6", 21.642, 50.577],
  ["M6", 21.642, 55.977],
  ["M6", 21.642, 61.377],
  ["M6", 21.642, 66.777],
  ["M6", 21.642, 72.177],
  ["M6", 21.642, 77.577],
  ["M6", 21.642, 82.977],
  ["M6", 21.642, 88.377],
  ["M6", 21.642, 93.777],
  ["M6", 21.642, 99.177],
  ["M6", 21.642, 104.577],
  ["M6", 21.642, 109.977],
  ["M6", 21.642, 115.377],
  ["M6", 21.642, 120.777],
  ["M6", 21.642, 126.177],
  ["M6", 21.642, 131.577],
  ["M6", 21.642, 136.977],
  ["M6", 32.010, 1.977],
  ["M6", 32.010, 7.377],
  ["M6", 32.010, 12.777],
  ["M6", 32.010, 18.177],
  ["M6", 32.010, 23.577],
  ["M6", 32.010, 28.977],
  ["M6", 32.010, 34.377],
  ["M6", 32.010, 39.777],
  ["M6", 32.010, 45.177],
  ["M6", 32.010, 50.577],
  ["M6", 32.010, 55.977],
  ["M6", 32.010, 61.377],
  ["M6", 32.010, 66.777],
  ["M6", 32.010, 72.177],
  ["M6", 32.010, 77.577],
  ["M6", 32.010, 82.977],
  ["M6", 32.010, 88.377],
  ["M6", 32.010, 93.777],
  ["M6", 32.010, 99.177],
  ["M6", 32.010, 104.577],
  ["M6", 32.010, 109.977],
  ["M6", 32.010, 115.377],
  ["M6", 32.010, 120.777],
  ["M6", 32.010, 126.177],
  ["M6", 32.010, 131.577],
  ["M6", 32.010, 136.977],
  ["M6", 42.378, 1.977],
  ["M6", 42.378, 7.377],
  ["M6", 42.378, 12.777],
  ["M6", 42.378, 18.177],
  ["M6", 42.378, 23.577],
  ["M6", 42.378, 28.977],
  ["M6", 42.378, 34.377],
  ["M6", 42.378, 39.777],
  ["M6", 42.378, 45.177],
  ["M6", 42.378, 50.577],
  ["M6", 42.378, 55.977],
  ["M6", 42.378, 61.377],
  ["M6", 42.378, 66.777],
  ["M6", 42.378, 72.177],
  ["M6", 42.378, 77.577],
  ["M6", 42.378, 82.977],
  ["M6", 42.378, 88.377],
  ["M6", 42.378, 93.777],
  ["M6", 42.378, 99.177],
  ["M6", 42.378, 104.577],
  ["M6", 42.378, 109.977],
  ["M6", 42.378, 115.377],
  ["M6", 42.378, 120.777],
  ["M6", 42.378, 126.177],
  ["M6", 42.378, 131.577],
  ["M6", 42.378, 136.977],
  ["M6", 52.746, 1.977],
  ["M6", 52.746, 7.377],
  ["M6", 52.746, 12.777],
  ["M6", 52.746, 18.177],
  ["M6", 52.746, 23.577],
  ["M6", 52.746, 28.977],
  ["M6", 52.746, 34.377],
  ["M6", 52.746, 39.777],
  ["M6", 52.746, 45.177],
  ["M6", 52.746, 50.577],
  ["M6", 52.746, 55.977],
  ["M6", 52.746, 61.377],
  ["M6", 52.746, 66.777],
  ["M6", 52.746, 72.177],
  ["M6", 52.746, 77.577],
  ["M6", 52.746, 82.977],
  ["M6", 52.746, 88.377],
  ["M6", 52.746, 93.777],
  ["M6", 52.746, 99.177],
  ["M6", 52.746, 104.577],
  ["M6", 52.746, 109.977],
  ["M6", 52.746, 115.377],
  ["M6", 52.746, 120.777],
  ["M6", 52.746, 126.177],
  ["M6", 52.746, 131.577],
  ["M6", 52.746, 136.977],
  ["M6", 63.114, 1.977],
  ["M6", 63.114, 7.377],
  ["M6", 63.114, 12.777],
  ["M6", 63.114, 18.177],
  ["M6", 63.114, 23.577],
  ["M6", 63.114, 28.977],
  ["M6", 63.114, 34.377],
  ["M6", 63.114, 39.777],
  ["M6", 63.114, 45.177],
  ["M6", 63.114, 50.577],
  ["M6", 63.114, 55.977],
  ["M6", 63.114, 61.377],
  ["M6", 63.114, 66.777],
  ["M6", 63.114, 72.177],
  ["M6", 63.114, 77.577],
  ["M6", 63.114, 82.977],
  ["M6", 63.114, 88.377],
  ["M6", 63.114, 93.777],
  ["M6", 63.114, 99.177],
  ["M6", 63.114, 104.577],
  ["M6", 63.114, 109.977],
  ["M6", 63.114, 115.377],
  ["M6", 63.114, 120.777],
  ["M6", 63.114, 126.177],
  ["M6", 63.114, 131.577],
  ["M6", 63.114, 136.977],
  ["M6", 73.482, 1.977],
  ["M6", 73.482, 7.377],
  ["M6", 73.482, 12.777],
  ["M6", 73.482, 18.177],
  ["M6", 73.482, 23.577],
  ["M6", 73.482, 28.977],
  ["M6", 73.482, 34.377],
  ["M6", 73.482, 39.777],
  ["M6", 73.482, 45.177],
  ["M6", 73.482, 50.577],
  ["M6", 73.482, 55.977],
  ["M6", 73.482, 61.377],
  ["M6", 73.482, 66.777],
  ["M6", 73.482, 72.177],
  ["M6", 73.482, 77.577],
  ["M6", 73.482, 82.977],
  ["M6", 73.482, 88.377],
  ["M6", 73.482, 93.777],
  ["M6", 73.482, 99.177],
  ["M6", 73.482, 104.577],
  ["M6", 73.482, 109.977],
  ["M6", 73.482, 115.377],
  ["M6", 73.482, 120.777],
  ["M6", 73.482, 126.177],
  ["M6", 73.482, 131.577],
  ["M6", 73.482, 136.977]
]
sources.VSS = [
  ["M6", 10.602, 1.593],
  ["M6", 10.602, 6.993],
  ["M6", 10.602, 12.393],
  ["M6", 10.602, 17.793],
  ["M6", 10.602, 23.193],
  ["M6", 10.602, 28.593],
  ["M6", 10.602, 33.993],
  ["M6", 10.602, 39.393],
  ["M6", 10.602, 44.793],
  ["M6", 10.602, 50.193],
  ["M6", 10.602, 55.593],
  ["M6", 10.602, 60.993],
  ["M6", 10.602, 66.393],
  ["M6", 10.602, 71.793],
  ["M6", 10.602, 77.193],
  ["M6", 10.602, 82.593],
  ["M6", 10.602, 87.993],
  ["M6", 10.602, 93.393],
  ["M6", 10.602, 98.793],
  ["M6", 10.602, 104.193],
  ["M6", 10.602, 109.593],
  ["M6", 10.602, 114.993],
  ["M6", 10.602, 120.393],
  ["M6", 10.602, 125.793],
  ["M6", 10.602, 131.193],
  ["M6", 10.602, 136.593],
  ["M6", 20.970, 1.593],
  ["M6", 20.970, 6.993],
  ["M6", 20.970, 12.393],
  ["M6", 20.970, 17.793],
  ["M6", 20.970, 23.193],
  ["M6", 20.970, 28.593],
  ["M6", 20.970, 33.993],
  ["M6", 20.970, 39.393],
  ["M6", 20.970, 44.793],
  ["M6", 20.970, 50.193],
  ["M6", 20.970, 55.593],
  ["M6", 20.970, 60.993],
  ["M6", 20.970, 66.393],
  ["M6", 20.970, 71.793],
  ["M6", 20.970, 77.193],
  ["M6", 20.970, 82.593],
  ["M6", 20.970, 87.993],
  ["M6", 20.970, 93.393],
  ["M6", 20.970, 98.793],
  ["M6", 20.970, 104.193],
  ["M6", 20.970, 109.593],
  ["M6", 20.970, 114.993],
  ["M6", 20.970, 120.393],
  ["M6", 20.970, 125.793],
  ["M6", 20.970, 131.193],
  ["M6", 20.970, 136.593],
  ["M6", 31.338, 1.593],
  ["M6", 31.338, 6.993],
  ["M6", 31.338, 12.393],
  ["M6", 31.338, 17.793],
  ["M6", 31.338, 23.193],
  ["M6", 31.338, 28.593],
  ["M6", 31.338, 33.993],
  ["M6", 31.338, 39.393],
  ["M6", 31.338, 44.793],
  ["M6", 31.338, 50.193],
  ["M6", 31.338, 55.593],
  ["M6", 31.338, 60.993],
  ["M6", 31.338, 66.393],
  ["M6", 31.338, 71.793],
  ["M6", 31.338, 77.193],
  ["M6", 31.338, 82.593],
  ["M6", 31.338, 87.993],
  ["M6", 31.338, 93.393],
  ["M6", 31.338, 98.793],
  ["M6", 31.338, 104.193],
  ["M6", 31.338, 109.593],
  ["M6", 31.338, 114.993],
  ["M6", 31.338, 120.393],
  ["M6", 31.338, 125.793],
  ["M6", 31.338, 131.193],
  ["M6", 31.338, 136.593],
  ["M6", 41.706, 1.593],
  ["M6", 41.706, 6.993],
  ["M6", 41.706, 12.393],
  ["M6", 41.706, 17.793],
  ["M6", 41.706, 23.193],
  ["M6", 41.706, 28.593],
  ["M6", 41.706, 33.993],
  ["M6", 41.706, 39.393],
  ["M6", 41.706, 44.793],
  ["M6", 41.706, 50.193],
  ["M6", 41.706, 55.593],
  ["M6", 41.706, 60.993],
  ["M6", 41.706, 66.393],
  ["M6", 41.706, 71.793],
  ["M6", 41.706, 77.193],
  ["M6", 41.706, 82.593],
  ["M6", 41.706, 87.993],
  ["M6", 41.706, 93.393],
  ["M6", 41.706, 98.793],
  ["M6", 41.706, 104.193],
  ["M6", 41.706, 109.593],
  ["M6", 41.706, 114.993],
  ["M6", 41.706, 120.393],
  ["M6", 41.706, 125.793],
  ["M6", 41.706, 131.193],
  ["M6", 41.706, 136.593],
  ["M6", 52.074, 1.593],
  ["M6", 52.074, 6.993],
  ["M6", 52.074, 12.393],
  ["M6", 52.074, 17.793],
  ["M6", 52.074, 23.193],
  ["M6", 52.074, 28.593],
  ["M6", 52.074, 33.993],
  ["M6", 52.074, 39.393],
  ["M6", 52.074, 44.793],
  ["M6", 52.074, 50.193],
  ["M6", 52.074, 55.593],
  ["M6", 52.074, 60.993],
  ["M6", 52.074, 66.393],
  ["M6", 52.074, 71.793],
  ["M6", 52.074, 77.193],
  ["M6", 52.074, 82.593],
  ["M6", 52.074, 87.993],
  ["M6", 52.074, 93.393],
  ["M6", 52.074, 98.793],
  ["M6", 52.074, 104.193],
  ["M6", 52.074, 109.593],
  ["M6", 52.074, 114.993],
  ["M6", 52.074, 120.393],
  ["M6", 52.074, 125.793],
  ["M6", 52.074, 131.193],
  ["M6", 52.074, 136.593],
  ["M6", 62.442, 1.593],
  ["M6", 62.442, 6.993],
  ["M6", 62.442, 12.393],
  ["M6", 62.442, 17.793],
  ["M6", 62.442, 23.193],
  ["M6", 62.442, 28.593],
  ["M6", 62.442, 33.993],
  ["M6", 62.442, 39.393],
  ["M6", 62.442, 44.793],
  ["M6", 62.442, 50.193],
  ["M6", 62.442, 55.593],
  ["M6", 62.442, 60.993],
  ["M6", 62.442, 66.393],
  ["M6", 62.442, 71.793],
  ["M6", 62.442, 77.193],
  ["M6", 62.442, 82.593],
  ["M6", 62.442, 87.993],
  ["M6", 62.442, 93.393],
  ["M6", 62.442, 98.793],
  ["M6", 62.442, 104.193],
  ["M6", 62.442, 109.593],
  ["M6", 62.442, 114.993],
  ["M6", 62.442, 120.393],
  ["M6", 62.442, 125.793],
  ["M6", 62.442, 131.193],
  ["M6", 62.442, 136.593],
  ["M6", 72.810, 1.593],
  ["M6", 72.810, 6.993],
  ["M6", 72.810, 12.393],
  ["M6", 72.810, 17.793],
  ["M6", 72.810, 23.193],
  ["M6", 72.810, 28.593],
  ["M6", 72.810, 33.993],
  ["M6", 72.810, 39.393],
  ["M6", 72.810, 44.793],
  ["M6", 72.810, 50.193],
  ["M6", 72.810, 55.593],
  ["M6", 72.810, 60.993],
  ["M6", 72.810, 66.393],
  ["M6", 72.810, 71.793],
  ["M6", 72.810, 77.193],
  ["M6", 72.810, 82.593],
  ["M6", 72.810, 87.993],
  ["M6", 72.810, 93.393],
  ["M6", 72.810, 98.793],
  ["M6", 72.810, 104.193],
  ["M6", 72.810, 109.593],
  ["M6", 72.810, 114.993],
  ["M6", 72.810, 120.393],
  ["M6", 72.810, 125.793],
  ["M6", 72.810, 131.193],
  ["M6", 72.810, 136.593]
]
