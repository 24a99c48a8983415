# tcd_top detailed route, antenna repair on the real wires, and fillers
source flow/lib/views.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
source flow/tcd_top/setup.tcl

set ::clock_tree_built 1
load_stage tcd_top groute
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers

# On global routes with overflow the router met thousands of markers, and
# five passes gave a first layout and a marker report. On clean global routes
# it runs until no marker is left, bounded so that a route that does not
# converge still ends with its report.
set congestion build/tcd_top/groute/congestion.rpt
set overflow [expr {[file exists $congestion] ? [regexp -all {violation type:} [exec cat $congestion]] : 0}]
set route_args [list -output_drc build/tcd_top/route/drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter [expr {$overflow ? 4 : 40}] -verbose 1]
detailed_route {*}$route_args

# The first route can leave a few long nets over the antenna ratio. Their
# diodes go in beside the gates, and the router then mends the wiring. While
# the route still has markers, that would only route the same shorts again.
set markers [regexp -all {violation type:} [exec cat build/tcd_top/route/drc.rpt]]
puts "Detailed route: $markers markers"
if {!$markers && [repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10]} {
    connect_supplies
    detailed_route {*}$route_args
}
check_antennas -report_file build/tcd_top/route/antenna.rpt

# Fillers only, since the kit's decap cells break Metal1 spacing beside the
# routed wires
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
connect_supplies

save_stage tcd_top route
save_image -width 600 runs/tcd_top.route.png

# Timing on the extracted wires, after the database is saved
write_parasitics build/tcd_top/route/tcd_top
read_parasitics build/tcd_top/route/tcd_top {slow fast}
report_stage tcd_top route
