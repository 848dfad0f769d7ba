# ============================================================================
# mrr_top.common.toml
# The registry top's sign-off settings shared by both grades and revisions
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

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

# reg_req is driven on reg_clk within its 2.5 ns budget, so the port's
# history and acknowledge take it as a reg_clk signal. Naming it above makes
# it asynchronous to every domain; its path here is timed as a reg_clk path,
# under the one-period bound of the request, with its hold checked.
[[crossing]]
scheme = "other"
from   = ["reg_req"]
to     = ["u_reg_port.reg_req_history", "u_reg_port.reg_ack", "u_reg_port.reg_rdata"]
reason = "reg_req is a reg_clk input, synchronous to the register port's own flops; only its path into clk is a crossing"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_decode.ack_core"]
reason = "the core acknowledge returns to reg_clk through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["reg_addr", "reg_we", "reg_wdata"]
reason = "held while reg_req is high, sampled only after the synchronised request, and acted on only while the request is still seen one edge after the sample"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_decode.rdata_core"]
to     = ["u_reg_port.reg_rdata"]
reason = "changed only when an access finishes and not reset, so held past the acknowledge and captured on the synchronised acknowledge"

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
# Supply feeds
# ----------------------------------------------------------------------------

# The chip's M8 straps run east to west at a 40 um pitch for each net, VDD
# at y = 10 + 40k um and VSS at y = 30 + 40k um. The top is fed only where
# they cross its M7 straps.
[power]
sources.VDD = [
  ["M7", 2.010, 10.000],
  ["M7", 2.010, 50.000],
  ["M7", 2.010, 90.000],
  ["M7", 2.010, 130.000],
  ["M7", 2.010, 170.000],
  ["M7", 12.378, 10.000],
  ["M7", 12.378, 50.000],
  ["M7", 12.378, 90.000],
  ["M7", 12.378, 130.000],
  ["M7", 12.378, 170.000],
  ["M7", 22.746, 10.000],
  ["M7", 22.746, 50.000],
  ["M7", 22.746, 90.000],
  ["M7", 22.746, 130.000],
  ["M7", 22.746, 170.000],
  ["M7", 33.114, 10.000],
  ["M7", 33.114, 50.000],
  ["M7", 33.114, 90.000],
  ["M7", 33.114, 130.000],
  ["M7", 33.114, 170.000],
  ["M7", 43.482, 10.000],
  ["M7", 43.482, 50.000],
  ["M7", 43.482, 90.000],
  ["M7", 43.482, 130.000],
  ["M7", 43.482, 170.000],
  ["M7", 53.850, 10.000],
  ["M7", 53.850, 50.000],
  ["M7", 53.850, 90.000],
  ["M7", 53.850, 130.000],
  ["M7", 53.850, 170.000],
  ["M7", 64.218, 10.000],
  ["M7", 64.218, 50.000],
  ["M7", 64.218, 90.000],
  ["M7", 64.218, 130.000],
  ["M7", 64.218, 170.000],
  ["M7", 74.586, 10.000],
  ["M7", 74.586, 50.000],
  ["M7", 74.586, 90.000],
  ["M7", 74.586, 130.000],
  ["M7", 74.586, 170.000],
  ["M7", 84.954, 10.000],
  ["M7", 84.954, 50.000],
  ["M7", 84.954, 90.000],
  ["M7", 84.954, 130.000],
  ["M7", 84.954, 170.000],
  ["M7", 89.488, 10.000],
  ["M7", 89.488, 50.000],
  ["M7", 89.488, 90.000],
  ["M7", 89.488, 130.000],
  ["M7", 95.322, 10.000],
  ["M7", 95.322, 50.000],
  ["M7", 95.322, 90.000],
  ["M7", 95.322, 130.000],
  ["M7", 95.322, 170.000],
  ["M7", 105.690, 10.000],
  ["M7", 105.690, 50.000],
  ["M7", 105.690, 90.000],
  ["M7", 105.690, 130.000],
  ["M7", 105.690, 170.000],
  ["M7", 116.058, 10.000],
  ["M7", 116.058, 50.000],
  ["M7", 116.058, 90.000],
  ["M7", 116.058, 130.000],
  ["M7", 116.058, 170.000],
  ["M7", 126.426, 10.000],
  ["M7", 126.426, 50.000],
  ["M7", 126.426, 90.000],
  ["M7", 126.426, 130.000],
  ["M7", 126.426, 170.000],
  ["M7", 136.794, 10.000],
  ["M7", 136.794, 50.000],
  ["M7", 136.794, 90.000],
  ["M7", 136.794, 130.000],
  ["M7", 136.794, 170.000],
  ["M7", 147.162, 10.000],
  ["M7", 147.162, 50.000],
  ["M7", 147.162, 90.000],
  ["M7", 147.162, 130.000],
  ["M7", 147.162, 170.000],
  ["M7", 157.530, 10.000],
  ["M7", 157.530, 50.000],
  ["M7", 157.530, 90.000],
  ["M7", 157.530, 130.000],
  ["M7", 157.530, 170.000],
  ["M7", 167.898, 10.000],
  ["M7", 167.898, 50.000],
  ["M7", 167.898, 90.000],
  ["M7", 167.898, 130.000],
  ["M7", 167.898, 170.000],
  ["M7", 178.266, 10.000],
  ["M7", 178.266, 50.000],
  ["M7", 178.266, 90.000],
  ["M7", 178.266, 130.000],
  ["M7", 178.266, 170.000],
  ["M7", 182.800, 10.000],
  ["M7", 182.800, 50.000],
  ["M7", 182.800, 90.000],
  ["M7", 182.800, 130.000],
  ["M7", 188.634, 10.000],
  ["M7", 188.634, 50.000],
  ["M7", 188.634, 90.000],
  ["M7", 188.634, 130.000],
  ["M7", 188.634, 170.000],
  ["M7", 199.002, 10.000],
  ["M7", 199.002, 50.000],
  ["M7", 199.002, 90.000],
  ["M7", 199.002, 130.000],
  ["M7", 199.002, 170.000],
  ["M7", 209.370, 10.000],
  ["M7", 209.370, 50.000],
  ["M7", 209.370, 90.000],
  ["M7", 209.370, 130.000],
  ["M7", 209.370, 170.000],
  ["M7", 219.738, 10.000],
  ["M7", 219.738, 50.000],
  ["M7", 219.738, 90.000],
  ["M7", 219.738, 130.000],
  ["M7", 219.738, 170.000],
  ["M7", 230.106, 10.000],
  ["M7", 230.106, 50.000],
  ["M7", 230.106, 90.000],
  ["M7", 230.106, 130.000],
  ["M7", 230.106, 170.000],
  ["M7", 240.474, 10.000],
  ["M7", 240.474, 50.000],
  ["M7", 240.474, 90.000],
  ["M7", 240.474, 130.000],
  ["M7", 240.474, 170.000],
  ["M7", 250.842, 10.000],
  ["M7", 250.842, 50.000],
  ["M7", 250.842, 90.000],
  ["M7", 250.842, 130.000],
  ["M7", 250.842, 170.000],
  ["M7", 261.210, 10.000],
  ["M7", 261.210, 50.000],
  ["M7", 261.210, 90.000],
  ["M7", 261.210, 130.000],
  ["M7", 261.210, 170.000],
  ["M7", 271.578, 10.000],
  ["M7", 271.578, 50.000],
  ["M7", 271.578, 90.000],
  ["M7", 271.578, 130.000],
  ["M7", 271.578, 170.000],
  ["M7", 276.112, 10.000],
  ["M7", 276.112, 50.000],
  ["M7", 276.112, 90.000],
  ["M7", 276.112, 130.000],
  ["M7", 281.946, 10.000],
  ["M7", 281.946, 50.000],
  ["M7", 281.946, 90.000],
  ["M7", 281.946, 130.000],
  ["M7", 281.946, 170.000],
  ["M7", 292.314, 10.000],
  ["M7", 292.314, 50.000],
  ["M7", 292.314, 90.000],
  ["M7", 292.314, 130.000],
  ["M7", 292.314, 170.000],
  ["M7", 302.682, 10.000],
  ["M7", 302.682, 50.000],
  ["M7", 302.682, 90.000],
  ["M7", 302.682, 130.000],
  ["M7", 302.682, 170.000],
  ["M7", 313.050, 10.000],
  ["M7", 313.050, 50.000],
  ["M7", 313.050, 90.000],
  ["M7", 313.050, 130.000],
  ["M7", 313.050, 170.000],
  ["M7", 323.418, 10.000],
  ["M7", 323.418, 50.000],
  ["M7", 323.418, 90.000],
  ["M7", 323.418, 130.000],
  ["M7", 323.418, 170.000],
  ["M7", 333.786, 10.000],
  ["M7", 333.786, 50.000],
  ["M7", 333.786, 90.000],
  ["M7", 333.786, 130.000],
  ["M7", 333.786, 170.000],
  ["M7", 344.154, 10.000],
  ["M7", 344.154, 50.000],
  ["M7", 344.154, 90.000],
  ["M7", 344.154, 130.000],
  ["M7", 344.154, 170.000],
  ["M7", 354.522, 10.000],
  ["M7", 354.522, 50.000],
  ["M7", 354.522, 90.000],
  ["M7", 354.522, 130.000],
  ["M7", 354.522, 170.000],
  ["M7", 364.890, 10.000],
  ["M7", 364.890, 50.000],
  ["M7", 364.890, 90.000],
  ["M7", 364.890, 130.000],
  ["M7", 364.890, 170.000]
]
sources.VSS = [
  ["M7", 1.338, 30.000],
  ["M7", 1.338, 70.000],
  ["M7", 1.338, 110.000],
  ["M7", 1.338, 150.000],
  ["M7", 1.338, 190.000],
  ["M7", 11.706, 30.000],
  ["M7", 11.706, 70.000],
  ["M7", 11.706, 110.000],
  ["M7", 11.706, 150.000],
  ["M7", 11.706, 190.000],
  ["M7", 22.074, 30.000],
  ["M7", 22.074, 70.000],
  ["M7", 22.074, 110.000],
  ["M7", 22.074, 150.000],
  ["M7", 22.074, 190.000],
  ["M7", 32.442, 30.000],
  ["M7", 32.442, 70.000],
  ["M7", 32.442, 110.000],
  ["M7", 32.442, 150.000],
  ["M7", 32.442, 190.000],
  ["M7", 42.810, 30.000],
  ["M7", 42.810, 70.000],
  ["M7", 42.810, 110.000],
  ["M7", 42.810, 150.000],
  ["M7", 42.810, 190.000],
  ["M7", 53.178, 30.000],
  ["M7", 53.178, 70.000],
  ["M7", 53.178, 110.000],
  ["M7", 53.178, 150.000],
  ["M7", 53.178, 190.000],
  ["M7", 63.546, 30.000],
  ["M7", 63.546, 70.000],
  ["M7", 63.546, 110.000],
  ["M7", 63.546, 150.000],
  ["M7", 63.546, 190.000],
  ["M7", 73.914, 30.000],
  ["M7", 73.914, 70.000],
  ["M7", 73.914, 110.000],
  ["M7", 73.914, 150.000],
  ["M7", 73.914, 190.000],
  ["M7", 84.282, 30.000],
  ["M7", 84.282, 70.000],
  ["M7", 84.282, 110.000],
  ["M7", 84.282, 150.000],
  ["M7", 84.282, 190.000],
  ["M7", 90.192, 30.000],
  ["M7", 90.192, 70.000],
  ["M7", 90.192, 110.000],
  ["M7", 90.192, 150.000],
  ["M7", 94.650, 30.000],
  ["M7", 94.650, 70.000],
  ["M7", 94.650, 110.000],
  ["M7", 94.650, 150.000],
  ["M7", 94.650, 190.000],
  ["M7", 105.018, 30.000],
  ["M7", 105.018, 70.000],
  ["M7", 105.018, 110.000],
  ["M7", 105.018, 150.000],
  ["M7", 105.018, 190.000],
  ["M7", 115.386, 30.000],
  ["M7", 115.386, 70.000],
  ["M7", 115.386, 110.000],
  ["M7", 115.386, 150.000],
  ["M7", 115.386, 190.000],
  ["M7", 125.754, 30.000],
  ["M7", 125.754, 70.000],
  ["M7", 125.754, 110.000],
  ["M7", 125.754, 150.000],
  ["M7", 125.754, 190.000],
  ["M7", 136.122, 30.000],
  ["M7", 136.122, 70.000],
  ["M7", 136.122, 110.000],
  ["M7", 136.122, 150.000],
  ["M7", 136.122, 190.000],
  ["M7", 146.490, 30.000],
  ["M7", 146.490, 70.000],
  ["M7", 146.490, 110.000],
  ["M7", 146.490, 150.000],
  ["M7", 146.490, 190.000],
  ["M7", 156.858, 30.000],
  ["M7", 156.858, 70.000],
  ["M7", 156.858, 110.000],
  ["M7", 156.858, 150.000],
  ["M7", 156.858, 190.000],
  ["M7", 167.226, 30.000],
  ["M7", 167.226, 70.000],
  ["M7", 167.226, 110.000],
  ["M7", 167.226, 150.000],
  ["M7", 167.226, 190.000],
  ["M7", 177.594, 30.000],
  ["M7", 177.594, 70.000],
  ["M7", 177.594, 110.000],
  ["M7", 177.594, 150.000],
  ["M7", 177.594, 190.000],
  ["M7", 183.504, 30.000],
  ["M7", 183.504, 70.000],
  ["M7", 183.504, 110.000],
  ["M7", 183.504, 150.000],
  ["M7", 187.962, 30.000],
  ["M7", 187.962, 70.000],
  ["M7", 187.962, 110.000],
  ["M7", 187.962, 150.000],
  ["M7", 187.962, 190.000],
  ["M7", 198.330, 30.000],
  ["M7", 198.330, 70.000],
  ["M7", 198.330, 110.000],
  ["M7", 198.330, 150.000],
  ["M7", 198.330, 190.000],
  ["M7", 208.698, 30.000],
  ["M7", 208.698, 70.000],
  ["M7", 208.698, 110.000],
  ["M7", 208.698, 150.000],
  ["M7", 208.698, 190.000],
  ["M7", 219.066, 30.000],
  ["M7", 219.066, 70.000],
  ["M7", 219.066, 110.000],
  ["M7", 219.066, 150.000],
  ["M7", 219.066, 190.000],
  ["M7", 229.434, 30.000],
  ["M7", 229.434, 70.000],
  ["M7", 229.434, 110.000],
  ["M7", 229.434, 150.000],
  ["M7", 229.434, 190.000],
  ["M7", 239.802, 30.000],
  ["M7", 239.802, 70.000],
  ["M7", 239.802, 110.000],
  ["M7", 239.802, 150.000],
  ["M7", 239.802, 190.000],
  ["M7", 250.170, 30.000],
  ["M7", 250.170, 70.000],
  ["M7", 250.170, 110.000],
  ["M7", 250.170, 150.000],
  ["M7", 250.170, 190.000],
  ["M7", 260.538, 30.000],
  ["M7", 260.538, 70.000],
  ["M7", 260.538, 110.000],
  ["M7", 260.538, 150.000],
  ["M7", 260.538, 190.000],
  ["M7", 270.906, 30.000],
  ["M7", 270.906, 70.000],
  ["M7", 270.906, 110.000],
  ["M7", 270.906, 150.000],
  ["M7", 270.906, 190.000],
  ["M7", 276.816, 30.000],
  ["M7", 276.816, 70.000],
  ["M7", 276.816, 110.000],
  ["M7", 276.816, 150.000],
  ["M7", 281.274, 30.000],
  ["M7", 281.274, 70.000],
  ["M7", 281.274, 110.000],
  ["M7", 281.274, 150.000],
  ["M7", 281.274, 190.000],
  ["M7", 291.642, 30.000],
  ["M7", 291.642, 70.000],
  ["M7", 291.642, 110.000],
  ["M7", 291.642, 150.000],
  ["M7", 291.642, 190.000],
  ["M7", 302.010, 30.000],
  ["M7", 302.010, 70.000],
  ["M7", 302.010, 110.000],
  ["M7", 302.010, 150.000],
  ["M7", 302.010, 190.000],
  ["M7", 312.378, 30.000],
  ["M7", 312.378, 70.000],
  ["M7", 312.378, 110.000],
  ["M7", 312.378, 150.000],
  ["M7", 312.378, 190.000],
  ["M7", 322.746, 30.000],
  ["M7", 322.746, 70.000],
  ["M7", 322.746, 110.000],
  ["M7", 322.746, 150.000],
  ["M7", 322.746, 190.000],
  ["M7", 333.114, 30.000],
  ["M7", 333.114, 70.000],
  ["M7", 333.114, 110.000],
  ["M7", 333.114, 150.000],
  ["M7", 333.114, 190.000],
  ["M7", 343.482, 30.000],
  ["M7", 343.482, 70.000],
  ["M7", 343.482, 110.000],
  ["M7", 343.482, 150.000],
  ["M7", 343.482, 190.000],
  ["M7", 353.850, 30.000],
  ["M7", 353.850, 70.000],
  ["M7", 353.850, 110.000],
  ["M7", 353.850, 150.000],
  ["M7", 353.850, 190.000],
  ["M7", 364.218, 30.000],
  ["M7", 364.218, 70.000],
  ["M7", 364.218, 110.000],
  ["M7", 364.218, 150.000],
  ["M7", 364.218, 190.000]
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
