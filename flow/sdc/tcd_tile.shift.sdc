# tcd_tile, scan shift mode

# Symbol clock at the shift rate
create_clock -name sym_clk -period 40.0 [get_ports sym_clk]
set_clock_uncertainty -setup 0.24 [get_clocks sym_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sym_clk]

# While the chains shift, scan_en and scan_mode are high (clock gate open,
# reset synchroniser bypassed) and the tester holds the reset released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports sym_rst_n]

# Drivers and loads as in functional mode
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival sym_clk]

# Chain ends. The previous tile's lock-up latch launches scan_in half a cycle
# late, so the outside takes half the shift cycle on either side. Our own
# lock-up latch changes scan_out after the falling edge, so the next block
# strobes it against that edge, with the same half cycle outside.
set_input_delay {*}$outside -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -clock_fall -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -clock_fall -min 0.0 [get_ports {scan_out[*]}]

# Functional pins, which follow the shifting registers
set_input_delay {*}$outside -max 20.0 [get_ports {enable in_valid in_data[*] taps[*] adc_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {enable in_valid in_data[*] taps[*] adc_in[*]}]
set_output_delay {*}$outside -max 20.0 [get_ports {out_valid out_data[*] echo_valid echo_data[*] adc_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_data[*] echo_valid echo_data[*] adc_out[*]}]
