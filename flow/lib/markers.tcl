# Router markers that outlive the bounded route: the cell whose pin the
# router cannot clear moves to free sites in another row, and its nets and
# the marker nets are routed again.

# Markers of a detailed_route -output_drc report, as {nets box} pairs in um
proc router_markers {report} {
    set markers {}
    set nets {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            set nets {}
            foreach source [split [string trim $sources]] {
                if {[string match net:* $source]} {
                    lappend nets [string range $source 4 end]
                }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend markers [list $nets [list $x0 $y0 $x1 $y1]]
        }
    }
    close $handle
    return $markers
}

# The standard cell with a pin on a signal net of the most markers, within
# 0.5 um of each. Clock tree nets carry a non-default rule and are left alone.
proc marker_cell {markers} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round(0.5 * $dbu)}]
    set counts [dict create]
    foreach marker $markers {
        lassign $marker nets box
        lassign $box x0 y0 x1 y1
        set x0 [expr {round($x0 * $dbu) - $reach}]
        set y0 [expr {round($y0 * $dbu) - $reach}]
        set x1 [expr {round($x1 * $dbu) + $reach}]
        set y1 [expr {round($y1 * $dbu) + $reach}]
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                set pin [$iterm getBBox]
                if {[$pin xMin] <= $x1 && [$pin xMax] >= $x0 && [$pin yMin] <= $y1 && [$pin yMax] >= $y0} {
                    dict incr counts [$inst getName]
                }
            }
        }
    }
    set best ""
    set most 0
    dict for {name count} $counts {
        if {$count > $most} {
            set best $name
            set most $count
        }
    }
    return $best
}

# The free sites nearest to a cell, in a row other than its own and outside
# the x span to avoid (um). Fillers must be out. Returns {x y orient} in DBU.
proc free_place {inst avoid_x0 avoid_x1 reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [[$inst getMaster] getWidth]
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [$box yMin]
    set reach [expr {round($reach * $dbu)}]
    set avoid_x0 [expr {round($avoid_x0 * $dbu)}]
    set avoid_x1 [expr {round($avoid_x1 * $dbu)}]

    # Cells near the cell, by row bottom
    set taken [dict create]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {abs([$other_box yMin] - $cy) > $reach || [$other_box xMax] < $cx - $reach
            || [$other_box xMin] > $cx + $reach} continue
        dict lappend taken [$other_box yMin] [list [$other_box xMin] [$other_box xMax]]
    }

    set best {}
    set best_distance {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set y [$row_box yMin]
        if {$y == $cy || abs($y - $cy) > $reach} continue
        set site [[$row getSite] getWidth]
        set origin [$row_box xMin]
        set start [expr {max($origin, $cx - $reach)}]
        set end [expr {min([$row_box xMax], $cx + $reach)}]
        set spans {}
        if {[dict exists $taken $y]} {
            set spans [lsort -integer -index 0 [dict get $taken $y]]
        }
        lappend spans [list $end $end]
        foreach span $spans {
            lassign $span span_start span_end
            set gap_end [expr {min($span_start, $end)}]

            # The sites in the gap nearest to the cell's centre
            set x [expr {$cx - $width / 2}]
            set x [expr {max($x, $start)}]
            set x [expr {min($x, $gap_end - $width)}]
            set down [expr {$origin + (($x - $origin) / $site) * $site}]
            foreach x [list $down [expr {$down + $site}]] {
                if {$x >= $start && $x + $width <= $gap_end
                    && ($x + $width <= $avoid_x0 || $x >= $avoid_x1)} {
                    set distance [expr {abs($x + $width / 2 - $cx) + abs($y - $cy)}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best [list $x $y [$row getOrient]]
                        set best_distance $distance
                    }
                }
            }
            set start [expr {max($start, $span_end)}]
        }
    }
    return $best
}

# One round: the cell of the most markers moves, then the router runs again
# on its nets and the marker nets. Returns the cell's name, or "" when no
# cell or place was found.
proc move_marker_cell {markers fillers report} {
    set block [ord::get_db_block]
    set name [marker_cell $markers]
    if {$name eq ""} {
        return ""
    }
    set inst [$block findInst $name]

    # Keep clear of every marker's x span, and 2 um more, so that the cell
    # does not meet the same vertical wire in another row
    set avoid_x0 {}
    set avoid_x1 {}
    foreach marker $markers {
        lassign [lindex $marker 1] x0 y0 x1 y1
        if {$avoid_x0 eq "" || $x0 < $avoid_x0} {
            set avoid_x0 $x0
        }
        if {$avoid_x1 eq "" || $x1 > $avoid_x1} {
            set avoid_x1 $x1
        }
    }

    remove_fillers
    global_route -start_incremental
    set place [free_place $inst [expr {$avoid_x0 - 2.0}] [expr {$avoid_x1 + 2.0}] 20.0]
    if {$place eq ""} {
        filler_placement $fillers
        return ""
    }
    lassign $place x y orient
    set box [$inst getBBox]
    puts [format "Marker cell %s moved from %.2f %.2f to %.2f %.2f" $name \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    $inst setOrient $orient
    $inst setLocation $x $y

    set touched [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
    foreach marker $markers {
        foreach net_name [lindex $marker 0] {
            set net [$block findNet $net_name]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched $net_name $net
            }
        }
    }
    dict for {net_name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "Marker round: [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
    filler_placement $fillers
    return $name
}
