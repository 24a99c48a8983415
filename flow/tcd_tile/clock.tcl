# tcd_tile clock tree from the north middle to every register
source flow/lib/views.tcl
source flow/lib/reports.tcl
source flow/tcd_tile/setup.tcl

load_stage tcd_tile place
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# The kit's fanout limit of 8 binds the tree as well, so the leaves are
# clustered by eight at most. The tree builder finds no layout for its dummy
# loads on this kit (CTS-0118), so it balances without them.
# Given sg13g2_buf_16 as well, the builder used it for every one of about
# 1,150 buffers (52,000 um2), so the branches are limited to the smaller two.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
    -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
    -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
connect_supplies

# Port budgets count from the mean clock arrival at the registers, which only
# the built tree has, so the constraints are read again.
set ::clock_tree_built 1
read_constraints tcd_tile
estimate_parasitics -placement

report_stage tcd_tile clock
report_clock_skew > build/tcd_tile/clock/skew.rpt
report_register_skew build/tcd_tile/clock/loop_skew.rpt "loop" u_acs.*
report_cts -out_file build/tcd_tile/clock/cts.rpt
save_stage tcd_tile clock
