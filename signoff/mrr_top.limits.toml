# ----------------------------------------------------------------------------
# mrr_top.limits.toml
# Sign-off limits of the registry top level
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Planned 14,000 placed cells, held at twice that
cells = 28000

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

# Register-port clock, 200 MHz, asynchronous to clk
[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.028]

# Scan shift, 100 MHz on both clocks
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.028]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Request interfaces, both handshake directions
[[timing.port]]
name      = "req*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.375]

# Response interfaces, credit return included
[[timing.port]]
name      = "rsp*"
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.375]

# Register port, 2.5 ns each way
[[timing.port]]
name      = "reg_req"
modes     = ["func"]
input_ns  = [0.0, 2.5]

[[timing.port]]
name      = "reg_we"
modes     = ["func"]
input_ns  = [0.0, 2.5]

[[timing.port]]
name      = "reg_addr*"
modes     = ["func"]
input_ns  = [0.0, 2.5]

[[timing.port]]
name      = "reg_wdata*"
modes     = ["func"]
input_ns  = [0.0, 2.5]

[[timing.port]]
name      = "reg_ack"
modes     = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = "reg_rdata*"
modes     = ["func"]
output_ns = [0.0, 2.5]

# ----------------------------------------------------------------------------
# Power and layers
# ----------------------------------------------------------------------------

# Top share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Each SRAM taken at 4 mW
[power]
macro_mw.fakeram_256x64 = 4.0

# ----------------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------------

# One lookup a cycle in each of four slices, 4.25 G lookups/s at 1.0625 GHz
[[goal]]
figure = "bench_lookups_per_cycle"
min    = 4.0

# Request to response without contention
[[goal]]
figure = "bench_latency_cycles"
max    = 12

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Four slices at 52% utilisation in a row with their channels, and the
# north strip, 377.1 x 199.8 um at RTL freeze, with 1% for track snapping
[[goal]]
figure = "die_area_um2"
max    = 76100
