# tcd_tile detailed routing, with antenna repair on the routed wires
source flow/lib/views.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
source flow/tcd_tile/setup.tcl

set ::clock_tree_built 1
load_stage tcd_tile antenna
set_routing_layers -signal $signal_layers
if {![grt::have_routes]} {
    error "build/tcd_tile/antenna/tcd_tile.odb holds no global routes"
}
file mkdir build/tcd_tile/route

# The router's last passes moved a handful of Metal2 shorts beside clock nets
# for hours without clearing them, so it is bounded here, and markers that
# remain go to the final stage's own round.
set route_args [list -output_drc build/tcd_tile/route/drc.rpt \
    -drc_report_iter_step 4 -droute_end_iter 16 -verbose 1]
detailed_route {*}$route_args

# Wires can run longer than their guides, so a net that breaks the antenna
# rule now gets a diode and its wires are routed again.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1
    connect_supplies
    detailed_route {*}$route_args
}
check_antennas -report_file build/tcd_tile/route/antennas.rpt
if {![design_is_routed]} {
    error "nets are left unrouted"
}
check_placement -verbose
report_wire_length -detailed_route -summary
save_stage tcd_tile route
save_image -width 700 runs/tcd_tile.route.png

# Timing on the extracted wires, after the database is saved
write_parasitics build/tcd_tile/route/tcd_tile
read_parasitics build/tcd_tile/route/tcd_tile {slow fast}
report_stage tcd_tile route
