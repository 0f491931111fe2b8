set constraint_dir [file dirname [file normalize [info script]]]

# CLOCKS
create_clock -name core_clk -period 8.42 [get_ports core_clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# The flow reads this file again after clock tree synthesis with clock_tree_built set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# The flow may set scan_enable_free to leave scan_en and test_mode free, so that shift paths are
# buffered and repaired with the functional ones. Sign-off reads this file without it.
set scan_enable_free [expr {[info exists ::scan_enable_free] && $::scan_enable_free}]
if {!$scan_enable_free} {
  # Functional mode holds scan shift off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode keeps the reset synchronizers and SRAM enables in the path.
  set_case_analysis 0 [get_ports test_mode]
}

source $constraint_dir/electrical.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Vectors from the motion estimator
set vec_inputs [get_ports -filter "direction == input" vec_*]
set vec_outputs [get_ports -filter "direction == output" vec_*]
set_input_delay {*}$core_outside -max 3.4 $vec_inputs
set_input_delay {*}$core_outside -min 0.0 $vec_inputs
set_output_delay {*}$core_outside -max 3.4 $vec_outputs
set_output_delay {*}$core_outside -min 0.0 $vec_outputs

# Labels to the interpolator
set lab_inputs [get_ports -filter "direction == input" lab_*]
set lab_outputs [get_ports -filter "direction == output" lab_*]
set_input_delay {*}$core_outside -max 3.4 $lab_inputs
set_input_delay {*}$core_outside -min 0.0 $lab_inputs
set_output_delay {*}$core_outside -max 3.4 $lab_outputs
set_output_delay {*}$core_outside -min 0.0 $lab_outputs

# Boundary history to and from the memory client
set hist_inputs [get_ports -filter "direction == input" hist_*]
set hist_outputs [get_ports -filter "direction == output" hist_*]
set_input_delay {*}$core_outside -max 4.6 $hist_inputs
set_input_delay {*}$core_outside -min 0.0 $hist_inputs
set_output_delay {*}$core_outside -max 4.6 $hist_outputs
set_output_delay {*}$core_outside -min 0.0 $hist_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 9.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 9.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# Scan ports at a quarter of the period of their chain's clock. Chain 7 holds the reg_clk flops.
set core_scan_budget [expr {0.25 * 8.42}]
set reg_scan_budget [expr {0.25 * 20.0}]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
if {$scan_enable_free} {
  set_input_delay {*}$reg_outside -max $reg_scan_budget [get_ports scan_en] -add_delay
  set_input_delay {*}$reg_outside -min 0.0 [get_ports scan_en] -add_delay
  # A free scan_en is launched by each clock for its own flops only, because the tester
  # drives it for both chains alike. Paths that it would carry between the clocks are cut.
  set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
  set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
}
set_input_delay {*}$reg_outside -max $reg_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_outside -max $reg_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets are asserted asynchronously and reach only the two flops of their own reset
# synchronizer. Each is bounded to one period of its clock, and hold is not checked because the
# pin has no phase relation to the clock. The input delays only keep every input constrained
# (reg_rst_n takes the register port budget), and the bounds below replace their setup checks.
set_input_delay {*}$core_outside -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside -max 9.0 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0.0 [get_ports reg_rst_n]

# core_rst_n assertion into its synchronizer, within one core_clk period
set_max_delay 8.42 -ignore_clock_latency \
  -from [get_ports core_rst_n] -to [get_cells *u_core_reset_sync?stage*]
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells *u_core_reset_sync?stage*]

# reg_rst_n assertion into its synchronizer, within one reg_clk period
set_max_delay 20.0 -ignore_clock_latency \
  -from [get_ports reg_rst_n] -to [get_cells *u_reg_reset_sync?stage*]
set_false_path -hold -from [get_ports reg_rst_n] -to [get_cells *u_reg_reset_sync?stage*]

# Core reset assertion into the acknowledge reset synchronizer on reg_clk, within one core_clk
# period, so that the acknowledge synchronizer clears close behind the core acknowledge
set_max_delay 8.42 -ignore_clock_latency \
  -from [get_cells *u_core_reset_sync?stage2_q*] -to [get_cells *u_reg_port?u_ack_reset_sync?stage*]
set_false_path -hold \
  -from [get_cells *u_core_reset_sync?stage2_q*] -to [get_cells *u_reg_port?u_ack_reset_sync?stage*]

# PROJECTOR PHASE
# The projectors' phase digits load only between frames, and cur_set moves at
# least three cycles before a frame's first column entry, so the digits are
# settled a full cycle before any column uses them. An assertion in
# cand_window fails the testbench if a column entry ever meets digits that
# changed at the previous edge. Their paths into the window get two cycles.
set phase_digits [get_cells *u_cand_window?phase_digits*]
set_multicycle_path 2 -setup -from $phase_digits
set_multicycle_path 1 -hold -from $phase_digits

source $constraint_dir/crossings.sdc
