# ============================================================================
# lenc_func.sdc : functional-mode constraints of lenc
# ============================================================================
# Times in ps, capacitances in fF.

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk_core -period 1000 [get_ports clk_core]

# clk_reg is divided by two outside the block and rises with every other
# rising edge of clk_core, so it is timed as a clock generated from the
# clk_core port, synchronous with it.
create_generated_clock -name clk_reg -source [get_ports clk_core] -divide_by 2 [get_ports clk_reg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clock ports may arrive up to 20 ps apart, the largest skew that
# chip assembly must hold between them. A path between the domains sees all
# of it, so it is added to the uncertainty of those paths.
set port_skew 20
set_clock_uncertainty -setup [expr {30 + $port_skew}] -from clk_core -to clk_reg
set_clock_uncertainty -setup [expr {30 + $port_skew}] -from clk_reg  -to clk_core
set_clock_uncertainty -hold  [expr {8 + $port_skew}]  -from clk_core -to clk_reg
set_clock_uncertainty -hold  [expr {8 + $port_skew}]  -from clk_reg  -to clk_core

# ============================================================================
# Mode
# ============================================================================
# Scan is off in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers, loads and derates
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The kit's macro views are typical only, so they take twice the derate.
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late  1.10 -cell_delay $macros

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg  [at_mean_arrival clk_reg]

# Data in and descriptors
set data_in  [get_ports -filter "direction == input"  {din_* desc_*}]
set data_out [get_ports -filter "direction == output" {din_* desc_*}]
set_input_delay  {*}$core -max 400 $data_in
set_input_delay  {*}$core -min 0   $data_in
set_output_delay {*}$core -max 400 $data_out
set_output_delay {*}$core -min 0   $data_out

# Stream outputs
set stream_in  [get_ports -filter "direction == input"  stream*]
set stream_out [get_ports -filter "direction == output" stream*]
set_input_delay  {*}$core -max 400 $stream_in
set_input_delay  {*}$core -min 0   $stream_in
set_output_delay {*}$core -max 400 $stream_out
set_output_delay {*}$core -min 0   $stream_out

# Pass-through
set_input_delay  {*}$core -max 550 [get_ports llr_in*]
set_input_delay  {*}$core -min 0   [get_ports llr_in*]
set_output_delay {*}$core -max 550 [get_ports llr_out*]
set_output_delay {*}$core -min 0   [get_ports llr_out*]

# Registers
set axi_in  [get_ports -filter "direction == input"  axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$reg -max 900 $axi_in
set_input_delay  {*}$reg -min 0   $axi_in
set_output_delay {*}$reg -max 900 $axi_out
set_output_delay {*}$reg -min 0   $axi_out

# Scan, at 40% of the period of each chain's clock
set core_chains  {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set scan_in_core [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set scan_out_core [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay  {*}$core -max 400 $scan_in_core
set_input_delay  {*}$core -min 0   $scan_in_core
set_output_delay {*}$core -max 400 $scan_out_core
set_output_delay {*}$core -min 0   $scan_out_core
set_input_delay  {*}$reg  -max 800 [get_ports {scan_in[15]}]
set_input_delay  {*}$reg  -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$reg  -max 800 [get_ports {scan_out[15]}]
set_output_delay {*}$reg  -min 0   [get_ports {scan_out[15]}]
set_input_delay  {*}$core -max 400 [get_ports scan_en]
set_input_delay  {*}$core -min 0   [get_ports scan_en]

# ============================================================================
# Resets
# ============================================================================
# The reset pins are asynchronous and reach only the clears of the reset
# synchronizers. Their assertion is bounded to one cycle of the domain's own
# clock, and release is timed by the synchronizer, so hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
