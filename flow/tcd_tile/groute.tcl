# tcd_tile global routing on Metal2 to Metal4
source flow/lib/views.tcl
source flow/lib/reports.tcl
source flow/tcd_tile/setup.tcl

set ::clock_tree_built 1
load_stage tcd_tile repair
set_routing_layers -signal $signal_layers
file mkdir build/tcd_tile/groute

# Metal2 gives most of its tracks to pin access in the rows, and the tile has
# no Metal5 above Metal4, so Metal3 and Metal4 keep nearly all of theirs.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
global_route -congestion_iterations 50 -congestion_report_file build/tcd_tile/groute/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage tcd_tile groute_before_repair

# The routes' detours and layers cost the loop about 1.5 ns against the
# placement's estimate (-0.572 ns after the tree, -2.046 ns on these routes
# with the decision copies). Setup is repaired again on the routes, then
# hold, and the moved cells are routed again.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -repair_tns $repair_tns -max_iterations $setup_iterations
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies
global_route -end_incremental -congestion_report_file build/tcd_tile/groute/congestion_repair.rpt
estimate_parasitics -global_routing

report_stage tcd_tile groute
report_register_skew build/tcd_tile/groute/loop_skew.rpt "loop" u_acs.*
report_wire_length -global_route -summary
save_stage tcd_tile groute
