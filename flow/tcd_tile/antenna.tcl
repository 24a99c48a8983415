# tcd_tile antenna repair on the global routes
source flow/lib/views.tcl
source flow/lib/reports.tcl
source flow/tcd_tile/setup.tcl

set ::clock_tree_built 1
load_stage tcd_tile groute
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
if {![grt::have_routes]} {
    error "build/tcd_tile/groute/tcd_tile.odb holds no global routes"
}

# The ratio is repaired with a margin, since detailed routes run longer than
# their guides.
file mkdir build/tcd_tile/antenna
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
connect_supplies
check_antennas -report_file build/tcd_tile/antenna/antennas.rpt
estimate_parasitics -global_routing

report_stage tcd_tile antenna
save_stage tcd_tile antenna
