# Stand-in top with an apb_clk domain, functional mode
create_clock -name sym_clk -period 8.0 [get_ports sym_clk]
set_clock_uncertainty -setup 0.24 [get_clocks sym_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sym_clk]
set_input_delay -clock sym_clk 4.4 [get_ports adc_in[*]]
set_output_delay -clock sym_clk 3.6 [get_ports adc_out[*]]
set_false_path -from [get_ports sym_rst_n]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
set_clock_groups -asynchronous -group sym_clk -group apb_clk
