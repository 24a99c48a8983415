# Scan chains stitched by location after global placement

set scan_flop_pattern sg13g2_sdf*
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set enable_buffer_master sg13g2_buf_8

# The port that a clock pin traces back to, through buffers, inverters and
# clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            foreach input [[$other getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# A register whose output feeds nothing but the D pin of one other register
# (a synchroniser's first stage, a shift register) stays next to it in the
# chain, so that no chain ends on a synchroniser's first stage.
proc scan_segments {flops} {
    set members [dict create]
    foreach flop $flops {
        dict set members [$flop getName] $flop
    }
    set next [dict create]
    set previous [dict create]
    foreach flop $flops {
        set loads {}
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        set name [[$load getInst] getName]
        if {[[$load getMTerm] getName] ne "D" || ![dict exists $members $name] || [dict exists $previous $name]} continue
        if {$name eq [$flop getName]} continue
        dict set next [$flop getName] $name
        dict set previous $name [$flop getName]
    }
    set segments {}
    set placed [dict create]
    foreach flop $flops {
        set name [$flop getName]
        if {[dict exists $placed $name]} continue
        # Walk back to the start of the run, stopping on a loop
        set start $name
        while {[dict exists $previous $start] && [dict get $previous $start] ne $name} {
            set start [dict get $previous $start]
        }
        set segment {}
        set cursor $start
        while {$cursor ne "" && ![dict exists $placed $cursor]} {
            dict set placed $cursor 1
            lappend segment [dict get $members $cursor]
            set cursor [expr {[dict exists $next $cursor] ? [dict get $next $cursor] : ""}]
        }
        lappend segments $segment
    }
    return $segments
}

proc segment_point {segment} {
    set box [[lindex $segment 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Columns of the given width, walked up and down alternately, from west to
# east or from east to west
proc serpentine {segments column reverse} {
    set keyed {}
    foreach segment $segments {
        lassign [segment_point $segment] x y
        set index [expr {$x / $column}]
        set along [expr {$index % 2 ? -$y : $y}]
        lappend keyed [list [expr {$reverse ? -$index : $index}] $along $segment]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Hardened blocks of one chain from west to east, starting at the given net.
# Hops that the RTL already connects from one block to the next stay as they
# are, and so does a first block that the RTL feeds from the scan_in port.
# Returns the last block's scan output net.
proc stitch_blocks {blocks chain net} {
    set previous ""
    foreach inst $blocks {
        set input [$inst findITerm "scan_in\[$chain\]"]
        if {$previous eq ""} {
            set joined [expr {[$input getNet] eq $net}]
        } else {
            set joined [expr {[$input getNet] eq [$previous getNet]}]
        }
        if {!$joined} {
            $input disconnect
            $input connect $net
        }
        set previous [$inst findITerm "scan_out\[$chain\]"]
        set net [$previous getNet]
        if {$net eq "NULL"} {
            set net [new_net "scan_hop_[$inst getName]_$chain"]
            $previous connect $net
        }
    }
    return $net
}

# Splits the registers of one clock into chains of equal length and stitches
# them. Each chain starts at its scan_in port and ends in a lock-up latch,
# which drives either the scan_out port or the first instance of the given
# hardened block, whose chains follow from west to east. With -loop a chain
# runs east in the upper half of its band and back west in the lower half,
# so that both of its ends lie on the west side. With -blocks_first the
# blocks come first, from the scan_in port, and the registers follow from
# east to west, from the last block's edge back to the scan_out port.
proc stitch_scan_chains {args} {
    array set option {-loop 0 -block_master "" -blocks_first 0 -first 0 -column 20}
    array set option $args
    set blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $option(-block_master)} {
            lappend blocks $inst
        }
    }
    set blocks [lsort -command {apply {{a b} {
        expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
    }}} $blocks]
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set column [expr {int($option(-column) * $units)}]
    set chains $option(-chains)

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match $::scan_flop_pattern [[$inst getMaster] getName]]} continue
        if {[clock_root [$inst findITerm CLK]] eq $option(-clock)} {
            lappend flops $inst
        }
    }

    # Bands of equal register count, ordered from south to north
    set segments [lsort -command {apply {{a b} {
        expr {[lindex [segment_point $a] 1] - [lindex [segment_point $b] 1]}
    }}} [scan_segments $flops]]
    set total [llength $flops]
    set bands {}
    set band {}
    set count 0
    foreach segment $segments {
        lappend band $segment
        incr count [llength $segment]
        if {$count * $chains >= $total * ([llength $bands] + 1) && [llength $bands] < $chains - 1} {
            lappend bands $band
            set band {}
        }
    }
    lappend bands $band

    set master [[ord::get_db] findMaster $::lockup_master]
    set enable_master [[ord::get_db] findMaster $::enable_buffer_master]
    set tie_master [[ord::get_db] findMaster $::tie_high_master]
    set report {}
    for {set index 0} {$index < $chains} {incr index} {
        set chain [expr {$option(-first) + $index}]
        set band [lindex $bands $index]
        if {$option(-blocks_first)} {
            set order [serpentine $band $column 1]
        } elseif {$option(-loop)} {
            set heights [lsort -integer [lmap segment $band { lindex [segment_point $segment] 1 }]]
            set middle [lindex $heights [expr {[llength $heights] / 2}]]
            set lower {}
            set upper {}
            foreach segment $band {
                if {[lindex [segment_point $segment] 1] >= $middle} {
                    lappend upper $segment
                } else {
                    lappend lower $segment
                }
            }
            set order [concat [serpentine $upper $column 0] [serpentine $lower $column 1]]
        } else {
            set order [serpentine $band $column 0]
        }

        # Each chain's registers take scan_en from a buffer of their own at
        # the middle of the chain, which keeps the enable's nets local.
        set members [concat {*}$order]
        set xs [lsort -integer [lmap flop $members { [$flop getBBox] xMin }]]
        set ys [lsort -integer [lmap flop $members { [$flop getBBox] yMin }]]
        set middle [expr {[llength $members] / 2}]
        set driver [odb::dbInst_create $block $enable_master scan_enable_buffer_$chain]
        [$driver findITerm A] connect [port_net $option(-enable)]
        set enable [new_net scan_enable_$chain]
        [$driver findITerm X] connect $enable
        $driver setLocation [lindex $xs $middle] [lindex $ys $middle]
        $driver setPlacementStatus PLACED

        set net [port_net "scan_in\[$chain\]"]
        set hop ""
        if {$option(-blocks_first)} {
            set net [stitch_blocks $blocks $chain $net]
            set hop $net
        }
        set length 0
        set last ""
        foreach flop $members {
            [$flop findITerm SCE] connect $enable
            [$flop findITerm SCD] connect $net
            set net [[$flop findITerm Q] getNet]
            set last $flop
            incr length
        }

        # Lock-up latch, open while the clock is low, beside the last register.
        # Cells and nets get different names, since a written netlist cannot
        # give a cell and a wire one name.
        set latch [odb::dbInst_create $block $master scan_lockup_latch_$chain]
        set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_cell_$chain]
        set tie_net [new_net scan_lockup_tie_$chain]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
        set net [new_net scan_lockup_$chain]
        [$latch findITerm Q] connect $net
        set box [$last getBBox]
        $latch setLocation [$box xMin] [$box yMin]
        $latch setPlacementStatus PLACED
        $tie setLocation [$box xMin] [$box yMin]
        $tie setPlacementStatus PLACED

        if {!$option(-blocks_first)} {
            set net [stitch_blocks $blocks $chain $net]
        }

        # The port leaves its tied net, which the clean-up below removes
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set tied [$bterm getNet]
        $bterm disconnect
        if {$tied ne "NULL" && $tied eq $hop} {
            $tied rename "scan_hop_[[lindex $blocks end] getName]_$chain"
        } elseif {$tied ne "NULL"} {
            $tied rename "scan_out_tied_$chain"
        }
        $net rename "scan_out\[$chain\]"
        $bterm connect $net
        lappend report "chain $chain: $length registers, [llength $blocks] blocks, clock $option(-clock)"
    }
    return $report
}

# Buffers and ties that drive nothing once the tied scan outputs are gone
proc remove_dead_drivers {} {
    set block [ord::get_db_block]
    set removed 1
    set count 0
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match sg13g2_buf_* $master] && $master ni {sg13g2_tielo sg13g2_tiehi}} continue
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output $iterm
                }
            }
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            set removed 1
            incr count
        }
    }
    return $count
}
