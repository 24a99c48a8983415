# A clock without its period, which stops the session
create_clock -name sym_clk [get_ports sym_clk] -period
