# ----------------------------------------------------------------------------
# mrr_slice_fast.limits.toml
# Sign-off limits of the lookup slice, 1.25 GHz grade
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
max_delay_ns = 0.800

# Core clock, 1.25 GHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.800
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

# Slice share of the 3% static drop per rail. At the faster clock the top's
# drop grows to about 1.9% and the slice's to about 0.5%, so the slice gives
# 0.2 points of its share to the top
[limits]
ir_drop_pct = 0.8

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Each SRAM at 4 mW for 1.0625 GHz, scaled to the faster clock
[power]
macro_mw.fakeram7_64x256 = 4.71
macro_mw.fakeram_256x64  = 4.71

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The same slice outline as the 1.0625 GHz grade, so that either grade
# drops into the same top
[[goal]]
figure = "die_area_um2"
max    = 12520
