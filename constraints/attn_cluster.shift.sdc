# =============================================================================
# attn_cluster.shift.sdc : cluster top, scan shift mode
# =============================================================================
# Times in ps, capacitances in fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8   [get_clocks {clk pclk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift mode holds scan_en high, so every flop loads its scan input and every gate is open.
set_case_analysis 1 [get_ports scan_en]
# scan_mode bypasses the reset synchronizers, so the resets come straight from their ports.
set_case_analysis 1 [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
# The macro has a typical view only, so it takes twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------
# The chains stay within their clock, and the shift clocks are applied apart,
# so what crosses is bounded to one shift period for its wire and logic delay.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The same crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]
# The last scan chain holds the APB flops and shifts on pclk.
set core_chains  {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18}
set core_inputs  [concat [get_ports {rst_n fill_valid fill_data* fill_addr* fill_last query_valid query_data* query_last out_ready}] \
                         [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]]
set core_outputs [concat [get_ports {fill_ready query_ready out_valid out_data* out_last out_error}] \
                         [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]]
set apb_inputs   [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[19]}]
set apb_outputs  [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[19]}]
set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs
set_input_delay  {*}$apb  -max 4000 $apb_inputs
set_input_delay  {*}$apb  -min 0    $apb_inputs
set_output_delay {*}$apb  -max 4000 $apb_outputs
set_output_delay {*}$apb  -min 0    $apb_outputs
