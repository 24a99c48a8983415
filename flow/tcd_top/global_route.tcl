# tcd_top global route on Metal2 to Metal5, with antenna diodes
source flow/lib/views.tcl
source flow/lib/reports.tcl
source flow/tcd_top/setup.tcl

set ::clock_tree_built 1
load_stage tcd_top repair
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# The tile's abstract carries no antenna values, so check_antennas cannot see
# the gates behind a tile input or the wire behind a tile output. Each tile
# input that the top drives gets a diode just outside the tile's halo, and
# each gate that a tile drives gets one beside it. The hops from tile to tile
# cross only the channel and get none.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set offset [expr {int(($macro_halo + 2.0) * $units)}]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master antenna_tile_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
}

foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "tcd_tile"} continue
    set outline [$tile getBBox]
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set from_tile 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [[[$other getInst] getMaster] isBlock]} {
                    set from_tile 1
                }
            }
            if {$from_tile} continue
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y >= [$outline yMax] - $units} {
                set y [expr {[$outline yMax] + $offset}]
            } elseif {$y <= [$outline yMin] + $units} {
                set y [expr {[$outline yMin] - $offset}]
            } elseif {$x <= [$outline xMin] + $units} {
                set x [expr {[$outline xMin] - $offset}]
            } else {
                set x [expr {[$outline xMax] + $offset}]
            }
            add_diode $net $x $y
        } else {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
                add_diode $net {*}[$inst getLocation]
            }
        }
    }
}
puts "Placed $diodes antenna diodes at the tiles"

# Diodes beside the short PCS rows or in a channel need more reach
# than the legalizer's default to find a free site.
set reach {1300 100}
detailed_placement -max_displacement $reach
check_placement -verbose
connect_supplies

# Every wire between the bands crosses the tile row in a channel or a zone,
# on Metal2 and Metal4 only, since the tiles and the SRAMs block Metal1 to
# Metal4. The channels hold no rows, so their Metal2 serves those wires. The
# route is allowed to end with overflow, so that its congestion report shows
# where. On the first floorplans it never converged, and each round that
# ended with overflow dropped the non-default rule of a few clock nets and
# started again for over an hour, so the clock nets take the default rule
# from the start and a round is held to 30 iterations.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "Default rule on $ndr_nets clock nets"
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
# The router writes its congestion report only when it ends with overflow.
set congestion build/tcd_top/groute/congestion.rpt
file delete $congestion
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $congestion
set overflow [expr {[file exists $congestion] ? [regexp -all {violation type:} [exec cat $congestion]] : 0}]
puts "Global route: $overflow congested gcells"
estimate_parasitics -global_routing
report_stage tcd_top groute_before_repair

# On routes without overflow, setup, hold and the electrical limits are
# repaired again on the global routes, the moved cells are routed again, and
# the antennas get their diodes. On routes with overflow both are left out:
# repair_design on such routes did not finish its first pass in 25 minutes,
# and the antenna repair's incremental reroute of 427 nets did not end in 15.
if {!$overflow} {
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -repair_tns $repair_tns -max_iterations $setup_iterations
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement -max_displacement $reach
    check_placement -verbose
    connect_supplies
    global_route -end_incremental -congestion_report_file build/tcd_top/groute/congestion_repair.rpt
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    check_placement -verbose
    connect_supplies
}
check_antennas -report_file build/tcd_top/groute/antenna.rpt

estimate_parasitics -global_routing
report_stage tcd_top groute
save_stage tcd_top groute
