# =============================================================================
# power.sdc : clocks and port loads for the power measurement
# =============================================================================
# Times in ps, capacitances in fF, as the functional constraints give them.

create_clock -name clk  -period 888.9 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
