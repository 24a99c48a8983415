# tcd_tile, functional mode

# Symbol clock
create_clock -name sym_clk -period 8.0 [get_ports sym_clk]
set_clock_uncertainty -setup 0.24 [get_clocks sym_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sym_clk]

# Scan is off in functional operation, so both test controls are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Neighbouring top cells drive and load the pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival sym_clk]

# Top to tile and tile to top. A top register launches or captures every one
# of these paths within one 8 ns cycle. Less the 0.24 ns setup uncertainty that
# leaves 7.76 ns, split evenly: the outside takes 3.9 ns and the tile keeps
# 3.86 ns on each side.
set_input_delay {*}$outside -max 3.9 [get_ports {enable in_valid in_data[*] taps[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {enable in_valid in_data[*] taps[*]}]
set_output_delay {*}$outside -max 3.9 [get_ports {out_valid out_data[*] echo_valid echo_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_data[*] echo_valid echo_data[*]}]

# ADC hop between neighbouring tiles, register to register across one channel.
# Each tile keeps about 3 ns on its side (8.0 - 4.8 - 0.24 = 2.96 ns), which
# leaves 1.8 ns of the cycle for the channel wire and the skew between tiles.
set_output_delay {*}$outside -max 4.8 [get_ports {adc_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {adc_out[*]}]
set_input_delay {*}$outside -max 4.8 [get_ports {adc_in[*]}]

# The neighbour's register can be clocked up to 0.35 ns before this tile's mean
# arrival, and its output wire is short. The negative hold budget makes the
# tile add delay at its ADC inputs to cover that skew, the 5% derates on the
# clock paths that the two tiles do not share, the 0.05 ns uncertainty and the
# register's hold time.
set_input_delay {*}$outside -min -0.35 [get_ports {adc_in[*]}]

# Scan chain ends, timed here only while the flow leaves scan_en free. The
# lock-up latch passes the chain's data at the falling edge, so the hop to
# the next tile has only the second half of the cycle.
set_input_delay {*}$outside -max 2.0 [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*] scan_en scan_mode}]
set_output_delay {*}$outside -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# The lock-up latches drive scan_out in functional operation too, but only
# a shifting chain is sampled there. Shift mode times these paths at 40 ns.
set_false_path -to [get_ports {scan_out[*]}]

# The reset is asynchronous and reaches only the reset synchroniser, whose
# two stages absorb a late release. Bound it to one cycle and leave out the
# hold check, which has no meaning for an unclocked input.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports sym_rst_n]
set_false_path -hold -from [get_ports sym_rst_n]
