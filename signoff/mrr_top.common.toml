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
# Supply feeds
# ----------------------------------------------------------------------------

# The chip's M8 straps run east to west at a 40 um pitch for each net, VDD
# at y = 10 + 40k um and VSS at y = 30 + 40k um. The top is fed only where
# they cross its M7 straps.
[power]
sources.VDD = [
  ["M7", 2.023, 10.000],
  ["M7", 2.023, 50.000],
  ["M7", 2.023, 90.000],
  ["M7", 2.023, 130.000],
  ["M7", 2.023, 170.000],
  ["M7", 12.327, 10.000],
  ["M7", 12.327, 50.000],
  ["M7", 12.327, 90.000],
  ["M7", 12.327, 130.000],
  ["M7", 12.327, 170.000],
  ["M7", 22.631, 10.000],
  ["M7", 22.631, 50.000],
  ["M7", 22.631, 90.000],
  ["M7", 22.631, 130.000],
  ["M7", 22.631, 170.000],
  ["M7", 32.935, 10.000],
  ["M7", 32.935, 50.000],
  ["M7", 32.935, 90.000],
  ["M7", 32.935, 130.000],
  ["M7", 32.935, 170.000],
  ["M7", 43.239, 10.000],
  ["M7", 43.239, 50.000],
  ["M7", 43.239, 90.000],
  ["M7", 43.239, 130.000],
  ["M7", 43.239, 170.000],
  ["M7", 53.543, 10.000],
  ["M7", 53.543, 50.000],
  ["M7", 53.543, 90.000],
  ["M7", 53.543, 130.000],
  ["M7", 53.543, 170.000],
  ["M7", 63.847, 10.000],
  ["M7", 63.847, 50.000],
  ["M7", 63.847, 90.000],
  ["M7", 63.847, 130.000],
  ["M7", 63.847, 170.000],
  ["M7", 74.151, 10.000],
  ["M7", 74.151, 50.000],
  ["M7", 74.151, 90.000],
  ["M7", 74.151, 130.000],
  ["M7", 74.151, 170.000],
  ["M7", 84.455, 10.000],
  ["M7", 84.455, 50.000],
  ["M7", 84.455, 90.000],
  ["M7", 84.455, 130.000],
  ["M7", 84.455, 170.000],
  ["M7", 88.976, 10.000],
  ["M7", 88.976, 50.000],
  ["M7", 88.976, 90.000],
  ["M7", 88.976, 130.000],
  ["M7", 94.759, 10.000],
  ["M7", 94.759, 50.000],
  ["M7", 94.759, 90.000],
  ["M7", 94.759, 130.000],
  ["M7", 94.759, 170.000],
  ["M7", 105.063, 10.000],
  ["M7", 105.063, 50.000],
  ["M7", 105.063, 90.000],
  ["M7", 105.063, 130.000],
  ["M7", 105.063, 170.000],
  ["M7", 115.367, 10.000],
  ["M7", 115.367, 50.000],
  ["M7", 115.367, 90.000],
  ["M7", 115.367, 130.000],
  ["M7", 115.367, 170.000],
  ["M7", 125.671, 10.000],
  ["M7", 125.671, 50.000],
  ["M7", 125.671, 90.000],
  ["M7", 125.671, 130.000],
  ["M7", 125.671, 170.000],
  ["M7", 135.975, 10.000],
  ["M7", 135.975, 50.000],
  ["M7", 135.975, 90.000],
  ["M7", 135.975, 130.000],
  ["M7", 135.975, 170.000],
  ["M7", 146.279, 10.000],
  ["M7", 146.279, 50.000],
  ["M7", 146.279, 90.000],
  ["M7", 146.279, 130.000],
  ["M7", 146.279, 170.000],
  ["M7", 156.583, 10.000],
  ["M7", 156.583, 50.000],
  ["M7", 156.583, 90.000],
  ["M7", 156.583, 130.000],
  ["M7", 156.583, 170.000],
  ["M7", 166.887, 10.000],
  ["M7", 166.887, 50.000],
  ["M7", 166.887, 90.000],
  ["M7", 166.887, 130.000],
  ["M7", 166.887, 170.000],
  ["M7", 177.191, 10.000],
  ["M7", 177.191, 50.000],
  ["M7", 177.191, 90.000],
  ["M7", 177.191, 130.000],
  ["M7", 177.191, 170.000],
  ["M7", 181.712, 10.000],
  ["M7", 181.712, 50.000],
  ["M7", 181.712, 90.000],
  ["M7", 181.712, 130.000],
  ["M7", 187.495, 10.000],
  ["M7", 187.495, 50.000],
  ["M7", 187.495, 90.000],
  ["M7", 187.495, 130.000],
  ["M7", 187.495, 170.000],
  ["M7", 197.799, 10.000],
  ["M7", 197.799, 50.000],
  ["M7", 197.799, 90.000],
  ["M7", 197.799, 130.000],
  ["M7", 197.799, 170.000],
  ["M7", 208.103, 10.000],
  ["M7", 208.103, 50.000],
  ["M7", 208.103, 90.000],
  ["M7", 208.103, 130.000],
  ["M7", 208.103, 170.000],
  ["M7", 218.407, 10.000],
  ["M7", 218.407, 50.000],
  ["M7", 218.407, 90.000],
  ["M7", 218.407, 130.000],
  ["M7", 218.407, 170.000],
  ["M7", 228.711, 10.000],
  ["M7", 228.711, 50.000],
  ["M7", 228.711, 90.000],
  ["M7", 228.711, 130.000],
  ["M7", 228.711, 170.000],
  ["M7", 239.015, 10.000],
  ["M7", 239.015, 50.000],
  ["M7", 239.015, 90.000],
  ["M7", 239.015, 130.000],
  ["M7", 239.015, 170.000],
  ["M7", 249.319, 10.000],
  ["M7", 249.319, 50.000],
  ["M7", 249.319, 90.000],
  ["M7", 249.319, 130.000],
  ["M7", 249.319, 170.000],
  ["M7", 259.623, 10.000],
  ["M7", 259.623, 50.000],
  ["M7", 259.623, 90.000],
  ["M7", 259.623, 130.000],
  ["M7", 259.623, 170.000],
  ["M7", 269.927, 10.000],
  ["M7", 269.927, 50.000],
  ["M7", 269.927, 90.000],
  ["M7", 269.927, 130.000],
  ["M7", 269.927, 170.000],
  ["M7", 274.448, 10.000],
  ["M7", 274.448, 50.000],
  ["M7", 274.448, 90.000],
  ["M7", 274.448, 130.000],
  ["M7", 280.231, 10.000],
  ["M7", 280.231, 50.000],
  ["M7", 280.231, 90.000],
  ["M7", 280.231, 130.000],
  ["M7", 280.231, 170.000],
  ["M7", 290.535, 10.000],
  ["M7", 290.535, 50.000],
  ["M7", 290.535, 90.000],
  ["M7", 290.535, 130.000],
  ["M7", 290.535, 170.000],
  ["M7", 300.839, 10.000],
  ["M7", 300.839, 50.000],
  ["M7", 300.839, 90.000],
  ["M7", 300.839, 130.000],
  ["M7", 300.839, 170.000],
  ["M7", 311.143, 10.000],
  ["M7", 311.143, 50.000],
  ["M7", 311.143, 90.000],
  ["M7", 311.143, 130.000],
  ["M7", 311.143, 170.000],
  ["M7", 321.447, 10.000],
  ["M7", 321.447, 50.000],
  ["M7", 321.447, 90.000],
  ["M7", 321.447, 130.000],
  ["M7", 321.447, 170.000],
  ["M7", 331.751, 10.000],
  ["M7", 331.751, 50.000],
  ["M7", 331.751, 90.000],
  ["M7", 331.751, 130.000],
  ["M7", 331.751, 170.000],
  ["M7", 342.055, 10.000],
  ["M7", 342.055, 50.000],
  ["M7", 342.055, 90.000],
  ["M7", 342.055, 130.000],
  ["M7", 342.055, 170.000],
  ["M7", 352.359, 10.000],
  ["M7", 352.359, 50.000],
  ["M7", 352.359, 90.000],
  ["M7", 352.359, 130.000],
  ["M7", 352.359, 170.000],
  ["M7", 362.663, 10.000],
  ["M7", 362.663, 50.000],
  ["M7", 362.663, 90.000],
  ["M7", 362.663, 130.000],
  ["M7", 362.663, 170.000]
]
sources.VSS = [
  ["M7", 1.351, 30.000],
  ["M7", 1.351, 70.000],
  ["M7", 1.351, 110.000],
  ["M7", 1.351, 150.000],
  ["M7", 1.351, 190.000],
  ["M7", 11.655, 30.000],
  ["M7", 11.655, 70.000],
  ["M7", 11.655, 110.000],
  ["M7", 11.655, 150.000],
  ["M7", 11.655, 190.000],
  ["M7", 21.959, 30.000],
  ["M7", 21.959, 70.000],
  ["M7", 21.959, 110.000],
  ["M7", 21.959, 150.000],
  ["M7", 21.959, 190.000],
  ["M7", 32.263, 30.000],
  ["M7", 32.263, 70.000],
  ["M7", 32.263, 110.000],
  ["M7", 32.263, 150.000],
  ["M7", 32.263, 190.000],
  ["M7", 42.567, 30.000],
  ["M7", 42.567, 70.000],
  ["M7", 42.567, 110.000],
  ["M7", 42.567, 150.000],
  ["M7", 42.567, 190.000],
  ["M7", 52.871, 30.000],
  ["M7", 52.871, 70.000],
  ["M7", 52.871, 110.000],
  ["M7", 52.871, 150.000],
  ["M7", 52.871, 190.000],
  ["M7", 63.175, 30.000],
  ["M7", 63.175, 70.000],
  ["M7", 63.175, 110.000],
  ["M7", 63.175, 150.000],
  ["M7", 63.175, 190.000],
  ["M7", 73.479, 30.000],
  ["M7", 73.479, 70.000],
  ["M7", 73.479, 110.000],
  ["M7", 73.479, 150.000],
  ["M7", 73.479, 190.000],
  ["M7", 83.783, 30.000],
  ["M7", 83.783, 70.000],
  ["M7", 83.783, 110.000],
  ["M7", 83.783, 150.000],
  ["M7", 83.783, 190.000],
  ["M7", 89.680, 30.000],
  ["M7", 89.680, 70.000],
  ["M7", 89.680, 110.000],
  ["M7", 89.680, 150.000],
  ["M7", 94.087, 30.000],
  ["M7", 94.087, 70.000],
  ["M7", 94.087, 110.000],
  ["M7", 94.087, 150.000],
  ["M7", 94.087, 190.000],
  ["M7", 104.391, 30.000],
  ["M7", 104.391, 70.000],
  ["M7", 104.391, 110.000],
  ["M7", 104.391, 150.000],
  ["M7", 104.391, 190.000],
  ["M7", 114.695, 30.000],
  ["M7", 114.695, 70.000],
  ["M7", 114.695, 110.000],
  ["M7", 114.695, 150.000],
  ["M7", 114.695, 190.000],
  ["M7", 124.999, 30.000],
  ["M7", 124.999, 70.000],
  ["M7", 124.999, 110.000],
  ["M7", 124.999, 150.000],
  ["M7", 124.999, 190.000],
  ["M7", 135.303, 30.000],
  ["M7", 135.303, 70.000],
  ["M7", 135.303, 110.000],
  ["M7", 135.303, 150.000],
  ["M7", 135.303, 190.000],
  ["M7", 145.607, 30.000],
  ["M7", 145.607, 70.000],
  ["M7", 145.607, 110.000],
  ["M7", 145.607, 150.000],
  ["M7", 145.607, 190.000],
  ["M7", 155.911, 30.000],
  ["M7", 155.911, 70.000],
  ["M7", 155.911, 110.000],
  ["M7", 155.911, 150.000],
  ["M7", 155.911, 190.000],
  ["M7", 166.215, 30.000],
  ["M7", 166.215, 70.000],
  ["M7", 166.215, 110.000],
  ["M7", 166.215, 150.000],
  ["M7", 166.215, 190.000],
  ["M7", 176.519, 30.000],
  ["M7", 176.519, 70.000],
  ["M7", 176.519, 110.000],
  ["M7", 176.519, 150.000],
  ["M7", 176.519, 190.000],
  ["M7", 182.416, 30.000],
  ["M7", 182.416, 70.000],
  ["M7", 182.416, 110.000],
  ["M7", 182.416, 150.000],
  ["M7", 186.823, 30.000],
  ["M7", 186.823, 70.000],
  ["M7", 186.823, 110.000],
  ["M7", 186.823, 150.000],
  ["M7", 186.823, 190.000],
  ["M7", 197.127, 30.000],
  ["M7", 197.127, 70.000],
  ["M7", 197.127, 110.000],
  ["M7", 197.127, 150.000],
  ["M7", 197.127, 190.000],
  ["M7", 207.431, 30.000],
  ["M7", 207.431, 70.000],
  ["M7", 207.431, 110.000],
  ["M7", 207.431, 150.000],
  ["M7", 207.431, 190.000],
  ["M7", 217.735, 30.000],
  ["M7", 217.735, 70.000],
  ["M7", 217.735, 110.000],
  ["M7", 217.735, 150.000],
  ["M7", 217.735, 190.000],
  ["M7", 228.039, 30.000],
  ["M7", 228.039, 70.000],
  ["M7", 228.039, 110.000],
  ["M7", 228.039, 150.000],
  ["M7", 228.039, 190.000],
  ["M7", 238.343, 30.000],
  ["M7", 238.343, 70.000],
  ["M7", 238.343, 110.000],
  ["M7", 238.343, 150.000],
  ["M7", 238.343, 190.000],
  ["M7", 248.647, 30.000],
  ["M7", 248.647, 70.000],
  ["M7", 248.647, 110.000],
  ["M7", 248.647, 150.000],
  ["M7", 248.647, 190.000],
  ["M7", 258.951, 30.000],
  ["M7", 258.951, 70.000],
  ["M7", 258.951, 110.000],
  ["M7", 258.951, 150.000],
  ["M7", 258.951, 190.000],
  ["M7", 269.255, 30.000],
  ["M7", 269.255, 70.000],
  ["M7", 269.255, 110.000],
  ["M7", 269.255, 150.000],
  ["M7", 269.255, 190.000],
  ["M7", 275.152, 30.000],
  ["M7", 275.152, 70.000],
  ["M7", 275.152, 110.000],
  ["M7", 275.152, 150.000],
  ["M7", 279.559, 30.000],
  ["M7", 279.559, 70.000],
  ["M7", 279.559, 110.000],
  ["M7", 279.559, 150.000],
  ["M7", 279.559, 190.000],
  ["M7", 289.863, 30.000],
  ["M7", 289.863, 70.000],
  ["M7", 289.863, 110.000],
  ["M7", 289.863, 150.000],
  ["M7", 289.863, 190.000],
  ["M7", 300.167, 30.000],
  ["M7", 300.167, 70.000],
  ["M7", 300.167, 110.000],
  ["M7", 300.167, 150.000],
  ["M7", 300.167, 190.000],
  ["M7", 310.471, 30.000],
  ["M7", 310.471, 70.000],
  ["M7", 310.471, 110.000],
  ["M7", 310.471, 150.000],
  ["M7", 310.471, 190.000],
  ["M7", 320.775, 30.000],
  ["M7", 320.775, 70.000],
  ["M7", 320.775, 110.000],
  ["M7", 320.775, 150.000],
  ["M7", 320.775, 190.000],
  ["M7", 331.079, 30.000],
  ["M7", 331.079, 70.000],
  ["M7", 331.079, 110.000],
  ["M7", 331.079, 150.000],
  ["M7", 331.079, 190.000],
  ["M7", 341.383, 30.000],
  ["M7", 341.383, 70.000],
  ["M7", 341.383, 110.000],
  ["M7", 341.383, 150.000],
  ["M7", 341.383, 190.000],
  ["M7", 351.687, 30.000],
  ["M7", 351.687, 70.000],
  ["M7", 351.687, 110.000],
  ["M7", 351.687, 150.000],
  ["M7", 351.687, 190.000],
  ["M7", 361.991, 30.000],
  ["M7", 361.991, 70.000],
  ["M7", 361.991, 110.000],
  ["M7", 361.991, 150.000],
  ["M7", 361.991, 190.000]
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
