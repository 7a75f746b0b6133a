# ============================================================================
# lenc_shift.sdc : scan shift constraints of lenc
# ============================================================================
# Times in ps, capacitances in fF.

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk_core -period 5000 [get_ports clk_core]

# In shift both clock ports carry the one 200 MHz scan clock of the tester,
# so clk_reg is timed as an undivided copy of it.
create_generated_clock -name clk_reg -source [get_ports clk_core] -divide_by 1 [get_ports clk_reg]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The two clock ports may arrive up to 20 ps apart, as in functional mode,
# so paths between the domains take that skew on top.
set port_skew 20
set_clock_uncertainty -setup [expr {30 + $port_skew}] -from clk_core -to clk_reg
set_clock_uncertainty -setup [expr {30 + $port_skew}] -from clk_reg  -to clk_core
set_clock_uncertainty -hold  [expr {8 + $port_skew}]  -from clk_core -to clk_reg
set_clock_uncertainty -hold  [expr {8 + $port_skew}]  -from clk_reg  -to clk_core

# ============================================================================
# Mode
# ============================================================================
# Shift holds test mode and the scan enable on.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Every port at 40% of the shift period, on the clock of its logic
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg  [at_mean_arrival clk_reg]
set budget 2000

set reg_inputs  [get_ports -filter "direction == input"  {axi_* scan_in[15]}]
set reg_outputs [get_ports -filter "direction == output" {axi_* scan_out[15]}]
set_input_delay  {*}$reg -max $budget $reg_inputs
set_input_delay  {*}$reg -min 0       $reg_inputs
set_output_delay {*}$reg -max $budget $reg_outputs
set_output_delay {*}$reg -min 0       $reg_outputs

set core_chains   {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set core_inputs   [get_ports -filter "direction == input" {din_* desc_* stream* llr_in* test_mode}]
set core_inputs   [concat $core_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs  [get_ports -filter "direction == output" {din_* desc_* stream* llr_out*}]
set core_outputs  [concat $core_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]
set_input_delay  {*}$core -max $budget $core_inputs
set_input_delay  {*}$core -min 0       $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0       $core_outputs

set_input_delay  {*}$core -max $budget [get_ports scan_en]
set_input_delay  {*}$core -min 0       [get_ports scan_en]

# ============================================================================
# Resets
# ============================================================================
# Test mode holds both reset synchronizers released, so the reset pins reach
# no register in shift. They keep a budget like every other input.
set_input_delay  {*}$core -max $budget [get_ports rst_core_n]
set_input_delay  {*}$core -min 0       [get_ports rst_core_n]
set_input_delay  {*}$reg  -max $budget [get_ports rst_reg_n]
set_input_delay  {*}$reg  -min 0       [get_ports rst_reg_n]
