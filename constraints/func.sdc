# Times in ps, capacitances in fF.

# CORE CLOCK
# The base runs at 952 ps. A faster grade's constraints set clk_period before sourcing this file.
if {![info exists clk_period]} {
  set clk_period 952
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 29 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# RING CLOCK
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 29 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# MODE
# Functional mode holds the scan enable low, so every scan flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds scan mode low, so the reset comes from its synchronizer.
set_case_analysis 0 [get_ports scan_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT DELAYS
# Budgets count from the mean clock arrival at the registers, which the helper finds once the tree is built.
# Revision B's constraints set tighter attribute and export budgets before sourcing this file.
if {![info exists attr_budget]} {
  set attr_budget 0.40
}
if {![info exists export_budget]} {
  set export_budget 0.45
}
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ATTRIBUTE INPUT
set attr_inputs [get_ports {attr_valid attr_data[*] attr_last}]
set_input_delay -max [expr {$attr_budget * $clk_period}] {*}$core $attr_inputs
set_input_delay -min 0 {*}$core $attr_inputs
set_output_delay -max [expr {$attr_budget * $clk_period}] {*}$core [get_ports attr_ready]
set_output_delay -min 0 {*}$core [get_ports attr_ready]

# STATE LOAD
set ld_inputs [get_ports {ld_valid ld_addr[*] ld_data[*] ld_last}]
set_input_delay -max [expr {0.40 * $clk_period}] {*}$core $ld_inputs
set_input_delay -min 0 {*}$core $ld_inputs
set_output_delay -max [expr {0.40 * $clk_period}] {*}$core [get_ports ld_ready]
set_output_delay -min 0 {*}$core [get_ports ld_ready]

# EXPORT
# exp_ready is the one input without a register at the edge. It drives the enables of the export port's output and
# skid registers directly.
set exp_outputs [get_ports {exp_valid exp_data[*] exp_last}]
set_input_delay -max [expr {$export_budget * $clk_period}] {*}$core [get_ports exp_ready]
set_input_delay -min 0 {*}$core [get_ports exp_ready]
set_output_delay -max [expr {$export_budget * $clk_period}] {*}$core $exp_outputs
set_output_delay -min 0 {*}$core $exp_outputs

# SCAN
set scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay -max [expr {0.40 * $clk_period}] {*}$core $scan_inputs
set_input_delay -min 0 {*}$core $scan_inputs
set_output_delay -max [expr {0.40 * $clk_period}] {*}$core $scan_outputs
set_output_delay -min 0 {*}$core $scan_outputs

# Chain 16 runs on the ring clock.
set_input_delay -max [expr {0.40 * $ring_period}] {*}$ring [get_ports scan_in[16]]
set_input_delay -min 0 {*}$ring [get_ports scan_in[16]]
set_output_delay -max [expr {0.40 * $ring_period}] {*}$ring [get_ports scan_out[16]]
set_output_delay -min 0 {*}$ring [get_ports scan_out[16]]

# REGISTER RING
set ring_inputs [get_ports {ring_in[*] ring_in_valid ring_in_start}]
set ring_outputs [get_ports {ring_out[*] ring_out_valid ring_out_start}]
set_input_delay -max [expr {0.40 * $ring_period}] {*}$ring $ring_inputs
set_input_delay -min 0 {*}$ring $ring_inputs
set_output_delay -max [expr {0.40 * $ring_period}] {*}$ring $ring_outputs
set_output_delay -min 0 {*}$ring $ring_outputs

# RESETS
# rst_n is asynchronous to every clock and only clears the core reset synchronizer, so its delay is bounded to one
# core clock period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to any clock, because the synchronizer's two stages time its release.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous to every clock and clears the ring reset synchronizer, so it gets the same bound.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no hold relation to any clock, because the synchronizer's two stages time its release.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Each crossing from clk enters a two-flop synchronizer or a register that the
# ring handshake holds still, so only the skew between its bits matters, which one core period bounds.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks, because the synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The crossings from ring_clk are synchronizers and handshake-held frame registers too, bounded in the same way.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, because the synchronizers take any arrival.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
