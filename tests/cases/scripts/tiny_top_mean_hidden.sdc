# Bad input: the mean arrival is asked for through a command substitution that
# the flat session's rewrite can't pin to the reference of the views' session
create_clock -name sym_clk -period 8.0 [get_ports sym_clk]
set_clock_uncertainty -setup 0.24 [get_clocks sym_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sym_clk]
source /opt/signoff/sdc.tcl
set symbol [at_mean_arrival [lindex {sym_clk} 0]]
set_input_delay {*}$symbol 4.4 [get_ports adc_in[*]]
set_output_delay {*}$symbol 3.6 [get_ports adc_out[*]]
set_false_path -from [get_ports sym_rst_n]
