# ============================================================================
# mrr_top_eco.toml
# Sign-off configuration of the registry top with atomic quiesce
# ============================================================================

include = "signoff/mrr_top.limits.toml"
design  = "designs/mrr_top_eco.json"

[files]
synth = "build/mrr_top/synth.v"
def   = "build/mrr_top_eco/final.def"
gds   = "build/mrr_top_eco/final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The top's RTL is unchanged, and the patched slice keeps its abstract, so
# the top needed no repair and its DEF is byte for byte the signed-off one.
# The frozen check refuses a start equal to the final layout, so it compares
# the netlist of the signed-off top here. make top-eco-frozen compares the
# two DEFs and stands in for pins, pin order, outline and placement.
[frozen]
start  = "build/mrr_top/final.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]

# Size of the change: at most 50 cells. A netlist start gives no moved
# cells, so every added, removed or resized cell counts.
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_removed + cells_resized"
max    = 50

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

# The patched slice, from its own routed run and sign-off
[[macro]]
name   = "mrr_slice"
lef    = "build/mrr_slice_eco/views/mrr_slice.lef"
gds    = "build/mrr_slice_eco/final.gds"
lib    = { slow = "build/mrr_slice_eco/views/mrr_slice_slow.lib", fast = "build/mrr_slice_eco/views/mrr_slice_fast.lib", typical = "build/mrr_slice_eco/views/mrr_slice_typical.lib" }
report = "build/signoff/mrr_slice_eco/report.json"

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
# Crossings
# ----------------------------------------------------------------------------

# The register port's four-phase handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from   = ["reg_req"]
to     = ["u_reg_port.u_request_sync.meta_q"]
reason = "the request enters the core through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_decode.ack_core"]
reason = "the core acknowledge returns to reg_clk through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["reg_addr", "reg_we", "reg_wdata"]
reason = "held while reg_req is high and sampled only after the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_decode.rdata_core"]
to     = ["u_reg_port.reg_rdata"]
reason = "held while the acknowledge is high and captured on the synchronised acknowledge"

# In func the raw resets are asynchronous; in shift test_mode passes them
# straight to the flops and they are timed as inputs
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.meta_q"]
modes  = ["func"]
reason = "the raw core reset enters the top's two-flop reset synchroniser"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_slice*.rst_n"]
modes  = ["func"]
reason = "each slice takes the raw reset into its own two-flop synchroniser, judged by the slice's sign-off"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_port_reset.meta_q", "u_port_reset_core.meta_q"]
modes  = ["func"]
reason = "the raw register-port reset enters a two-flop reset synchroniser in each domain"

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

# ----------------------------------------------------------------------------
# Supply feeds
# ----------------------------------------------------------------------------

# The chip's M8 straps run east to west at a 40 um pitch for each net, VDD
# at y = 10 + 40k um and VSS at y = 30 + 40k um. The top is fed only where
# they cross its M7 straps.
[power]
sources.VDD = [
  ["M7", 3.752, 10.000], ["M7", 3.752, 50.000], ["M7", 3.752, 90.000], ["M7", 3.752, 130.000],
  ["M7", 3.752, 170.000], ["M7", 14.312, 10.000], ["M7", 14.312, 50.000], ["M7", 14.312, 90.000],
  ["M7", 14.312, 130.000], ["M7", 14.312, 170.000], ["M7", 24.872, 10.000], ["M7", 24.872, 50.000],
  ["M7", 24.872, 90.000], ["M7", 24.872, 130.000], ["M7", 24.872, 170.000], ["M7", 35.432, 10.000],
  ["M7", 35.432, 50.000], ["M7", 35.432, 90.000], ["M7", 35.432, 130.000], ["M7", 35.432, 170.000],
  ["M7", 45.992, 10.000], ["M7", 45.992, 50.000], ["M7", 45.992, 90.000], ["M7", 45.992, 130.000],
  ["M7", 45.992, 170.000], ["M7", 56.552, 10.000], ["M7", 56.552, 50.000], ["M7", 56.552, 90.000],
  ["M7", 56.552, 130.000], ["M7", 56.552, 170.000], ["M7", 67.112, 10.000], ["M7", 67.112, 50.000],
  ["M7", 67.112, 90.000], ["M7", 67.112, 130.000], ["M7", 67.112, 170.000], ["M7", 77.672, 10.000],
  ["M7", 77.672, 50.000], ["M7", 77.672, 90.000], ["M7", 77.672, 130.000], ["M7", 77.672, 170.000],
  ["M7", 88.232, 10.000], ["M7", 88.232, 50.000], ["M7", 88.232, 90.000], ["M7", 88.232, 130.000],
  ["M7", 88.232, 170.000], ["M7", 92.688, 10.000], ["M7", 92.688, 50.000], ["M7", 92.688, 90.000],
  ["M7", 92.688, 130.000], ["M7", 98.792, 10.000], ["M7", 98.792, 50.000], ["M7", 98.792, 90.000],
  ["M7", 98.792, 130.000], ["M7", 98.792, 170.000], ["M7", 109.352, 10.000], ["M7", 109.352, 50.000],
  ["M7", 109.352, 90.000], ["M7", 109.352, 130.000], ["M7", 109.352, 170.000], ["M7", 119.912, 10.000],
  ["M7", 119.912, 50.000], ["M7", 119.912, 90.000], ["M7", 119.912, 130.000], ["M7", 119.912, 170.000],
  ["M7", 130.472, 10.000], ["M7", 130.472, 50.000], ["M7", 130.472, 90.000], ["M7", 130.472, 130.000],
  ["M7", 130.472, 170.000], ["M7", 141.032, 10.000], ["M7", 141.032, 50.000], ["M7", 141.032, 90.000],
  ["M7", 141.032, 130.000], ["M7", 141.032, 170.000], ["M7", 151.592, 10.000], ["M7", 151.592, 50.000],
  ["M7", 151.592, 90.000], ["M7", 151.592, 130.000], ["M7", 151.592, 170.000], ["M7", 162.152, 10.000],
  ["M7", 162.152, 50.000], ["M7", 162.152, 90.000], ["M7", 162.152, 130.000], ["M7", 162.152, 170.000],
  ["M7", 172.712, 10.000], ["M7", 172.712, 50.000], ["M7", 172.712, 90.000], ["M7", 172.712, 130.000],
  ["M7", 172.712, 170.000], ["M7", 183.272, 10.000], ["M7", 183.272, 50.000], ["M7", 183.272, 90.000],
  ["M7", 183.272, 130.000], ["M7", 183.272, 170.000], ["M7", 187.728, 10.000], ["M7", 187.728, 50.000],
  ["M7", 187.728, 90.000], ["M7", 187.728, 130.000], ["M7", 193.832, 10.000], ["M7", 193.832, 50.000],
  ["M7", 193.832, 90.000], ["M7", 193.832, 130.000], ["M7", 193.832, 170.000], ["M7", 204.392, 10.000],
  ["M7", 204.392, 50.000], ["M7", 204.392, 90.000], ["M7", 204.392, 130.000], ["M7", 204.392, 170.000],
  ["M7", 214.952, 10.000], ["M7", 214.952, 50.000], ["M7", 214.952, 90.000], ["M7", 214.952, 130.000],
  ["M7", 214.952, 170.000], ["M7", 225.512, 10.000], ["M7", 225.512, 50.000], ["M7", 225.512, 90.000],
  ["M7", 225.512, 130.000], ["M7", 225.512, 170.000], ["M7", 236.072, 10.000], ["M7", 236.072, 50.000],
  ["M7", 236.072, 90.000], ["M7", 236.072, 130.000], ["M7", 236.072, 170.000], ["M7", 246.632, 10.000],
  ["M7", 246.632, 50.000], ["M7", 246.632, 90.000], ["M7", 246.632, 130.000], ["M7", 246.632, 170.000],
  ["M7", 257.192, 10.000], ["M7", 257.192, 50.000], ["M7", 257.192, 90.000], ["M7", 257.192, 130.000],
  ["M7", 257.192, 170.000], ["M7", 267.752, 10.000], ["M7", 267.752, 50.000], ["M7", 267.752, 90.000],
  ["M7", 267.752, 130.000], ["M7", 267.752, 170.000], ["M7", 278.312, 10.000], ["M7", 278.312, 50.000],
  ["M7", 278.312, 90.000], ["M7", 278.312, 130.000], ["M7", 278.312, 170.000], ["M7", 282.768, 10.000],
  ["M7", 282.768, 50.000], ["M7", 282.768, 90.000], ["M7", 282.768, 130.000], ["M7", 288.872, 10.000],
  ["M7", 288.872, 50.000], ["M7", 288.872, 90.000], ["M7", 288.872, 130.000], ["M7", 288.872, 170.000],
  ["M7", 299.432, 10.000], ["M7", 299.432, 50.000], ["M7", 299.432, 90.000], ["M7", 299.432, 130.000],
  ["M7", 299.432, 170.000], ["M7", 309.992, 10.000], ["M7", 309.992, 50.000], ["M7", 309.992, 90.000],
  ["M7", 309.992, 130.000], ["M7", 309.992, 170.000], ["M7", 320.552, 10.000], ["M7", 320.552, 50.000],
  ["M7", 320.552, 90.000], ["M7", 320.552, 130.000], ["M7", 320.552, 170.000], ["M7", 331.112, 10.000],
  ["M7", 331.112, 50.000], ["M7", 331.112, 90.000], ["M7", 331.112, 130.000], ["M7", 331.112, 170.000],
  ["M7", 341.672, 10.000], ["M7", 341.672, 50.000], ["M7", 341.672, 90.000], ["M7", 341.672, 130.000],
  ["M7", 341.672, 170.000], ["M7", 352.232, 10.000], ["M7", 352.232, 50.000], ["M7", 352.232, 90.000],
  ["M7", 352.232, 130.000], ["M7", 352.232, 170.000], ["M7", 362.792, 10.000], ["M7", 362.792, 50.000],
  ["M7", 362.792, 90.000], ["M7", 362.792, 130.000], ["M7", 362.792, 170.000], ["M7", 373.352, 10.000],
  ["M7", 373.352, 50.000], ["M7", 373.352, 90.000], ["M7", 373.352, 130.000], ["M7", 373.352, 170.000]
]
sources.VSS = [
  ["M7", 3.080, 30.000], ["M7", 3.080, 70.000], ["M7", 3.080, 110.000], ["M7", 3.080, 150.000],
  ["M7", 3.080, 190.000], ["M7", 13.640, 30.000], ["M7", 13.640, 70.000], ["M7", 13.640, 110.000],
  ["M7", 13.640, 150.000], ["M7", 13.640, 190.000], ["M7", 24.200, 30.000], ["M7", 24.200, 70.000],
  ["M7", 24.200, 110.000], ["M7", 24.200, 150.000], ["M7", 24.200, 190.000], ["M7", 34.760, 30.000],
  ["M7", 34.760, 70.000], ["M7", 34.760, 110.000], ["M7", 34.760, 150.000], ["M7", 34.760, 190.000],
  ["M7", 45.320, 30.000], ["M7", 45.320, 70.000], ["M7", 45.320, 110.000], ["M7", 45.320, 150.000],
  ["M7", 45.320, 190.000], ["M7", 55.880, 30.000], ["M7", 55.880, 70.000], ["M7", 55.880, 110.000],
  ["M7", 55.880, 150.000], ["M7", 55.880, 190.000], ["M7", 66.440, 30.000], ["M7", 66.440, 70.000],
  ["M7", 66.440, 110.000], ["M7", 66.440, 150.000], ["M7", 66.440, 190.000], ["M7", 77.000, 30.000],
  ["M7", 77.000, 70.000], ["M7", 77.000, 110.000], ["M7", 77.000, 150.000], ["M7", 77.000, 190.000],
  ["M7", 87.560, 30.000], ["M7", 87.560, 70.000], ["M7", 87.560, 110.000], ["M7", 87.560, 150.000],
  ["M7", 87.560, 190.000], ["M7", 93.392, 30.000], ["M7", 93.392, 70.000], ["M7", 93.392, 110.000],
  ["M7", 93.392, 150.000], ["M7", 98.120, 30.000], ["M7", 98.120, 70.000], ["M7", 98.120, 110.000],
  ["M7", 98.120, 150.000], ["M7", 98.120, 190.000], ["M7", 108.680, 30.000], ["M7", 108.680, 70.000],
  ["M7", 108.680, 110.000], ["M7", 108.680, 150.000], ["M7", 108.680, 190.000], ["M7", 119.240, 30.000],
  ["M7", 119.240, 70.000], ["M7", 119.240, 110.000], ["M7", 119.240, 150.000], ["M7", 119.240, 190.000],
  ["M7", 129.800, 30.000], ["M7", 129.800, 70.000], ["M7", 129.800, 110.000], ["M7", 129.800, 150.000],
  ["M7", 129.800, 190.000], ["M7", 140.360, 30.000], ["M7", 140.360, 70.000], ["M7", 140.360, 110.000],
  ["M7", 140.360, 150.000], ["M7", 140.360, 190.000], ["M7", 150.920, 30.000], ["M7", 150.920, 70.000],
  ["M7", 150.920, 110.000], ["M7", 150.920, 150.000], ["M7", 150.920, 190.000], ["M7", 161.480, 30.000],
  ["M7", 161.480, 70.000], ["M7", 161.480, 110.000], ["M7", 161.480, 150.000], ["M7", 161.480, 190.000],
  ["M7", 172.040, 30.000], ["M7", 172.040, 70.000], ["M7", 172.040, 110.000], ["M7", 172.040, 150.000],
  ["M7", 172.040, 190.000], ["M7", 182.600, 30.000], ["M7", 182.600, 70.000], ["M7", 182.600, 110.000],
  ["M7", 182.600, 150.000], ["M7", 182.600, 190.000], ["M7", 188.432, 30.000], ["M7", 188.432, 70.000],
  ["M7", 188.432, 110.000], ["M7", 188.432, 150.000], ["M7", 193.160, 30.000], ["M7", 193.160, 70.000],
  ["M7", 193.160, 110.000], ["M7", 193.160, 150.000], ["M7", 193.160, 190.000], ["M7", 203.720, 30.000],
  ["M7", 203.720, 70.000], ["M7", 203.720, 110.000], ["M7", 203.720, 150.000], ["M7", 203.720, 190.000],
  ["M7", 214.280, 30.000], ["M7", 214.280, 70.000], ["M7", 214.280, 110.000], ["M7", 214.280, 150.000],
  ["M7", 214.280, 190.000], ["M7", 224.840, 30.000], ["M7", 224.840, 70.000], ["M7", 224.840, 110.000],
  ["M7", 224.840, 150.000], ["M7", 224.840, 190.000], ["M7", 235.400, 30.000], ["M7", 235.400, 70.000],
  ["M7", 235.400, 110.000], ["M7", 235.400, 150.000], ["M7", 235.400, 190.000], ["M7", 245.960, 30.000],
  ["M7", 245.960, 70.000], ["M7", 245.960, 110.000], ["M7", 245.960, 150.000], ["M7", 245.960, 190.000],
  ["M7", 256.520, 30.000], ["M7", 256.520, 70.000], ["M7", 256.520, 110.000], ["M7", 256.520, 150.000],
  ["M7", 256.520, 190.000], ["M7", 267.080, 30.000], ["M7", 267.080, 70.000], ["M7", 267.080, 110.000],
  ["M7", 267.080, 150.000], ["M7", 267.080, 190.000], ["M7", 277.640, 30.000], ["M7", 277.640, 70.000],
  ["M7", 277.640, 110.000], ["M7", 277.640, 150.000], ["M7", 277.640, 190.000], ["M7", 283.472, 30.000],
  ["M7", 283.472, 70.000], ["M7", 283.472, 110.000], ["M7", 283.472, 150.000], ["M7", 288.200, 30.000],
  ["M7", 288.200, 70.000], ["M7", 288.200, 110.000], ["M7", 288.200, 150.000], ["M7", 288.200, 190.000],
  ["M7", 298.760, 30.000], ["M7", 298.760, 70.000], ["M7", 298.760, 110.000], ["M7", 298.760, 150.000],
  ["M7", 298.760, 190.000], ["M7", 309.320, 30.000], ["M7", 309.320, 70.000], ["M7", 309.320, 110.000],
  ["M7", 309.320, 150.000], ["M7", 309.320, 190.000], ["M7", 319.880, 30.000], ["M7", 319.880, 70.000],
  ["M7", 319.880, 110.000], ["M7", 319.880, 150.000], ["M7", 319.880, 190.000], ["M7", 330.440, 30.000],
  ["M7", 330.440, 70.000], ["M7", 330.440, 110.000], ["M7", 330.440, 150.000], ["M7", 330.440, 190.000],
  ["M7", 341.000, 30.000], ["M7", 341.000, 70.000], ["M7", 341.000, 110.000], ["M7", 341.000, 150.000],
  ["M7", 341.000, 190.000], ["M7", 351.560, 30.000], ["M7", 351.560, 70.000], ["M7", 351.560, 110.000],
  ["M7", 351.560, 150.000], ["M7", 351.560, 190.000], ["M7", 362.120, 30.000], ["M7", 362.120, 70.000],
  ["M7", 362.120, 110.000], ["M7", 362.120, 150.000], ["M7", 362.120, 190.000], ["M7", 372.680, 30.000],
  ["M7", 372.680, 70.000], ["M7", 372.680, 110.000], ["M7", 372.680, 150.000], ["M7", 372.680, 190.000]
]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "mrr_update_engine"
text   = ["if (master_read_valid) begin"]
reason = "the master table returns the engine's read two cycles after its grant, which register reads cannot delay"

[[coverage.exclude]]
module = "mrr_update_engine"
text   = ["if (slot_fail) begin"]
reason = "a 10-bit slot cannot reach the capacity of 1,024 at FANOUT 8"

[[coverage.exclude]]
module = "mrr_reg_decode"
text   = ["default: begin"]
reason = "the access state holds only its six encoded states after reset"
