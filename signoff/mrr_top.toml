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
  ["M7", 3.752, 10.000],
  ["M7", 3.752, 50.000],
  ["M7", 3.752, 90.000],
  ["M7", 3.752, 130.000],
  ["M7", 3.752, 170.000],
  ["M7", 14.056, 10.000],
  ["M7", 14.056, 50.000],
  ["M7", 14.056, 90.000],
  ["M7", 14.056, 130.000],
  ["M7", 14.056, 170.000],
  ["M7", 24.360, 10.000],
  ["M7", 24.360, 50.000],
  ["M7", 24.360, 90.000],
  ["M7", 24.360, 130.000],
  ["M7", 24.360, 170.000],
  ["M7", 34.664, 10.000],
  ["M7", 34.664, 50.000],
  ["M7", 34.664, 90.000],
  ["M7", 34.664, 130.000],
  ["M7", 34.664, 170.000],
  ["M7", 44.968, 10.000],
  ["M7", 44.968, 50.000],
  ["M7", 44.968, 90.000],
  ["M7", 44.968, 130.000],
  ["M7", 44.968, 170.000],
  ["M7", 55.272, 10.000],
  ["M7", 55.272, 50.000],
  ["M7", 55.272, 90.000],
  ["M7", 55.272, 130.000],
  ["M7", 55.272, 170.000],
  ["M7", 65.576, 10.000],
  ["M7", 65.576, 50.000],
  ["M7", 65.576, 90.000],
  ["M7", 65.576, 130.000],
  ["M7", 65.576, 170.000],
  ["M7", 75.880, 10.000],
  ["M7", 75.880, 50.000],
  ["M7", 75.880, 90.000],
  ["M7", 75.880, 130.000],
  ["M7", 75.880, 170.000],
  ["M7", 86.184, 10.000],
  ["M7", 86.184, 50.000],
  ["M7", 86.184, 90.000],
  ["M7", 86.184, 130.000],
  ["M7", 86.184, 170.000],
  ["M7", 96.488, 10.000],
  ["M7", 96.488, 50.000],
  ["M7", 96.488, 90.000],
  ["M7", 96.488, 130.000],
  ["M7", 96.488, 170.000],
  ["M7", 106.792, 10.000],
  ["M7", 106.792, 50.000],
  ["M7", 106.792, 90.000],
  ["M7", 106.792, 130.000],
  ["M7", 106.792, 170.000],
  ["M7", 117.096, 10.000],
  ["M7", 117.096, 50.000],
  ["M7", 117.096, 90.000],
  ["M7", 117.096, 130.000],
  ["M7", 117.096, 170.000],
  ["M7", 127.400, 10.000],
  ["M7", 127.400, 50.000],
  ["M7", 127.400, 90.000],
  ["M7", 127.400, 130.000],
  ["M7", 127.400, 170.000],
  ["M7", 137.704, 10.000],
  ["M7", 137.704, 50.000],
  ["M7", 137.704, 90.000],
  ["M7", 137.704, 130.000],
  ["M7", 137.704, 170.000],
  ["M7", 148.008, 10.000],
  ["M7", 148.008, 50.000],
  ["M7", 148.008, 90.000],
  ["M7", 148.008, 130.000],
  ["M7", 148.008, 170.000],
  ["M7", 158.312, 10.000],
  ["M7", 158.312, 50.000],
  ["M7", 158.312, 90.000],
  ["M7", 158.312, 130.000],
  ["M7", 158.312, 170.000],
  ["M7", 168.616, 10.000],
  ["M7", 168.616, 50.000],
  ["M7", 168.616, 90.000],
  ["M7", 168.616, 130.000],
  ["M7", 168.616, 170.000],
  ["M7", 178.920, 10.000],
  ["M7", 178.920, 50.000],
  ["M7", 178.920, 90.000],
  ["M7", 178.920, 130.000],
  ["M7", 178.920, 170.000],
  ["M7", 189.224, 10.000],
  ["M7", 189.224, 50.000],
  ["M7", 189.224, 90.000],
  ["M7", 189.224, 130.000],
  ["M7", 189.224, 170.000],
  ["M7", 199.528, 10.000],
  ["M7", 199.528, 50.000],
  ["M7", 199.528, 90.000],
  ["M7", 199.528, 130.000],
  ["M7", 199.528, 170.000],
  ["M7", 209.832, 10.000],
  ["M7", 209.832, 50.000],
  ["M7", 209.832, 90.000],
  ["M7", 209.832, 130.000],
  ["M7", 209.832, 170.000],
  ["M7", 220.136, 10.000],
  ["M7", 220.136, 50.000],
  ["M7", 220.136, 90.000],
  ["M7", 220.136, 130.000],
  ["M7", 220.136, 170.000],
  ["M7", 230.440, 10.000],
  ["M7", 230.440, 50.000],
  ["M7", 230.440, 90.000],
  ["M7", 230.440, 130.000],
  ["M7", 230.440, 170.000],
  ["M7", 240.744, 10.000],
  ["M7", 240.744, 50.000],
  ["M7", 240.744, 90.000],
  ["M7", 240.744, 130.000],
  ["M7", 240.744, 170.000],
  ["M7", 251.048, 10.000],
  ["M7", 251.048, 50.000],
  ["M7", 251.048, 90.000],
  ["M7", 251.048, 130.000],
  ["M7", 251.048, 170.000],
  ["M7", 261.352, 10.000],
  ["M7", 261.352, 50.000],
  ["M7", 261.352, 90.000],
  ["M7", 261.352, 130.000],
  ["M7", 261.352, 170.000],
  ["M7", 271.656, 10.000],
  ["M7", 271.656, 50.000],
  ["M7", 271.656, 90.000],
  ["M7", 271.656, 130.000],
  ["M7", 271.656, 170.000],
  ["M7", 281.960, 10.000],
  ["M7", 281.960, 50.000],
  ["M7", 281.960, 90.000],
  ["M7", 281.960, 130.000],
  ["M7", 281.960, 170.000],
  ["M7", 292.264, 10.000],
  ["M7", 292.264, 50.000],
  ["M7", 292.264, 90.000],
  ["M7", 292.264, 130.000],
  ["M7", 292.264, 170.000],
  ["M7", 302.568, 10.000],
  ["M7", 302.568, 50.000],
  ["M7", 302.568, 90.000],
  ["M7", 302.568, 130.000],
  ["M7", 302.568, 170.000],
  ["M7", 312.872, 10.000],
  ["M7", 312.872, 50.000],
  ["M7", 312.872, 90.000],
  ["M7", 312.872, 130.000],
  ["M7", 312.872, 170.000],
  ["M7", 323.176, 10.000],
  ["M7", 323.176, 50.000],
  ["M7", 323.176, 90.000],
  ["M7", 323.176, 130.000],
  ["M7", 323.176, 170.000],
  ["M7", 333.480, 10.000],
  ["M7", 333.480, 50.000],
  ["M7", 333.480, 90.000],
  ["M7", 333.480, 130.000],
  ["M7", 333.480, 170.000],
  ["M7", 343.784, 10.000],
  ["M7", 343.784, 50.000],
  ["M7", 343.784, 90.000],
  ["M7", 343.784, 130.000],
  ["M7", 343.784, 170.000],
  ["M7", 354.088, 10.000],
  ["M7", 354.088, 50.000],
  ["M7", 354.088, 90.000],
  ["M7", 354.088, 130.000],
  ["M7", 354.088, 170.000]
]
sources.VSS = [
  ["M7", 3.080, 30.000],
  ["M7", 3.080, 70.000],
  ["M7", 3.080, 110.000],
  ["M7", 3.080, 150.000],
  ["M7", 3.080, 190.000],
  ["M7", 13.384, 30.000],
  ["M7", 13.384, 70.000],
  ["M7", 13.384, 110.000],
  ["M7", 13.384, 150.000],
  ["M7", 13.384, 190.000],
  ["M7", 23.688, 30.000],
  ["M7", 23.688, 70.000],
  ["M7", 23.688, 110.000],
  ["M7", 23.688, 150.000],
  ["M7", 23.688, 190.000],
  ["M7", 33.992, 30.000],
  ["M7", 33.992, 70.000],
  ["M7", 33.992, 110.000],
  ["M7", 33.992, 150.000],
  ["M7", 33.992, 190.000],
  ["M7", 44.296, 30.000],
  ["M7", 44.296, 70.000],
  ["M7", 44.296, 110.000],
  ["M7", 44.296, 150.000],
  ["M7", 44.296, 190.000],
  ["M7", 54.600, 30.000],
  ["M7", 54.600, 70.000],
  ["M7", 54.600, 110.000],
  ["M7", 54.600, 150.000],
  ["M7", 54.600, 190.000],
  ["M7", 64.904, 30.000],
  ["M7", 64.904, 70.000],
  ["M7", 64.904, 110.000],
  ["M7", 64.904, 150.000],
  ["M7", 64.904, 190.000],
  ["M7", 75.208, 30.000],
  ["M7", 75.208, 70.000],
  ["M7", 75.208, 110.000],
  ["M7", 75.208, 150.000],
  ["M7", 75.208, 190.000],
  ["M7", 85.512, 30.000],
  ["M7", 85.512, 70.000],
  ["M7", 85.512, 110.000],
  ["M7", 85.512, 150.000],
  ["M7", 85.512, 190.000],
  ["M7", 89.296, 30.000],
  ["M7", 89.296, 70.000],
  ["M7", 89.296, 110.000],
  ["M7", 89.296, 150.000],
  ["M7", 95.816, 30.000],
  ["M7", 95.816, 70.000],
  ["M7", 95.816, 110.000],
  ["M7", 95.816, 150.000],
  ["M7", 95.816, 190.000],
  ["M7", 106.120, 30.000],
  ["M7", 106.120, 70.000],
  ["M7", 106.120, 110.000],
  ["M7", 106.120, 150.000],
  ["M7", 106.120, 190.000],
  ["M7", 116.424, 30.000],
  ["M7", 116.424, 70.000],
  ["M7", 116.424, 110.000],
  ["M7", 116.424, 150.000],
  ["M7", 116.424, 190.000],
  ["M7", 126.728, 30.000],
  ["M7", 126.728, 70.000],
  ["M7", 126.728, 110.000],
  ["M7", 126.728, 150.000],
  ["M7", 126.728, 190.000],
  ["M7", 137.032, 30.000],
  ["M7", 137.032, 70.000],
  ["M7", 137.032, 110.000],
  ["M7", 137.032, 150.000],
  ["M7", 137.032, 190.000],
  ["M7", 147.336, 30.000],
  ["M7", 147.336, 70.000],
  ["M7", 147.336, 110.000],
  ["M7", 147.336, 150.000],
  ["M7", 147.336, 190.000],
  ["M7", 157.640, 30.000],
  ["M7", 157.640, 70.000],
  ["M7", 157.640, 110.000],
  ["M7", 157.640, 150.000],
  ["M7", 157.640, 190.000],
  ["M7", 167.944, 30.000],
  ["M7", 167.944, 70.000],
  ["M7", 167.944, 110.000],
  ["M7", 167.944, 150.000],
  ["M7", 167.944, 190.000],
  ["M7", 178.248, 30.000],
  ["M7", 178.248, 70.000],
  ["M7", 178.248, 110.000],
  ["M7", 178.248, 150.000],
  ["M7", 178.248, 190.000],
  ["M7", 182.032, 30.000],
  ["M7", 182.032, 70.000],
  ["M7", 182.032, 110.000],
  ["M7", 182.032, 150.000],
  ["M7", 188.552, 30.000],
  ["M7", 188.552, 70.000],
  ["M7", 188.552, 110.000],
  ["M7", 188.552, 150.000],
  ["M7", 188.552, 190.000],
  ["M7", 198.856, 30.000],
  ["M7", 198.856, 70.000],
  ["M7", 198.856, 110.000],
  ["M7", 198.856, 150.000],
  ["M7", 198.856, 190.000],
  ["M7", 209.160, 30.000],
  ["M7", 209.160, 70.000],
  ["M7", 209.160, 110.000],
  ["M7", 209.160, 150.000],
  ["M7", 209.160, 190.000],
  ["M7", 219.464, 30.000],
  ["M7", 219.464, 70.000],
  ["M7", 219.464, 110.000],
  ["M7", 219.464, 150.000],
  ["M7", 219.464, 190.000],
  ["M7", 229.768, 30.000],
  ["M7", 229.768, 70.000],
  ["M7", 229.768, 110.000],
  ["M7", 229.768, 150.000],
  ["M7", 229.768, 190.000],
  ["M7", 240.072, 30.000],
  ["M7", 240.072, 70.000],
  ["M7", 240.072, 110.000],
  ["M7", 240.072, 150.000],
  ["M7", 240.072, 190.000],
  ["M7", 250.376, 30.000],
  ["M7", 250.376, 70.000],
  ["M7", 250.376, 110.000],
  ["M7", 250.376, 150.000],
  ["M7", 250.376, 190.000],
  ["M7", 260.680, 30.000],
  ["M7", 260.680, 70.000],
  ["M7", 260.680, 110.000],
  ["M7", 260.680, 150.000],
  ["M7", 260.680, 190.000],
  ["M7", 270.984, 30.000],
  ["M7", 270.984, 70.000],
  ["M7", 270.984, 110.000],
  ["M7", 270.984, 150.000],
  ["M7", 270.984, 190.000],
  ["M7", 274.768, 30.000],
  ["M7", 274.768, 70.000],
  ["M7", 274.768, 110.000],
  ["M7", 274.768, 150.000],
  ["M7", 281.288, 30.000],
  ["M7", 281.288, 70.000],
  ["M7", 281.288, 110.000],
  ["M7", 281.288, 150.000],
  ["M7", 281.288, 190.000],
  ["M7", 291.592, 30.000],
  ["M7", 291.592, 70.000],
  ["M7", 291.592, 110.000],
  ["M7", 291.592, 150.000],
  ["M7", 291.592, 190.000],
  ["M7", 301.896, 30.000],
  ["M7", 301.896, 70.000],
  ["M7", 301.896, 110.000],
  ["M7", 301.896, 150.000],
  ["M7", 301.896, 190.000],
  ["M7", 312.200, 30.000],
  ["M7", 312.200, 70.000],
  ["M7", 312.200, 110.000],
  ["M7", 312.200, 150.000],
  ["M7", 312.200, 190.000],
  ["M7", 322.504, 30.000],
  ["M7", 322.504, 70.000],
  ["M7", 322.504, 110.000],
  ["M7", 322.504, 150.000],
  ["M7", 322.504, 190.000],
  ["M7", 332.808, 30.000],
  ["M7", 332.808, 70.000],
  ["M7", 332.808, 110.000],
  ["M7", 332.808, 150.000],
  ["M7", 332.808, 190.000],
  ["M7", 343.112, 30.000],
  ["M7", 343.112, 70.000],
  ["M7", 343.112, 110.000],
  ["M7", 343.112, 150.000],
  ["M7", 343.112, 190.000],
  ["M7", 353.416, 30.000],
  ["M7", 353.416, 70.000],
  ["M7", 353.416, 110.000],
  ["M7", 353.416, 150.000],
  ["M7", 353.416, 190.000],
  ["M7", 363.720, 30.000],
  ["M7", 363.720, 70.000],
  ["M7", 363.720, 110.000],
  ["M7", 363.720, 150.000],
  ["M7", 363.720, 190.000]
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
