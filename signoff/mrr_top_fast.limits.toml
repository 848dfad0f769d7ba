# ----------------------------------------------------------------------------
# mrr_top_fast.limits.toml
# Sign-off limits of the registry top level, 1.25 GHz grade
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
max_delay_ns = 0.800

# Core clock, 1.25 GHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.800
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

# The external share of the period is that of the 1.0625 GHz grade: 425 ps
# of 941 ps in and 375 ps out, rounded up
[[timing.port]]
name      = "req*"
modes     = ["func"]
input_ns  = [0.0, 0.362]
output_ns = [0.0, 0.319]

[[timing.port]]
name      = "rsp*"
modes     = ["func"]
input_ns  = [0.0, 0.362]
output_ns = [0.0, 0.319]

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

# Top share of the 3% static drop per rail, with 0.2 points taken from the
# slice's share at the faster clock
[limits]
ir_drop_pct = 2.2

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Each SRAM at 4 mW for 1.0625 GHz, scaled to the faster clock
[power]
macro_mw.fakeram_256x64 = 4.71

# ----------------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------------

# One lookup a cycle in each of four slices, 5.0 G lookups/s at 1.25 GHz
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

# The same die as the 1.0625 GHz grade, so that the chip takes either grade
[[goal]]
figure = "die_area_um2"
max    = 76100
