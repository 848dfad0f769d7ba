# ----------------------------------------------------------------------------
# mrr_slice.limits.toml
# Sign-off limits of the lookup slice
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Planned 25,000 placed cells, held at twice that
cells = 50000

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

[timing]
# Crossings and asynchronous inputs, one core period
max_delay_ns = 0.941

# Core clock, 1.0625 GHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.010, 0.028]

# Scan shift, 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.028]

# ----------------------------------------------------------------------------
# Power and layers
# ----------------------------------------------------------------------------

# Slice share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Each SRAM taken at 4 mW
[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_256x64  = 4.0

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The slice outline that 52% utilisation gives, 88.8 x 139.6 um at RTL
# freeze, with 1% for track snapping
[[goal]]
figure = "die_area_um2"
max    = 12520
