# tcd_top, functional mode

# Symbol clock and APB clock, asynchronous to each other
create_clock -name sym_clk -period 8.0 [get_ports sym_clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.24 [get_clocks {sym_clk apb_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {sym_clk apb_clk}]

# Scan is off in functional operation, so both test controls are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Neighbouring blocks drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# The SRAM's view states the limit of its read data as 6.4e-14 pF, while its
# delay tables run to 0.064 pF: the limit is 64 fF written in farads. These
# pins are held to 64 fF here instead.
set_max_capacitance 0.064 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist"] -filter "direction == output"]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set symbol [at_mean_arrival sym_clk]
set apb [at_mean_arrival apb_clk]

# Equalizer samples, north edge
set_input_delay {*}$symbol -max 3.2 [get_ports {eq*_valid eq*_data[*]}]
set_input_delay {*}$symbol -min 0.0 [get_ports {eq*_valid eq*_data[*]}]

# Decisions to the PCS, south edge
set_output_delay {*}$symbol -max 4.0 [get_ports {pcs*_valid pcs*_data[*]}]
set_output_delay {*}$symbol -min 0.0 [get_ports {pcs*_valid pcs*_data[*]}]

# ADC sample bus, west to east
set_input_delay {*}$symbol -max 4.4 [get_ports {adc_in[*]}]
set_input_delay {*}$symbol -min 0.0 [get_ports {adc_in[*]}]
set_output_delay {*}$symbol -max 3.6 [get_ports {adc_out[*]}]
set_output_delay {*}$symbol -min 0.0 [get_ports {adc_out[*]}]

# APB3
set_input_delay {*}$apb -max 16.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 16.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan chain ends, timed here only while the flow leaves scan_en free
set_input_delay {*}$symbol -max 4.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en scan_mode}]
set_input_delay {*}$symbol -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en scan_mode}]
set_output_delay {*}$symbol -max 4.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$symbol -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$apb -max 16.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 16.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[8]}]

# The lock-up latches drive scan_out in functional operation too, but only
# a shifting chain is sampled there. Shift mode times these paths at 40 ns.
set_false_path -to [get_ports {scan_out[*]}]

# Both resets are asynchronous and reach only reset synchronisers, whose two
# stages absorb a late release. Bound each to the faster clock's cycle and
# leave out the hold check, which has no meaning for an unclocked input.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {sym_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {sym_rst_n apb_rst_n}]

# Each tile synchronises the raw reset itself, so the tile's reset pin is
# where the top's part of that bound ends.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports sym_rst_n] -to [get_pins u_tile*/sym_rst_n]

# Every APB-to-symbol signal is a handshake request into a synchroniser or a
# configuration word that stays stable while its request is high. Only the
# delay needs a bound, one symbol cycle, so that a word settles before its
# synchronised request. Hold has no meaning across the two clocks.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks sym_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks sym_clk]

# Every symbol-to-APB signal is an acknowledge, a status level or the reset
# state into a synchroniser, or a result word held stable by its handshake.
# The same bound of one symbol cycle applies, and hold is left out.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks sym_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks sym_clk] -to [get_clocks apb_clk]
