# =============================================================================
# attn_cluster.func.sdc : cluster top, functional mode
# =============================================================================
# Times in ps, capacitances in fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk  -period 888.9 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8   [get_clocks {clk pclk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional mode holds scan shift off, which also leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode uses the synchronized resets, not the scan bypass.
set_case_analysis 0 [get_ports scan_mode]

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
# clk and pclk are asynchronous. Every crossing goes through a synchronizer or
# a held bus, so only its wire and logic delay is bounded, to one core period.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The same crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Stream ports
# -----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]
set_input_delay  {*}$core -max 400 [get_ports {fill_valid fill_data* fill_addr* fill_last}]
set_output_delay {*}$core -max 445 [get_ports fill_ready]
set_input_delay  {*}$core -max 355 [get_ports {query_valid query_data* query_last}]
set_output_delay {*}$core -max 445 [get_ports query_ready]
set_input_delay  {*}$core -max 445 [get_ports out_ready]
set_output_delay {*}$core -max 445 [get_ports {out_valid out_data* out_last out_error}]
set_input_delay  {*}$core -min 0   [get_ports {fill_valid fill_data* fill_addr* fill_last query_valid query_data* query_last out_ready}]
set_output_delay {*}$core -min 0   [get_ports {fill_ready query_ready out_valid out_data* out_last out_error}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
set_input_delay {*}$core -max 100 [get_ports rst_n]
set_input_delay {*}$core -min 0   [get_ports rst_n]
set_input_delay {*}$apb  -max 100 [get_ports presetn]
set_input_delay {*}$apb  -min 0   [get_ports presetn]
# An input delay counts from its reference register's clock arrival, which
# -ignore_clock_latency leaves in the launch, so the bounds from the reset
# pins below add that arrival back. Before the tree it is 0.
# Synthesis knows no scenes, and one timer lists scenes by object, another
# by name.
proc latest_mean_arrival {clock} {
    set names {}
    if {[info commands ::sta::scenes] ne ""} {
        foreach scene [sta::scenes] {
            if {[catch {$scene name} name]} {
                set name $scene
            }
            lappend names $name
        }
    }
    if {[llength $names] < 2} {
        return [mean_clock_arrival $clock]
    }
    tcl::mathfunc::max 0.0 {*}[lmap name $names { mean_clock_arrival $clock $name }]
}
# rst_n asserts asynchronously and, through the core reset synchronizer's
# clear arcs, drops the ready and valid outputs at once. That assertion has
# no clock edge, so its way from pin to pin is bounded to one core period,
# on top of the output budget.
set_max_delay [expr {1333.9 + [latest_mean_arrival clk]}] -ignore_clock_latency -from [get_ports rst_n] -to [all_outputs]
# The same asynchronous paths have no hold relation to the core clock.
set_false_path -hold -from [get_ports rst_n] -to [all_outputs]
# presetn asserts asynchronously and, through the APB reset synchronizer's
# clear arcs, reaches core registers (the APB status synchronizers): that
# path is bounded like a crossing, to one core period.
set_max_delay [expr {888.9 + [latest_mean_arrival pclk]}] -ignore_clock_latency -from [get_ports presetn] -to [get_clocks clk]
# The same path into the core clock has no hold relation to it.
set_false_path -hold -from [get_ports presetn] -to [get_clocks clk]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# Scan ports carry nothing in functional mode and are timed in shift mode, so
# here they get a token budget only. The last scan chain holds the APB flops
# and shifts on pclk.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18}
set core_scan_in  [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set_input_delay  {*}$core -max 100 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out
set_input_delay  {*}$apb  -max 100 [get_ports {scan_in[19]}]
set_input_delay  {*}$apb  -min 0   [get_ports {scan_in[19]}]
set_output_delay {*}$apb  -max 100 [get_ports {scan_out[19]}]
set_output_delay {*}$apb  -min 0   [get_ports {scan_out[19]}]

# -----------------------------------------------------------------------------
# APB ports
# -----------------------------------------------------------------------------
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 4000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs
