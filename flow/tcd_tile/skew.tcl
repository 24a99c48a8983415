# tcd_tile useful skew for the loop's registers on the routed tile
source flow/lib/views.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco.tcl
source flow/lib/skew.tcl
source flow/tcd_tile/setup.tcl

set ::clock_tree_built 1
load_stage tcd_tile eco
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
read_parasitics build/tcd_tile/skew/eco {slow fast}
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The loop's registers lie in strands over the whole tile, and the tree
# reaches them between 2.09 and 2.35 ns. Sizing cannot close the loop, but
# the paths into the decision and path metric registers are tighter than the
# paths out of them, so those registers are clocked later.
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
global_route -start_incremental
# The cap is the loop's latest arrival in release 1.2 (2.351 ns) and 0.2 ns
# more. The top balances its registers to the middle of the tile model's
# insertion, which then rises by about 0.1 ns, against 0.13 ns left between
# release 1.2's flat sym_clk skew (0.468 ns) and the limit.
skew_rounds [skew_candidates {u_acs.* u_lookahead.*} 0.4] 12 0.2 2.55 build/tcd_tile/skew/cells.rpt

# Only the delay cells move
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement {200 100}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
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
puts "Skew: [dict size $touched] clock nets routed again"
global_route -end_incremental
if {[dict size $touched]} {
    detailed_route -output_drc build/tcd_tile/skew/drc.rpt -droute_end_iter 12 -verbose 1
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        repair_antennas sg13g2_antennanp -iterations 1
        connect_supplies
        detailed_route -output_drc build/tcd_tile/skew/drc.rpt -droute_end_iter 12 -verbose 1
    }
}
filler_placement $fillers
check_placement -verbose
connect_supplies

# The later clocks take hold from the registers' inputs, which the rounds
# guard only on the estimate of the new clock nets
repair_routed build/tcd_tile/skew $fillers $slew_margin $cap_margin $hold_margin 0
if {![design_is_routed]} {
    error "nets are left unrouted"
}
puts [format "Skew stage: setup %.3f ns at slow, hold %.3f ns at fast" \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]

save_stage tcd_tile skew
