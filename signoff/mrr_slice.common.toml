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
# The M7 pitch (10.304 um) divides the slice pitch in the row (92.736 um), so
# the same points, in slice coordinates, hold for every copy, and the drop
# along M6 between them is counted here. The lists below are written by
# flow/lib/feeds.tcl from the top's floorplan, into the top's reports.
[power]
sources.VDD = [
  ["M6", 11.223, 1.977],
  ["M6", 11.223, 7.377],
  ["M6", 11.223, 12.777],
  ["M6", 11.223, 18.177],
  ["M6", 11.223, 23.577],
  ["M6", 11.223, 28.977],
  ["M6", 11.223, 34.377],
  ["M6", 11.223, 39.777],
  ["M6", 11.223, 45.177],
  ["M6", 11.223, 50.577],
  ["M6", 11.223, 55.977],
  ["M6", 11.223, 61.377],
  ["M6", 11.223, 66.777],
  ["M6", 11.223, 72.177],
  ["M6", 11.223, 77.577],
  ["M6", 11.223, 82.977],
  ["M6", 11.223, 88.377],
  ["M6", 11.223, 93.777],
  ["M6", 11.223, 99.177],
  ["M6", 11.223, 104.577],
  ["M6", 11.223, 109.977],
  ["M6", 11.223, 115.377],
  ["M6", 11.223, 120.777],
  ["M6", 11.223, 126.177],
  ["M6", 11.223, 131.577],
  ["M6", 11.223, 136.977],
  ["M6", 21.527, 1.977],
  ["M6", 21.527, 7.377],
  ["M6", 21.527, 12.777],
  ["M6", 21.527, 18.177],
  ["M6", 21.527, 23.577],
  ["M6", 21.527, 28.977],
  ["M6", 21.527, 34.377],
  ["M6", 21.527, 39.777],
  ["M6", 21.527, 45.177],
  ["M6", 21.527, 50.577],
  ["M6", 21.527, 55.977],
  ["M6", 21.527, 61.377],
  ["M6", 21.527, 66.777],
  ["M6", 21.527, 72.177],
  ["M6", 21.527, 77.577],
  ["M6", 21.527, 82.977],
  ["M6", 21.527, 88.377],
  ["M6", 21.527, 93.777],
  ["M6", 21.527, 99.177],
  ["M6", 21.527, 104.577],
  ["M6", 21.527, 109.977],
  ["M6", 21.527, 115.377],
  ["M6", 21.527, 120.777],
  ["M6", 21.527, 126.177],
  ["M6", 21.527, 131.577],
  ["M6", 21.527, 136.977],
  ["M6", 31.831, 1.977],
  ["M6", 31.831, 7.377],
  ["M6", 31.831, 12.777],
  ["M6", 31.831, 18.177],
  ["M6", 31.831, 23.577],
  ["M6", 31.831, 28.977],
  ["M6", 31.831, 34.377],
  ["M6", 31.831, 39.777],
  ["M6", 31.831, 45.177],
  ["M6", 31.831, 50.577],
  ["M6", 31.831, 55.977],
  ["M6", 31.831, 61.377],
  ["M6", 31.831, 66.777],
  ["M6", 31.831, 72.177],
  ["M6", 31.831, 77.577],
  ["M6", 31.831, 82.977],
  ["M6", 31.831, 88.377],
  ["M6", 31.831, 93.777],
  ["M6", 31.831, 99.177],
  ["M6", 31.831, 104.577],
  ["M6", 31.831, 109.977],
  ["M6", 31.831, 115.377],
  ["M6", 31.831, 120.777],
  ["M6", 31.831, 126.177],
  ["M6", 31.831, 131.577],
  ["M6", 31.831, 136.977],
  ["M6", 42.135, 1.977],
  ["M6", 42.135, 7.377],
  ["M6", 42.135, 12.777],
  ["M6", 42.135, 18.177],
  ["M6", 42.135, 23.577],
  ["M6", 42.135, 28.977],
  ["M6", 42.135, 34.377],
  ["M6", 42.135, 39.777],
  ["M6", 42.135, 45.177],
  ["M6", 42.135, 50.577],
  ["M6", 42.135, 55.977],
  ["M6", 42.135, 61.377],
  ["M6", 42.135, 66.777],
  ["M6", 42.135, 72.177],
  ["M6", 42.135, 77.577],
  ["M6", 42.135, 82.977],
  ["M6", 42.135, 88.377],
  ["M6", 42.135, 93.777],
  ["M6", 42.135, 99.177],
  ["M6", 42.135, 104.577],
  ["M6", 42.135, 109.977],
  ["M6", 42.135, 115.377],
  ["M6", 42.135, 120.777],
  ["M6", 42.135, 126.177],
  ["M6", 42.135, 131.577],
  ["M6", 42.135, 136.977],
  ["M6", 52.439, 1.977],
  ["M6", 52.439, 7.377],
  ["M6", 52.439, 12.777],
  ["M6", 52.439, 18.177],
  ["M6", 52.439, 23.577],
  ["M6", 52.439, 28.977],
  ["M6", 52.439, 34.377],
  ["M6", 52.439, 39.777],
  ["M6", 52.439, 45.177],
  ["M6", 52.439, 50.577],
  ["M6", 52.439, 55.977],
  ["M6", 52.439, 61.377],
  ["M6", 52.439, 66.777],
  ["M6", 52.439, 72.177],
  ["M6", 52.439, 77.577],
  ["M6", 52.439, 82.977],
  ["M6", 52.439, 88.377],
  ["M6", 52.439, 93.777],
  ["M6", 52.439, 99.177],
  ["M6", 52.439, 104.577],
  ["M6", 52.439, 109.977],
  ["M6", 52.439, 115.377],
  ["M6", 52.439, 120.777],
  ["M6", 52.439, 126.177],
  ["M6", 52.439, 131.577],
  ["M6", 52.439, 136.977],
  ["M6", 62.743, 1.977],
  ["M6", 62.743, 7.377],
  ["M6", 62.743, 12.777],
  ["M6", 62.743, 18.177],
  ["M6", 62.743, 23.577],
  ["M6", 62.743, 28.977],
  ["M6", 62.743, 34.377],
  ["M6", 62.743, 39.777],
  ["M6", 62.743, 45.177],
  ["M6", 62.743, 50.577],
  ["M6", 62.743, 55.977],
  ["M6", 62.743, 61.377],
  ["M6", 62.743, 66.777],
  ["M6", 62.743, 72.177],
  ["M6", 62.743, 77.577],
  ["M6", 62.743, 82.977],
  ["M6", 62.743, 88.377],
  ["M6", 62.743, 93.777],
  ["M6", 62.743, 99.177],
  ["M6", 62.743, 104.577],
  ["M6", 62.743, 109.977],
  ["M6", 62.743, 115.377],
  ["M6", 62.743, 120.777],
  ["M6", 62.743, 126.177],
  ["M6", 62.743, 131.577],
  ["M6", 62.743, 136.977],
  ["M6", 73.047, 1.977],
  ["M6", 73.047, 7.377],
  ["M6", 73.047, 12.777],
  ["M6", 73.047, 18.177],
  ["M6", 73.047, 23.577],
  ["M6", 73.047, 28.977],
  ["M6", 73.047, 34.377],
  ["M6", 73.047, 39.777],
  ["M6", 73.047, 45.177],
  ["M6", 73.047, 50.577],
  ["M6", 73.047, 55.977],
  ["M6", 73.047, 61.377],
  ["M6", 73.047, 66.777],
  ["M6", 73.047, 72.177],
  ["M6", 73.047, 77.577],
  ["M6", 73.047, 82.977],
  ["M6", 73.047, 88.377],
  ["M6", 73.047, 93.777],
  ["M6", 73.047, 99.177],
  ["M6", 73.047, 104.577],
  ["M6", 73.047, 109.977],
  ["M6", 73.047, 115.377],
  ["M6", 73.047, 120.777],
  ["M6", 73.047, 126.177],
  ["M6", 73.047, 131.577],
  ["M6", 73.047, 136.977]
]
sources.VSS = [
  ["M6", 10.551, 1.593],
  ["M6", 10.551, 6.993],
  ["M6", 10.551, 12.393],
  ["M6", 10.551, 17.793],
  ["M6", 10.551, 23.193],
  ["M6", 10.551, 28.593],
  ["M6", 10.551, 33.993],
  ["M6", 10.551, 39.393],
  ["M6", 10.551, 44.793],
  ["M6", 10.551, 50.193],
  ["M6", 10.551, 55.593],
  ["M6", 10.551, 60.993],
  ["M6", 10.551, 66.393],
  ["M6", 10.551, 71.793],
  ["M6", 10.551, 77.193],
  ["M6", 10.551, 82.593],
  ["M6", 10.551, 87.993],
  ["M6", 10.551, 93.393],
  ["M6", 10.551, 98.793],
  ["M6", 10.551, 104.193],
  ["M6", 10.551, 109.593],
  ["M6", 10.551, 114.993],
  ["M6", 10.551, 120.393],
  ["M6", 10.551, 125.793],
  ["M6", 10.551, 131.193],
  ["M6", 10.551, 136.593],
  ["M6", 20.855, 1.593],
  ["M6", 20.855, 6.993],
  ["M6", 20.855, 12.393],
  ["M6", 20.855, 17.793],
  ["M6", 20.855, 23.193],
  ["M6", 20.855, 28.593],
  ["M6", 20.855, 33.993],
  ["M6", 20.855, 39.393],
  ["M6", 20.855, 44.793],
  ["M6", 20.855, 50.193],
  ["M6", 20.855, 55.593],
  ["M6", 20.855, 60.993],
  ["M6", 20.855, 66.393],
  ["M6", 20.855, 71.793],
  ["M6", 20.855, 77.193],
  ["M6", 20.855, 82.593],
  ["M6", 20.855, 87.993],
  ["M6", 20.855, 93.393],
  ["M6", 20.855, 98.793],
  ["M6", 20.855, 104.193],
  ["M6", 20.855, 109.593],
  ["M6", 20.855, 114.993],
  ["M6", 20.855, 120.393],
  ["M6", 20.855, 125.793],
  ["M6", 20.855, 131.193],
  ["M6", 20.855, 136.593],
  ["M6", 31.159, 1.593],
  ["M6", 31.159, 6.993],
  ["M6", 31.159, 12.393],
  ["M6", 31.159, 17.793],
  ["M6", 31.159, 23.193],
  ["M6", 31.159, 28.593],
  ["M6", 31.159, 33.993],
  ["M6", 31.159, 39.393],
  ["M6", 31.159, 44.793],
  ["M6", 31.159, 50.193],
  ["M6", 31.159, 55.593],
  ["M6", 31.159, 60.993],
  ["M6", 31.159, 66.393],
  ["M6", 31.159, 71.793],
  ["M6", 31.159, 77.193],
  ["M6", 31.159, 82.593],
  ["M6", 31.159, 87.993],
  ["M6", 31.159, 93.393],
  ["M6", 31.159, 98.793],
  ["M6", 31.159, 104.193],
  ["M6", 31.159, 109.593],
  ["M6", 31.159, 114.993],
  ["M6", 31.159, 120.393],
  ["M6", 31.159, 125.793],
  ["M6", 31.159, 131.193],
  ["M6", 31.159, 136.593],
  ["M6", 41.463, 1.593],
  ["M6", 41.463, 6.993],
  ["M6", 41.463, 12.393],
  ["M6", 41.463, 17.793],
  ["M6", 41.463, 23.193],
  ["M6", 41.463, 28.593],
  ["M6", 41.463, 33.993],
  ["M6", 41.463, 39.393],
  ["M6", 41.463, 44.793],
  ["M6", 41.463, 50.193],
  ["M6", 41.463, 55.593],
  ["M6", 41.463, 60.993],
  ["M6", 41.463, 66.393],
  ["M6", 41.463, 71.793],
  ["M6", 41.463, 77.193],
  ["M6", 41.463, 82.593],
  ["M6", 41.463, 87.993],
  ["M6", 41.463, 93.393],
  ["M6", 41.463, 98.793],
  ["M6", 41.463, 104.193],
  ["M6", 41.463, 109.593],
  ["M6", 41.463, 114.993],
  ["M6", 41.463, 120.393],
  ["M6", 41.463, 125.793],
  ["M6", 41.463, 131.193],
  ["M6", 41.463, 136.593],
  ["M6", 51.767, 1.593],
  ["M6", 51.767, 6.993],
  ["M6", 51.767, 12.393],
  ["M6", 51.767, 17.793],
  ["M6", 51.767, 23.193],
  ["M6", 51.767, 28.593],
  ["M6", 51.767, 33.993],
  ["M6", 51.767, 39.393],
  ["M6", 51.767, 44.793],
  ["M6", 51.767, 50.193],
  ["M6", 51.767, 55.593],
  ["M6", 51.767, 60.993],
  ["M6", 51.767, 66.393],
  ["M6", 51.767, 71.793],
  ["M6", 51.767, 77.193],
  ["M6", 51.767, 82.593],
  ["M6", 51.767, 87.993],
  ["M6", 51.767, 93.393],
  ["M6", 51.767, 98.793],
  ["M6", 51.767, 104.193],
  ["M6", 51.767, 109.593],
  ["M6", 51.767, 114.993],
  ["M6", 51.767, 120.393],
  ["M6", 51.767, 125.793],
  ["M6", 51.767, 131.193],
  ["M6", 51.767, 136.593],
  ["M6", 62.071, 1.593],
  ["M6", 62.071, 6.993],
  ["M6", 62.071, 12.393],
  ["M6", 62.071, 17.793],
  ["M6", 62.071, 23.193],
  ["M6", 62.071, 28.593],
  ["M6", 62.071, 33.993],
  ["M6", 62.071, 39.393],
  ["M6", 62.071, 44.793],
  ["M6", 62.071, 50.193],
  ["M6", 62.071, 55.593],
  ["M6", 62.071, 60.993],
  ["M6", 62.071, 66.393],
  ["M6", 62.071, 71.793],
  ["M6", 62.071, 77.193],
  ["M6", 62.071, 82.593],
  ["M6", 62.071, 87.993],
  ["M6", 62.071, 93.393],
  ["M6", 62.071, 98.793],
  ["M6", 62.071, 104.193],
  ["M6", 62.071, 109.593],
  ["M6", 62.071, 114.993],
  ["M6", 62.071, 120.393],
  ["M6", 62.071, 125.793],
  ["M6", 62.071, 131.193],
  ["M6", 62.071, 136.593],
  ["M6", 72.375, 1.593],
  ["M6", 72.375, 6.993],
  ["M6", 72.375, 12.393],
  ["M6", 72.375, 17.793],
  ["M6", 72.375, 23.193],
  ["M6", 72.375, 28.593],
  ["M6", 72.375, 33.993],
  ["M6", 72.375, 39.393],
  ["M6", 72.375, 44.793],
  ["M6", 72.375, 50.193],
  ["M6", 72.375, 55.593],
  ["M6", 72.375, 60.993],
  ["M6", 72.375, 66.393],
  ["M6", 72.375, 71.793],
  ["M6", 72.375, 77.193],
  ["M6", 72.375, 82.593],
  ["M6", 72.375, 87.993],
  ["M6", 72.375, 93.393],
  ["M6", 72.375, 98.793],
  ["M6", 72.375, 104.193],
  ["M6", 72.375, 109.593],
  ["M6", 72.375, 114.993],
  ["M6", 72.375, 120.393],
  ["M6", 72.375, 125.793],
  ["M6", 72.375, 131.193],
  ["M6", 72.375, 136.593]
]
