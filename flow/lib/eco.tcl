# Last repairs on a routed database: hold and the electrical limits are
# mended with new cells, and only their nets and the nets that they split are
# routed again. Setup is mended only when setup_moves gives a bound on the
# repair's moves; otherwise its misses are left to the report.
# With design_repair 0 only hold is mended, and the slew and load misses are
# left to the report.
proc repair_routed {folder fillers slew_margin cap_margin hold_margin {design_repair 1} {setup_moves 0}} {
    set setup_before [sta::worst_slack -corner slow -max]
    set hold_before [sta::worst_slack -corner fast -min]
    set slew_before [sta::max_slew_violation_count]
    set cap_before [sta::max_capacitance_violation_count]
    puts [format "Routed: setup %.3f ns at slow, hold %.3f ns at fast, %d slew and %d capacitance misses" \
        $setup_before $hold_before $slew_before $cap_before]
    set setup_repair [expr {$setup_moves > 0 && $setup_before < 0}]
    if {!$design_repair} {
        set slew_before 0
        set cap_before 0
    }
    if {$hold_before >= 0 && !$slew_before && !$cap_before && !$setup_repair} {
        return
    }

    # The fillers come out first, so that new and resized cells find free
    # sites.
    remove_fillers
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    if {$slew_before || $cap_before} {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    }
    # Setup is mended by sizing alone. A new buffer needs a Steiner tree
    # from the global routes, which a routed database read from disk lacks
    # (RSZ-0074 on the tile's winner nets), and a pin swap changes no master,
    # so its nets would not be found for routing again.
    if {$setup_repair} {
        repair_timing -setup -repair_tns 100 -max_iterations $setup_moves -skip_buffering -skip_gate_cloning \
            -skip_buffer_removal -skip_pin_swap -skip_last_gasp
        puts [format "ECO setup: %.3f ns at slow" [sta::worst_slack -corner slow -max]]
    }
    if {[sta::worst_slack -corner fast -min] < 0} {
        repair_timing -hold -hold_margin $hold_margin
    }
    # Only the new and resized cells move, so every other cell is locked
    # for the legalizer. A resized cell that stayed locked overlapped its
    # neighbours, and the router then ended with Metal1 shorts that no pass
    # could mend (66 markers at the top). Cells are locked only after the
    # repairs, since sizing a locked cell that has to move stops the repair
    # (ODB-0359, in a second setup round on the tile). A hold buffer beside a
    # tile pin in a channel without rows finds its row in a band, up to about
    # 170 rows away at the top.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [dict get $before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement -max_displacement {1000 400}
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
    detailed_route -output_drc $folder/drc.rpt -droute_end_iter 12 -verbose 1

    # Rerouted nets can break the antenna rule again (9 nets after the tile's
    # setup round), so each gets a diode and its wires are routed again
    for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
        repair_antennas sg13g2_antennanp -iterations 1
        connect_supplies
        detailed_route -output_drc $folder/drc.rpt -droute_end_iter 12 -verbose 1
    }
    check_antennas -report_file $folder/antennas.rpt
    filler_placement $fillers
    check_placement -verbose
    connect_supplies
}
