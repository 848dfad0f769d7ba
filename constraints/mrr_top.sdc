# ============================================================================
# mrr_top.sdc
# Registry top constraints for func and shift
# ============================================================================

# Times in ps, loads in fF. SIGNOFF_MODE selects the mode, func by default.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# SPEED_GRADE selects the grade's core clock and port budgets: 1.0625 GHz
# unless it names 1.25 GHz (specification, section on speed grades)
if {[info exists ::SPEED_GRADE]} {
  set grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
  set grade $::env(SPEED_GRADE)
} else {
  set grade 1.0625
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The grade's core period also bounds the crossings below
switch -- $grade {
  1.0625  { set grade_period 941 }
  1.25    { set grade_period 800 }
  default { error "SPEED_GRADE $grade is neither 1.0625 nor 1.25" }
}
if {$mode eq "shift"} {
  set core_period 10000
  set port_period 10000
} else {
  set core_period $grade_period
  set port_period 5000
}

create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name reg_clk -period $port_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk reg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  # Shift mode: scan enable and test mode held at 1
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
  # Functional mode: scan enable and test mode held at 0
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

# The limits give no drive or load: a BUFx2 drives every input and each
# output carries 10 fF. The views of a block are written without them.
if {![info exists ::flow_timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# Request and response ports (clk)
# ----------------------------------------------------------------------------

set request_in   [get_ports {req*_valid req*_addr* req*_op* req*_tenant* req*_tag* rsp*_credit}]
set response_out [get_ports {req*_ready rsp*_valid rsp*_tag* rsp*_status* rsp*_endpoint*}]

# The chip's share of the period: 425 ps in and 375 ps out at 1.0625 GHz,
# the same share of 800 ps, rounded up, at 1.25 GHz
if {$mode eq "func" && $grade eq "1.25"} {
  set request_budget  362
  set response_budget 319
} elseif {$mode eq "func"} {
  set request_budget  425
  set response_budget 375
} else {
  set request_budget  4000
  set response_budget 4000
}

set_input_delay  {*}$core_outside -max $request_budget  $request_in
set_input_delay  {*}$core_outside -min 0                $request_in
set_output_delay {*}$core_outside -max $response_budget $response_out
set_output_delay {*}$core_outside -min 0                $response_out

# ----------------------------------------------------------------------------
# Register port (reg_clk)
# ----------------------------------------------------------------------------

# The inputs reach the core through the crossings below, so their bound
# there replaces a budget against reg_clk. Like the resets they take a plain
# zero, since a reference pin would add the mean clock arrival to a bound
# that counts no clock latency. reg_req also feeds the port's own history of
# it on reg_clk, and that path keeps the one-period bound, well inside the
# 2.5 ns budget.
set register_in  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]

set_input_delay  -clock reg_clk 0           $register_in
set_output_delay {*}$port_outside -max 2500 $register_out
set_output_delay {*}$port_outside -min 0    $register_out

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Scan ports take 40% of the core period at each end, 4 ns in shift. The
# top's chain 4 starts on clk flops and leaves from reg_clk flops.
set scan_budget   [expr {0.4 * $core_period}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set port_scan_out [get_ports {scan_out[4]}]

set_input_delay  {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0            [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0            $core_scan_out
set_output_delay {*}$port_outside -max $scan_budget $port_scan_out
set_output_delay {*}$port_outside -min 0            $port_scan_out

# Chain 4 crosses once, from clk to reg_clk, so that in shift the later
# tree launches and the earlier one captures. Its other links are timed in
# func like any path, so that hold repair covers them for shift too. The
# synthesised netlist has no scan flops yet.
set port_scan_data [get_pins -quiet {u_reg_port.reg_*/SI u_reg_port.u_ack_sync.*/SI u_port_reset.*/SI}]
if {$mode eq "func" && [llength $port_scan_data]} {
  # The chain's crossing into the register-port flops, bounded to one period
  set_max_delay $grade_period -ignore_clock_latency -from [get_clocks clk] -to $port_scan_data
  # No hold check on the chain's crossing
  set_false_path -hold -from [get_clocks clk] -to $port_scan_data
}

# ----------------------------------------------------------------------------
# Crossings between reg_clk and clk
# ----------------------------------------------------------------------------

# The request enters the core through a two-flop synchroniser
set_max_delay $grade_period -ignore_clock_latency -from [get_ports reg_req]
# No hold check into the request synchroniser. The history on reg_clk keeps
# its hold check.
set_false_path -hold -from [get_ports reg_req] -to [get_pins {u_reg_port.u_request_sync.meta_q*/D}]

# Write enable, address and data are held while the request is high and
# are sampled by the core only after the synchronised request
set_max_delay $grade_period -ignore_clock_latency -from [get_ports {reg_we reg_addr* reg_wdata*}]
# No hold check on the held register-port fields
set_false_path -hold -from [get_ports {reg_we reg_addr* reg_wdata*}]

# The core acknowledge returns through a two-flop synchroniser. Like the
# read data below, the bound starts at the core's register.
set_max_delay $grade_period -ignore_clock_latency -from [get_cells {u_reg_decode.ack_core*}] \
  -to [get_pins {u_reg_port.u_ack_sync.meta_q*/D}]
# No hold check into the acknowledge synchroniser
set_false_path -hold -from [get_cells {u_reg_decode.ack_core*}] -to [get_pins {u_reg_port.u_ack_sync.meta_q*/D}]

# Read data changes only when an access finishes and has no reset, so it is
# held past the acknowledge and captured on the rising synchronised
# acknowledge. The bound starts at the core's read-data registers, since in
# shift the resets on clk reach the same pins.
set_max_delay $grade_period -ignore_clock_latency -from [get_cells {u_reg_decode.rdata_core*}] \
  -to [get_pins {u_reg_port.reg_rdata*/D}]
# No hold check on the qualified read-data capture
set_false_path -hold -from [get_cells {u_reg_decode.rdata_core*}] -to [get_pins {u_reg_port.reg_rdata*/D}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# In func the raw resets are asynchronous and enter two-flop synchronisers
# in each domain and in each slice. In shift the tester drives them with
# the clocks, which run in phase, and test_mode passes them straight to the
# flops, so they are timed as inputs there. Both are timed against clk,
# whose tree is the later, so that the register-port flops hold as well.
if {$mode eq "func"} {
  # Plain zero on each clock: a reference pin would add the mean clock
  # arrival, which the latency-free bound below must not count
  set_input_delay -clock clk     0 [get_ports rst_n]
  set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
  # Asynchronous resets, bounded to one core period instead of timed
  set_max_delay $grade_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
  # No hold check on the asynchronous reset inputs
  set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
} else {
  set_input_delay {*}$core_outside -max $scan_budget [get_ports {rst_n reg_rst_n}]
  set_input_delay {*}$core_outside -min 0            [get_ports {rst_n reg_rst_n}]
}
