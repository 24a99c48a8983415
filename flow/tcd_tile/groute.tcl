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

report_stage tcd_tile groute
report_wire_length -global_route -summary
save_stage tcd_tile groute
