# tcd_tile last repairs on the routed tile, then its hand-off database,
# DEF, netlist and parasitics
source flow/lib/views.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
source flow/tcd_tile/setup.tcl

set ::clock_tree_built 1
load_stage tcd_tile fill
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
file mkdir build/tcd_tile/final

# Fill leaves every wire as it was, so the route stage's extraction holds.
read_parasitics build/tcd_tile/route/tcd_tile {slow fast}
set hold_before [sta::worst_slack -corner fast -min]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
puts [format "Routed tile: hold %.3f ns at fast, %d slew and %d capacitance misses" $hold_before $slew_before $cap_before]

# Setup misses on the loop are the RTL's and are left alone. Hold and the
# electrical limits are repaired with new cells, and only their nets and
# the nets that they split are routed again.
if {$hold_before < 0 || $slew_before || $cap_before} {
    set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    remove_fillers
    global_route -start_incremental
    if {$slew_before || $cap_before} {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    if {$hold_before < 0} {
        repair_timing -hold -hold_margin 0.02
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # Each net that reaches a new or resized cell loses its wires
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] new cells, [dict size $touched] nets routed again"
    global_route -end_incremental
    # A few markers can outlive every later pass of the router, so the round
    # is bounded. Any that remain show in the router's report and at sign-off.
    detailed_route -output_drc build/tcd_tile/final/drc.rpt -droute_end_iter 12 -verbose 1
    check_antennas -report_file build/tcd_tile/final/antennas.rpt
    filler_placement $fillers
    check_placement -verbose
    connect_supplies
}
if {![design_is_routed]} {
    error "nets are left unrouted"
}

save_stage tcd_tile final
write_def build/tcd_tile/final/tcd_tile.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} build/tcd_tile/final/tcd_tile.v

write_parasitics build/tcd_tile/final/tcd_tile
read_parasitics build/tcd_tile/final/tcd_tile {slow fast}
report_stage tcd_tile final
