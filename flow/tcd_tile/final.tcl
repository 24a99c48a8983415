# tcd_tile router markers left by the eco stage, then the hand-off database,
# DEF, netlist and parasitics
source flow/lib/views.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
source flow/lib/markers.tcl
source flow/tcd_tile/setup.tcl

set ::clock_tree_built 1
load_stage tcd_tile eco
set_routing_layers -signal $signal_layers
file mkdir build/tcd_tile/final
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The eco stage's bounded route left Metal2 spacings where a clock delay
# net drops past a loop cell's pin, and routing that place again did not
# clear them. Moving the cell to another row did, so each round moves the
# cell with the most markers.
# The eco stage writes no report when it has nothing to repair, and the
# route stage's markers then stand
set report build/tcd_tile/eco/drc.rpt
if {![file exists $report]} {
    set report build/tcd_tile/route/drc.rpt
}
for {set round 1} {$round <= 3} {incr round} {
    set markers [router_markers $report]
    puts "Marker round $round: [llength $markers] router markers"
    if {![llength $markers]} {
        break
    }
    set report build/tcd_tile/final/drc_$round.rpt
    if {[move_marker_cell $markers $fillers $report] eq ""} {
        puts "Marker round $round: no cell or free place found"
        break
    }
}

# The moved nets get the antenna check of the eco stage
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    connect_supplies
    detailed_route -output_drc build/tcd_tile/final/drc_antenna.rpt -droute_end_iter 12 -verbose 1
    filler_placement $fillers
}
check_antennas -report_file build/tcd_tile/final/antennas.rpt
check_placement -verbose
connect_supplies
if {![design_is_routed]} {
    error "nets are left unrouted"
}

save_stage tcd_tile final
write_def build/tcd_tile/final/tcd_tile.def
write_verilog -remove_cells $fillers build/tcd_tile/final/tcd_tile.v

write_parasitics build/tcd_tile/final/tcd_tile
read_parasitics build/tcd_tile/final/tcd_tile {slow fast}
report_stage tcd_tile final
report_register_skew build/tcd_tile/final/loop_skew.rpt "loop" u_acs.*
