# tcd_top, scan shift mode

# Both clocks shift their own chains at 25 MHz
create_clock -name sym_clk -period 40.0 [get_ports sym_clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.24 [get_clocks {sym_clk apb_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {sym_clk apb_clk}]

# While the chains shift, scan_en and scan_mode are high (clock gates open,
# reset synchronisers bypassed) and the tester holds both resets released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports sym_rst_n]
set_case_analysis 1 [get_ports apb_rst_n]

# Drivers and loads as in functional mode
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# The SRAM's view states the limit of its read data as 6.4e-14 pF, while its
# delay tables run to 0.064 pF: the limit is 64 fF written in farads. These
# pins are held to 64 fF here instead.
set_max_capacitance 0.064 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist"] -filter "direction == output"]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

source /opt/signoff/sdc.tcl
set symbol [at_mean_arrival sym_clk]
set apb [at_mean_arrival apb_clk]

# Chain ends and functional pins, half the shift cycle outside on either side
set symbol_inputs [get_ports {eq*_valid eq*_data[*] adc_in[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set symbol_outputs [get_ports {pcs*_valid pcs*_data[*] adc_out[*]}]
set_input_delay {*}$symbol -max 20.0 $symbol_inputs
set_input_delay {*}$symbol -min 0.0 $symbol_inputs
set_output_delay {*}$symbol -max 20.0 $symbol_outputs
set_output_delay {*}$symbol -min 0.0 $symbol_outputs
set_input_delay {*}$apb -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[8]}]

# The APB pins keep their functional budgets, since the response is decoded
# from the address in the access cycle itself
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 16.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 16.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Each chain ends in a lock-up latch, open while its clock is low, so the last
# bit changes after the falling edge and holds until the next one. The tester
# strobes scan_out against the falling edge, with the same half cycle outside.
set symbol_chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$symbol -clock_fall -max 20.0 $symbol_chains
set_output_delay {*}$symbol -clock_fall -min 0.0 $symbol_chains
set_output_delay {*}$apb -clock_fall -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -clock_fall -min 0.0 [get_ports {scan_out[8]}]

# The chains never mix the clocks. What still crosses while shifting (the
# SRAM read data, the handshakes) carries no scan data, so it keeps the
# functional bound of one symbol cycle and no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks sym_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks sym_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks sym_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks sym_clk] -to [get_clocks apb_clk]
