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
  ["M7", 3.752, 170.000], ["M7", 14.184, 10.000], ["M7", 14.184, 50.000], ["M7", 14.184, 90.000],
  ["M7", 14.184, 130.000], ["M7", 14.184, 170.000], ["M7", 24.616, 10.000], ["M7", 24.616, 50.000],
  ["M7", 24.616, 90.000], ["M7", 24.616, 130.000], ["M7", 24.616, 170.000], ["M7", 35.048, 10.000],
  ["M7", 35.048, 50.000], ["M7", 35.048, 90.000], ["M7", 35.048, 130.000], ["M7", 35.048, 170.000],
  ["M7", 45.480, 10.000], ["M7", 45.480, 50.000], ["M7", 45.480, 90.000], ["M7", 45.480, 130.000],
  ["M7", 45.480, 170.000], ["M7", 55.912, 10.000], ["M7", 55.912, 50.000], ["M7", 55.912, 90.000],
  ["M7", 55.912, 130.000], ["M7", 55.912, 170.000], ["M7", 66.344, 10.000], ["M7", 66.344, 50.000],
  ["M7", 66.344, 90.000], ["M7", 66.344, 130.000], ["M7", 66.344, 170.000], ["M7", 76.776, 10.000],
  ["M7", 76.776, 50.000], ["M7", 76.776, 90.000], ["M7", 76.776, 130.000], ["M7", 76.776, 170.000],
  ["M7", 87.208, 10.000], ["M7", 87.208, 50.000], ["M7", 87.208, 90.000], ["M7", 87.208, 130.000],
  ["M7", 87.208, 170.000], ["M7", 91.600, 10.000], ["M7", 91.600, 50.000], ["M7", 91.600, 90.000],
  ["M7", 91.600, 130.000], ["M7", 97.640, 10.000], ["M7", 97.640, 50.000], ["M7", 97.640, 90.000],
  ["M7", 97.640, 130.000], ["M7", 97.640, 170.000], ["M7", 108.072, 10.000], ["M7", 108.072, 50.000],
  ["M7", 108.072, 90.000], ["M7", 108.072, 130.000], ["M7", 108.072, 170.000], ["M7", 118.504, 10.000],
  ["M7", 118.504, 50.000], ["M7", 118.504, 90.000], ["M7", 118.504, 130.000], ["M7", 118.504, 170.000],
  ["M7", 128.936, 10.000], ["M7", 128.936, 50.000], ["M7", 128.936, 90.000], ["M7", 128.936, 130.000],
  ["M7", 128.936, 170.000], ["M7", 139.368, 10.000], ["M7", 139.368, 50.000], ["M7", 139.368, 90.000],
  ["M7", 139.368, 130.000], ["M7", 139.368, 170.000], ["M7", 149.800, 10.000], ["M7", 149.800, 50.000],
  ["M7", 149.800, 90.000], ["M7", 149.800, 130.000], ["M7", 149.800, 170.000], ["M7", 160.232, 10.000],
  ["M7", 160.232, 50.000], ["M7", 160.232, 90.000], ["M7", 160.232, 130.000], ["M7", 160.232, 170.000],
  ["M7", 170.664, 10.000], ["M7", 170.664, 50.000], ["M7", 170.664, 90.000], ["M7", 170.664, 130.000],
  ["M7", 170.664, 170.000], ["M7", 181.096, 10.000], ["M7", 181.096, 50.000], ["M7", 181.096, 90.000],
  ["M7", 181.096, 130.000], ["M7", 181.096, 170.000], ["M7", 185.488, 10.000], ["M7", 185.488, 50.000],
  ["M7", 185.488, 90.000], ["M7", 185.488, 130.000], ["M7", 191.528, 10.000], ["M7", 191.528, 50.000],
  ["M7", 191.528, 90.000], ["M7", 191.528, 130.000], ["M7", 191.528, 170.000], ["M7", 201.960, 10.000],
  ["M7", 201.960, 50.000], ["M7", 201.960, 90.000], ["M7", 201.960, 130.000], ["M7", 201.960, 170.000],
  ["M7", 212.392, 10.000], ["M7", 212.392, 50.000], ["M7", 212.392, 90.000], ["M7", 212.392, 130.000],
  ["M7", 212.392, 170.000], ["M7", 222.824, 10.000], ["M7", 222.824, 50.000], ["M7", 222.824, 90.000],
  ["M7", 222.824, 130.000], ["M7", 222.824, 170.000], ["M7", 233.256, 10.000], ["M7", 233.256, 50.000],
  ["M7", 233.256, 90.000], ["M7", 233.256, 130.000], ["M7", 233.256, 170.000], ["M7", 243.688, 10.000],
  ["M7", 243.688, 50.000], ["M7", 243.688, 90.000], ["M7", 243.688, 130.000], ["M7", 243.688, 170.000],
  ["M7", 254.120, 10.000], ["M7", 254.120, 50.000], ["M7", 254.120, 90.000], ["M7", 254.120, 130.000],
  ["M7", 254.120, 170.000], ["M7", 264.552, 10.000], ["M7", 264.552, 50.000], ["M7", 264.552, 90.000],
  ["M7", 264.552, 130.000], ["M7", 264.552, 170.000], ["M7", 274.984, 10.000], ["M7", 274.984, 50.000],
  ["M7", 274.984, 90.000], ["M7", 274.984, 130.000], ["M7", 274.984, 170.000], ["M7", 279.376, 10.000],
  ["M7", 279.376, 50.000], ["M7", 279.376, 90.000], ["M7", 279.376, 130.000], ["M7", 285.416, 10.000],
  ["M7", 285.416, 50.000], ["M7", 285.416, 90.000], ["M7", 285.416, 130.000], ["M7", 285.416, 170.000],
  ["M7", 295.848, 10.000], ["M7", 295.848, 50.000], ["M7", 295.848, 90.000], ["M7", 295.848, 130.000],
  ["M7", 295.848, 170.000], ["M7", 306.280, 10.000], ["M7", 306.280, 50.000], ["M7", 306.280, 90.000],
  ["M7", 306.280, 130.000], ["M7", 306.280, 170.000], ["M7", 316.712, 10.000], ["M7", 316.712, 50.000],
  ["M7", 316.712, 90.000], ["M7", 316.712, 130.000], ["M7", 316.712, 170.000], ["M7", 327.144, 10.000],
  ["M7", 327.144, 50.000], ["M7", 327.144, 90.000], ["M7", 327.144, 130.000], ["M7", 327.144, 170.000],
  ["M7", 337.576, 10.000], ["M7", 337.576, 50.000], ["M7", 337.576, 90.000], ["M7", 337.576, 130.000],
  ["M7", 337.576, 170.000], ["M7", 348.008, 10.000], ["M7", 348.008, 50.000], ["M7", 348.008, 90.000],
  ["M7", 348.008, 130.000], ["M7", 348.008, 170.000], ["M7", 358.440, 10.000], ["M7", 358.440, 50.000],
  ["M7", 358.440, 90.000], ["M7", 358.440, 130.000], ["M7", 358.440, 170.000], ["M7", 368.872, 10.000],
  ["M7", 368.872, 50.000], ["M7", 368.872, 90.000], ["M7", 368.872, 130.000], ["M7", 368.872, 170.000]
]
sources.VSS = [
  ["M7", 3.080, 30.000], ["M7", 3.080, 70.000], ["M7", 3.080, 110.000], ["M7", 3.080, 150.000],
  ["M7", 3.080, 190.000], ["M7", 13.512, 30.000], ["M7", 13.512, 70.000], ["M7", 13.512, 110.000],
  ["M7", 13.512, 150.000], ["M7", 13.512, 190.000], ["M7", 23.944, 30.000], ["M7", 23.944, 70.000],
  ["M7", 23.944, 110.000], ["M7", 23.944, 150.000], ["M7", 23.944, 190.000], ["M7", 34.376, 30.000],
  ["M7", 34.376, 70.000], ["M7", 34.376, 110.000], ["M7", 34.376, 150.000], ["M7", 34.376, 190.000],
  ["M7", 44.808, 30.000], ["M7", 44.808, 70.000], ["M7", 44.808, 110.000], ["M7", 44.808, 150.000],
  ["M7", 44.808, 190.000], ["M7", 55.240, 30.000], ["M7", 55.240, 70.000], ["M7", 55.240, 110.000],
  ["M7", 55.240, 150.000], ["M7", 55.240, 190.000], ["M7", 65.672, 30.000], ["M7", 65.672, 70.000],
  ["M7", 65.672, 110.000], ["M7", 65.672, 150.000], ["M7", 65.672, 190.000], ["M7", 76.104, 30.000],
  ["M7", 76.104, 70.000], ["M7", 76.104, 110.000], ["M7", 76.104, 150.000], ["M7", 76.104, 190.000],
  ["M7", 86.536, 30.000], ["M7", 86.536, 70.000], ["M7", 86.536, 110.000], ["M7", 86.536, 150.000],
  ["M7", 86.536, 190.000], ["M7", 92.304, 30.000], ["M7", 92.304, 70.000], ["M7", 92.304, 110.000],
  ["M7", 92.304, 150.000], ["M7", 96.968, 30.000], ["M7", 96.968, 70.000], ["M7", 96.968, 110.000],
  ["M7", 96.968, 150.000], ["M7", 96.968, 190.000], ["M7", 107.400, 30.000], ["M7", 107.400, 70.000],
  ["M7", 107.400, 110.000], ["M7", 107.400, 150.000], ["M7", 107.400, 190.000], ["M7", 117.832, 30.000],
  ["M7", 117.832, 70.000], ["M7", 117.832, 110.000], ["M7", 117.832, 150.000], ["M7", 117.832, 190.000],
  ["M7", 128.264, 30.000], ["M7", 128.264, 70.000], ["M7", 128.264, 110.000], ["M7", 128.264, 150.000],
  ["M7", 128.264, 190.000], ["M7", 138.696, 30.000], ["M7", 138.696, 70.000], ["M7", 138.696, 110.000],
  ["M7", 138.696, 150.000], ["M7", 138.696, 190.000], ["M7", 149.128, 30.000], ["M7", 149.128, 70.000],
  ["M7", 149.128, 110.000], ["M7", 149.128, 150.000], ["M7", 149.128, 190.000], ["M7", 159.560, 30.000],
  ["M7", 159.560, 70.000], ["M7", 159.560, 110.000], ["M7", 159.560, 150.000], ["M7", 159.560, 190.000],
  ["M7", 169.992, 30.000], ["M7", 169.992, 70.000], ["M7", 169.992, 110.000], ["M7", 169.992, 150.000],
  ["M7", 169.992, 190.000], ["M7", 180.424, 30.000], ["M7", 180.424, 70.000], ["M7", 180.424, 110.000],
  ["M7", 180.424, 150.000], ["M7", 180.424, 190.000], ["M7", 186.192, 30.000], ["M7", 186.192, 70.000],
  ["M7", 186.192, 110.000], ["M7", 186.192, 150.000], ["M7", 190.856, 30.000], ["M7", 190.856, 70.000],
  ["M7", 190.856, 110.000], ["M7", 190.856, 150.000], ["M7", 190.856, 190.000], ["M7", 201.288, 30.000],
  ["M7", 201.288, 70.000], ["M7", 201.288, 110.000], ["M7", 201.288, 150.000], ["M7", 201.288, 190.000],
  ["M7", 211.720, 30.000], ["M7", 211.720, 70.000], ["M7", 211.720, 110.000], ["M7", 211.720, 150.000],
  ["M7", 211.720, 190.000], ["M7", 222.152, 30.000], ["M7", 222.152, 70.000], ["M7", 222.152, 110.000],
  ["M7", 222.152, 150.000], ["M7", 222.152, 190.000], ["M7", 232.584, 30.000], ["M7", 232.584, 70.000],
  ["M7", 232.584, 110.000], ["M7", 232.584, 150.000], ["M7", 232.584, 190.000], ["M7", 243.016, 30.000],
  ["M7", 243.016, 70.000], ["M7", 243.016, 110.000], ["M7", 243.016, 150.000], ["M7", 243.016, 190.000],
  ["M7", 253.448, 30.000], ["M7", 253.448, 70.000], ["M7", 253.448, 110.000], ["M7", 253.448, 150.000],
  ["M7", 253.448, 190.000], ["M7", 263.880, 30.000], ["M7", 263.880, 70.000], ["M7", 263.880, 110.000],
  ["M7", 263.880, 150.000], ["M7", 263.880, 190.000], ["M7", 274.312, 30.000], ["M7", 274.312, 70.000],
  ["M7", 274.312, 110.000], ["M7", 274.312, 150.000], ["M7", 274.312, 190.000], ["M7", 280.080, 30.000],
  ["M7", 280.080, 70.000], ["M7", 280.080, 110.000], ["M7", 280.080, 150.000], ["M7", 284.744, 30.000],
  ["M7", 284.744, 70.000], ["M7", 284.744, 110.000], ["M7", 284.744, 150.000], ["M7", 284.744, 190.000],
  ["M7", 295.176, 30.000], ["M7", 295.176, 70.000], ["M7", 295.176, 110.000], ["M7", 295.176, 150.000],
  ["M7", 295.176, 190.000], ["M7", 305.608, 30.000], ["M7", 305.608, 70.000], ["M7", 305.608, 110.000],
  ["M7", 305.608, 150.000], ["M7", 305.608, 190.000], ["M7", 316.040, 30.000], ["M7", 316.040, 70.000],
  ["M7", 316.040, 110.000], ["M7", 316.040, 150.000], ["M7", 316.040, 190.000], ["M7", 326.472, 30.000],
  ["M7", 326.472, 70.000], ["M7", 326.472, 110.000], ["M7", 326.472, 150.000], ["M7", 326.472, 190.000],
  ["M7", 336.904, 30.000], ["M7", 336.904, 70.000], ["M7", 336.904, 110.000], ["M7", 336.904, 150.000],
  ["M7", 336.904, 190.000], ["M7", 347.336, 30.000], ["M7", 347.336, 70.000], ["M7", 347.336, 110.000],
  ["M7", 347.336, 150.000], ["M7", 347.336, 190.000], ["M7", 357.768, 30.000], ["M7", 357.768, 70.000],
  ["M7", 357.768, 110.000], ["M7", 357.768, 150.000], ["M7", 357.768, 190.000], ["M7", 368.200, 30.000],
  ["M7", 368.200, 70.000], ["M7", 368.200, 110.000], ["M7", 368.200, 150.000], ["M7", 368.200, 190.000]
]
