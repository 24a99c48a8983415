# Wire model of placement against the global routes, path by path: the worst
# setup endpoints on the global routes are reported again with the
# placement's estimate, in one session on the same cells. The reports go to
# OUT, and scripts/correlate.py tables them.
source flow/lib/views.tcl
source flow/tcd_tile/setup.tcl

set out $::env(OUT)
set stage $::env(STAGE)
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 100}]
file mkdir $out

set ::clock_tree_built 1
load_stage tcd_tile $stage
set_routing_layers -signal $signal_layers
if {[info exists ::env(WIRE_RC)]} {
    source $::env(WIRE_RC)
}

# Same layer adjustments as the groute stage
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
global_route -congestion_iterations 50
estimate_parasitics -global_routing

report_checks -path_delay max -scenes slow -path_group sym_clk -group_path_count $count -endpoint_path_count 1 -format end > $out/endpoints.rpt
set endpoints {}
set file [open $out/endpoints.rpt]
foreach line [split [read $file] \n] {
    if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> pin slack] && $slack < 0} {
        lappend endpoints $pin
    }
}
close $file
puts "Endpoints on the global routes with negative slack: [llength $endpoints]"

proc report_paths {file endpoints} {
    file delete $file
    foreach pin $endpoints {
        report_checks -path_delay max -scenes slow -to [get_pins $pin] -fields {capacitance fanout net input_pin} -digits 4 >> $file
    }
}

proc report_nets {file nets} {
    file delete $file
    set missing 0
    foreach net $nets {
        if {[catch {report_net -digits 5 [string map {[ \\[ ] \\]} $net] >> $file}]
            && [catch {report_net -digits 5 $net >> $file}]} {
            incr missing
        }
    }
    puts "Nets that report_net could not find: $missing"
}

report_paths $out/paths_groute.rpt $endpoints
set nets {}
set file [open $out/paths_groute.rpt]
foreach line [split [read $file] \n] {
    if {[regexp {^\s+(\S+) \(net\)$} $line -> net]} {
        dict set nets $net 1
    }
}
close $file
set nets [dict keys $nets]
puts "Nets on these paths: [llength $nets]"
report_nets $out/nets_groute.rpt $nets
puts "Global routes: [format %.3f [sta::worst_slack -corner slow -max]] ns"

estimate_parasitics -placement
report_paths $out/paths_placement.rpt $endpoints
report_nets $out/nets_placement.rpt $nets
puts "Placement: [format %.3f [sta::worst_slack -corner slow -max]] ns"
