# ============================================================================
# mrr_slice.sdc
# Lookup slice constraints for func and shift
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
# Clock
# ----------------------------------------------------------------------------

# The grade's core period bounds the crossings too
switch -- $grade {
  1.0625  { set core_period 941 }
  1.25    { set core_period 800 }
  default { error "SPEED_GRADE $grade is neither 1.0625 nor 1.25" }
}
if {$mode eq "shift"} {
  set period 10000
} else {
  set period $core_period
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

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

# No drive or load is given for the slice pins. A BUFx2 and 10 fF stand for
# the top's wire and its one buffer.
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

# Left out when the timing views are written, since the view would count
# the clock driver into every arc
if {![info exists ::flow_timing_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 $outputs

# ----------------------------------------------------------------------------
# Request and response ports
# ----------------------------------------------------------------------------

# The top budgets are 425 ps in and 375 ps out from its mean clock arrival
# at 1.0625 GHz, and 362 and 319 ps at 1.25 GHz. Between the top pin and
# the slice pin lie about 40 ps of wire and one buffer. The top's own flops
# are delayed to the slices' latency, so the offset between the two mean
# arrivals is taken as 0 at this stage.
#   1.0625 GHz: input = 425 + 40 + 0 = 465, output = 375 + 40 + 0 = 415
#   1.25 GHz:   input = 362 + 40 + 0 = 402, output = 319 + 40 + 0 = 359
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set request_in   [get_ports {req_valid req_addr* req_op* req_tenant* req_tag* rsp_credit}]
set response_out [get_ports {req_ready rsp_valid rsp_tag* rsp_status* rsp_endpoint*}]

if {$mode eq "func"} {
  if {$grade eq "1.25"} {
    set request_budget  402
    set response_budget 359
  } else {
    set request_budget  465
    set response_budget 415
  }
  set_input_delay  {*}$outside -max $request_budget  $request_in
  set_input_delay  {*}$outside -min 0                $request_in
  set_output_delay {*}$outside -max $response_budget $response_out
  set_output_delay {*}$outside -min 0                $response_out
} else {
  set_input_delay  {*}$outside -max 4000 $request_in
  set_input_delay  {*}$outside -min 0    $request_in
  set_output_delay {*}$outside -max 4000 $response_out
  set_output_delay {*}$outside -min 0    $response_out
}

# ----------------------------------------------------------------------------
# Update bus and log
# ----------------------------------------------------------------------------

# The update bus leaves flops of the top's engine at the north centre and
# crosses up to 250 um to the farthest slice, and the log goes to flops of
# the top's log queues. Each side takes half the period, and the slice
# registers both at its boundary.
set update_in [get_ports {upd_valid upd_cmd* upd_index* upd_data* upd_reserve}]
set log_out   [get_ports {log_valid log_data*}]

# The bus is launched by the engine's flops, whose clock-to-output and wire
# bring it to a slice pin at least 29 ps after the slice's mean clock
# arrival at FF (run 016, flat). The hold budget takes 15 of them.
set inner_budget [expr {0.5 * $period}]
set update_hold  15
set_input_delay  {*}$outside -max $inner_budget $update_in
set_input_delay  {*}$outside -min $update_hold  $update_in
set_output_delay {*}$outside -max $inner_budget $log_out
set_output_delay {*}$outside -min 0             $log_out

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Scan ports take 40% of the period at each end, 4 ns in shift
set scan_in_ports  [get_ports scan_in]
set scan_out_ports [get_ports scan_out]
set scan_budget    [expr {0.4 * $period}]

set_input_delay  {*}$outside -max $scan_budget $scan_in_ports
set_input_delay  {*}$outside -min 0            $scan_in_ports
set_output_delay {*}$outside -max $scan_budget $scan_out_ports
set_output_delay {*}$outside -min 0            $scan_out_ports

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# In func the raw reset is asynchronous to clk and enters the two-flop
# synchroniser. In shift the tester drives it with the clocks, and test_mode
# passes it straight to the flops, so it is timed as an input there.
if {$mode eq "func"} {
  # Plain zero on the clock: a reference pin would add the mean clock
  # arrival, which the latency-free bound below must not count
  set_input_delay -clock clk 0 [get_ports rst_n]
  # Asynchronous reset, bounded to one period instead of timed
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
  # No hold check on the asynchronous reset input
  set_false_path -hold -from [get_ports rst_n]
} else {
  set_input_delay {*}$outside -max [expr {0.4 * $period}] [get_ports rst_n]
  set_input_delay {*}$outside -min 0 [get_ports rst_n]
}
