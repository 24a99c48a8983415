# tcd_top targeted repairs on the routed database, before the last hold
# repair: the clock trees are balanced again on the extracted wires, the
# scan_mode net gets repeaters, every net over the fanout limit is split and
# every driver over its load limit gets a buffer beside it. Only the nets
# that these edits touch are routed again.
source flow/lib/views.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
source flow/tcd_top/setup.tcl

# The routed tile's models, which sign-off reads as well
set tile_views build/tcd_tile/final
set ::clock_tree_built 1
load_stage tcd_top route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
file mkdir build/tcd_top/eco
read_parasitics build/tcd_top/route/tcd_top {slow fast}
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# A route that still has markers goes on as it is, with its marker report,
# so that sign-off reports on its layout.
set markers [regexp -all {violation type:} [exec cat build/tcd_top/route/drc.rpt]]
if {$markers} {
    puts "Detailed route left $markers markers: no ECO"
    file copy -force build/tcd_top/route/drc.rpt build/tcd_top/eco/drc.rpt
    save_stage tcd_top eco
    write_parasitics build/tcd_top/eco/tcd_top
    report_stage tcd_top eco
    exit
}

# --- Clock balance on the extracted wires -----------------------------------
# The clock stage balanced the regions on placement estimates, which put the
# drops through the channels to the south band at about 2 ns. Routed, they
# take about 1 ns, so the south band's registers arrived about 1 ns before
# the north band's and the tiles' (port skew 0.87 ns at sign-off, run of
# 2026-12-21). The groups that the clock stage delayed give up delay buffers
# until they meet the latest group that has none left, and the groups that
# then arrive early get some back.

# Every net below each region root, found by walking down through the
# tree's buffers and clock gates
proc group_nets {} {
    set groups [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![regexp {^(clock|apb)_(north[0-3]|south[0-3]|west|east)$} $name]} continue
        set nets [list [[$inst findITerm X] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            dict set groups [$net getName] $name
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} [[$load getMaster] getName]]} continue
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $groups
}

# The insertion that the tile's model gives from its clock pin to its
# registers: the middle of its clock_tree_path values
proc model_insertion {corner} {
    set handle [open $::tile_views/tcd_tile_$corner.lib]
    set text [read $handle]
    close $handle
    set from [string first {pin("sym_clk")} $text]
    set to [string first {pin(} $text [expr {$from + 1}]]
    set numbers [lmap {all value} [regexp -all -inline {values\("([0-9.]+)"\)} [string range $text $from $to]] { set value }]
    if {![llength $numbers]} {
        error "$::tile_views/tcd_tile_$corner.lib gives sym_clk no insertion"
    }
    expr {([tcl::mathfunc::min {*}$numbers] + [tcl::mathfunc::max {*}$numbers]) / 2}
}

# Mean arrival of each group's registers in ns; a tile counts at its pin's
# arrival plus its model's insertion
proc group_means {clock corner} {
    set groups [group_nets]
    set times [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        set name [[[sta::sta_to_db_pin $pin] getNet] getName]
        if {[dict exists $groups $name]} {
            dict lappend times [dict get $groups $name] [expr {[dict get $corners $corner] * 1e9}]
        }
    }
    set means [dict map {group values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
    if {$clock eq "sym_clk"} {
        set insertion [model_insertion $corner]
        foreach index {0 1 2 3} {
            set vertex [lindex [[get_pins u_tile$index/sym_clk] vertices] 0]
            dict set means clock_tile_$index \
                [expr {[dict get [::clock_arrival::at_vertex $vertex rise] sym_clk $corner] * 1e9 + $insertion}]
        }
    }
    return $means
}

# The delay buffers in front of a group's root, from the root outwards
proc delay_chain {group} {
    set chain {}
    set net [[[$::block findInst $group] findITerm A] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match ${group}_delay_* [$driver getName]]} break
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

# A buffer comes out of its chain: its loads move to its input net, which is
# routed again
set rerouted [dict create]
proc drop_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    dict set ::rerouted [$input getName] 1
}

# A new buffer on a net: it takes the given loads onto a net of its own
proc split_loads {net loads master name x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $::block ${name}_out]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# The free place in a row nearest to (x, y) for a cell of the given width,
# among the rows within 40 um of y, with every placed cell, macro, tile and
# hard placement blockage counted: {x y orientation distance}, or an error
# if there is none. A new delay buffer that was put on its root and left to
# the legaliser went wherever its row had room: on the routes of commit
# 7125a6b the south band under tile 0 is one row (ROW_0_pcs0), full near
# clock_south0, that group's five new buffers landed 349 to 403 um west and
# east of the root in turn, and the chain's wires, about 2.2 mm back and
# forth, made the group 0.86 ns later than this stage predicted (sign-off
# port skew 0.853 ns at the slow corner). The gaps are taken row by row and
# end at the row's end; the south band's soft blockage, which the legaliser
# places through, does not count.
set claimed {}
proc free_spot {width x y} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {40 * $units}]
    set rows {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] - $y) <= $reach} {
            lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$::block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # the places given out by earlier calls
    foreach spot $::claimed {
        lappend boxes $spot
    }
    set best ""
    foreach entry $rows {
        lassign $entry row x0 y0 x1 y1
        set used {}
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$by1 > $y0 && $by0 < $y1 && $bx1 > $x0 && $bx0 < $x1} {
                lappend used [list $bx0 $bx1]
            }
        }
        set site [[$row getSite] getWidth]
        set start $x0
        foreach span [concat [lsort -integer -index 0 $used] [list [list $x1 $x1]]] {
            lassign $span left right
            set left [expr {min($left, $x1)}]
            # the first site at or after the gap's start, and the last one
            # where the cell ends within the gap
            set first [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
            set last [expr {$x0 + (($left - $width - $x0) / $site) * $site}]
            if {$last >= $first} {
                set cx [expr {min(max($x, $first), $last)}]
                set cx [expr {$x0 + (($cx - $x0) / $site) * $site}]
                if {$cx < $first} { set cx $first }
                set distance [expr {abs($cx - $x) + abs($y0 - $y)}]
                if {$best eq "" || $distance < [lindex $best 3]} {
                    set best [list $cx $y0 [$row getOrient] $distance [$row getName]]
                }
            }
            set start [expr {max($start, $right)}]
        }
    }
    if {$best eq ""} {
        error "no free place within 40 um of [expr {$x / double($units)}], [expr {$y / double($units)}] um"
    }
    return $best
}

# Delay buffers go back in front of a group's root and its clones. The
# first goes to the free place nearest to the driver of the root's net and
# each next one to the free place nearest to the one before, so that the
# chain stays in one place and only its ends reach out.
proc add_delay {group count {tag eco}} {
    set root [$::block findInst $group]
    set net [[$root findITerm A] getNet]
    set loads [lmap iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {![$iterm isInputSignal] || ($name ne $group && ![string match clone_*_$group $name])} continue
        set iterm
    }]
    lassign [$root getLocation] x y
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] x y }
    }
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set width [$master getWidth]
    set height [$master getHeight]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    for {set index 0} {$index < $count} {incr index} {
        lassign [free_spot $width $x $y] fx fy orient distance row
        lappend ::claimed [list $fx $fy [expr {$fx + $width}] [expr {$fy + $height}]]
        set name ${group}_delay_${tag}_$index
        split_loads $net $loads sg13g2_buf_4 $name $fx $fy
        [$::block findInst $name] setOrient $orient
        [$::block findInst $name] setLocation $fx $fy
        puts [format "Delay buffer %s at %.2f, %.2f um in %s, %.2f um from the one before" $name \
            [expr {$fx / double($units)}] [expr {$fy / double($units)}] $row [expr {$distance / double($units)}]]
        set net [$::block findNet ${name}_out]
        set x $fx
        set y $fy
    }
}

proc show_means {title means} {
    puts $title
    dict for {group mean} $means {
        puts [format "  %-16s %.3f ns" $group $mean]
    }
}

# Unchanged cells stay where they are while the new ones are legalised
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental

# Two rounds. The first takes delay buffers out of every group that arrives
# later than the latest group that has none, counting one buffer at the
# clock stage's 0.127 ns. A group whose chain runs out stays late (tile 3 by
# 0.17 ns, which broke the ADC hop's 0.15 ns between tiles 2 and 3 in the
# first run of this stage), so the second round, at the delay that the first
# round's buffers gave, aims at the latest group without buffers and puts
# buffers back in front of the groups that now arrive early.
foreach clock {sym_clk apb_clk} {
    set step 0.127
    set dropped [dict create]
    for {set round 1} {$round <= 2} {incr round} {
        set means [group_means $clock slow]
        show_means "Mean $clock arrival by group, slow corner, extracted, round $round" $means
        if {$round == 2} {
            set gains {}
            dict for {group count} $dropped {
                lappend gains [expr {([dict get $first $group] - [dict get $means $group]) / $count}]
            }
            if {[llength $gains]} {
                set step [expr {max(0.05, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
            }
            puts [format "One delay buffer gave %.3f ns" $step]
        }
        set first $means
        set chains [dict map {group mean} $means { delay_chain $group }]
        set bare [lmap {group chain} $chains { if {[llength $chain]} continue; dict get $means $group }]
        if {![llength $bare]} {
            puts "Every $clock group has delay buffers: none removed"
            break
        }
        set target [tcl::mathfunc::max {*}$bare]
        set removed 0
        set added 0
        dict for {group chain} $chains {
            set late [expr {[dict get $means $group] - $target}]
            set count [expr {min([llength $chain], int(floor($late / $step + 0.3)))}]
            if {$count >= 1} {
                if {$round == 1} {
                    dict set dropped $group $count
                }
                foreach inst [lrange $chain 0 [expr {$count - 1}]] {
                    drop_buffer $inst
                }
                incr removed $count
            } elseif {$round == 2 && [set count [expr {int(floor(-$late / $step + 0.3))}]] >= 1} {
                add_delay $group $count
                incr added $count
            }
        }
        puts [format "Round %d: %d delay buffers removed, %d added, target %.3f ns" $round $removed $added $target]
        # Only the second round adds buffers, so a first round that removes
        # none still goes on to it: on the routes of commit a5cd22f the PCS
        # rows' groups arrived 0.45 ns before the others at the slow corner
        # and no group was late.
        if {$round == 2 && !$removed && !$added} break
    }
    show_means "Mean $clock arrival by group, slow corner, after both rounds" [group_means $clock slow]
    show_means "Mean $clock arrival by group, fast corner, after both rounds" [group_means $clock fast]
}

# --- sym_clk at both corners -------------------------------------------------
# The rounds above balance the slow corner alone. The PCS rows' groups reach
# their registers over drops of about 1.3 mm, and a path with more wire loses
# less of its delay at the fast corner than the delay buffers in front of the
# other groups do, so those groups arrived last there (group spread 0.50 ns at
# the clock stage of commit a5cd22f, against 0.09 ns at the slow corner, and
# a flat skew of 0.667 ns at the fast corner on the global routes). Each
# group's chain now moves by whole buffers so that the larger of the two
# corners' spreads of the group means is least: a greedy descent, one buffer
# at a time, at the delay that one buffer gives at each corner. The first
# pass takes the slow step of the rounds above and 0.45 of it at the fast
# corner; the second pass the steps that the first one measured.
proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc corner_cost {slow fast moves step_slow step_fast} {
    set moved_slow {}
    set moved_fast {}
    dict for {group value} $slow {
        set count [dict get $moves $group]
        lappend moved_slow [expr {$value + $count * $step_slow}]
        lappend moved_fast [expr {[dict get $fast $group] + $count * $step_fast}]
    }
    list [spread $moved_slow] [spread $moved_fast]
}

proc balance_corners {clock step_slow step_fast pass} {
    set slow [group_means $clock slow]
    set fast [group_means $clock fast]
    set moves [dict map {group value} $slow { expr 0 }]
    set floors [dict map {group value} $slow { expr {-[llength [delay_chain $group]]} }]
    set best [corner_cost $slow $fast $moves $step_slow $step_fast]
    puts [format "%s both corners, pass %d: group spread %.3f ns slow and %.3f ns fast before, one buffer %.3f ns slow and %.3f ns fast" \
        $clock $pass {*}$best $step_slow $step_fast]
    # A move is one buffer more or less in front of one group, or in front of
    # every group that stands at a corner's earliest or latest arrival, since
    # several groups often share it. A move is taken when it lowers the larger
    # of the two spreads, or keeps it and lowers their sum.
    for {set iteration 0} {$iteration < 200} {incr iteration} {
        set trials {}
        dict for {group count} $moves {
            lappend trials [list $group 1] [list $group -1]
        }
        foreach corner {slow fast} step [list $step_slow $step_fast] {
            set moved [dict map {group value} [set $corner] { expr {$value + [dict get $moves $group] * $step} }]
            set low [tcl::mathfunc::min {*}[dict values $moved]]
            set high [tcl::mathfunc::max {*}[dict values $moved]]
            set early {}
            set late {}
            dict for {group value} $moved {
                if {$value < $low + 0.03} { lappend early $group 1 }
                if {$value > $high - 0.03} { lappend late $group -1 }
            }
            lappend trials $early $late
        }
        set choice ""
        set choice_cost $best
        foreach trial $trials {
            set candidate $moves
            set allowed 1
            foreach {group change} $trial {
                set count [expr {[dict get $candidate $group] + $change}]
                if {$count < [dict get $floors $group] || $count > 12} { set allowed 0 }
                dict set candidate $group $count
            }
            if {!$allowed} continue
            set cost [corner_cost $slow $fast $candidate $step_slow $step_fast]
            set larger [tcl::mathfunc::max {*}$cost]
            set known [tcl::mathfunc::max {*}$choice_cost]
            if {$larger < $known - 0.002
                || ($larger < $known + 0.001 && [tcl::mathop::+ {*}$cost] < [tcl::mathop::+ {*}$choice_cost] - 0.005)} {
                set choice $candidate
                set choice_cost $cost
            }
        }
        if {$choice eq ""} break
        set moves $choice
        set best $choice_cost
    }
    set removed 0
    set added 0
    dict for {group count} $moves {
        if {$count < 0} {
            foreach inst [lrange [delay_chain $group] 0 [expr {-$count - 1}]] {
                drop_buffer $inst
            }
            incr removed [expr {-$count}]
        } elseif {$count > 0} {
            add_delay $group $count both${pass}
            incr added $count
        }
    }
    puts [format "%s both corners, pass %d: %d delay buffers removed, %d added, predicted group spread %.3f ns slow and %.3f ns fast" \
        $clock $pass $removed $added {*}$best]
    return [list $slow $fast $moves]
}

set step_slow $step
set step_fast [expr {0.45 * $step}]
for {set pass 1} {$pass <= 2} {incr pass} {
    lassign [balance_corners sym_clk $step_slow $step_fast $pass] slow_before fast_before moves
    set slow_after [group_means sym_clk slow]
    set fast_after [group_means sym_clk fast]
    show_means "Mean sym_clk arrival by group, slow corner, after pass $pass" $slow_after
    show_means "Mean sym_clk arrival by group, fast corner, after pass $pass" $fast_after
    puts [format "sym_clk group spread after pass %d: %.3f ns slow, %.3f ns fast" $pass \
        [spread [dict values $slow_after]] [spread [dict values $fast_after]]]
    set gains_slow {}
    set gains_fast {}
    dict for {group count} $moves {
        if {!$count} continue
        lappend gains_slow [expr {([dict get $slow_after $group] - [dict get $slow_before $group]) / $count}]
        lappend gains_fast [expr {([dict get $fast_after $group] - [dict get $fast_before $group]) / $count}]
    }
    if {![llength $gains_slow]} break
    set step_slow [expr {max(0.03, [tcl::mathop::+ {*}$gains_slow] / [llength $gains_slow])}]
    set step_fast [expr {max(0.01, [tcl::mathop::+ {*}$gains_fast] / [llength $gains_fast])}]
}

# --- scan_mode ---------------------------------------------------------------
# scan_mode is held at 0 by case analysis in the functional constraints, and
# design repair leaves a constant net alone, so the port drove its 5 mm net
# to the four tiles and the reset bypasses unbuffered (8.76 ns of slew at
# sign-off). Design repair now sees it free, and every other net is held.
unset_case_analysis [get_ports scan_mode]
set held {}
foreach net [$block getNets] {
    if {[$net getName] ne "scan_mode" && ![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach net $held {
    $net setDoNotTouch 0
}
set_case_analysis 0 [get_ports scan_mode]
read_parasitics build/tcd_top/route/tcd_top {slow fast}

# --- Fanout and load limits --------------------------------------------------
# Violations that the extracted wires show, as pin names
proc violators {kind} {
    set file build/tcd_top/eco/$kind.rpt
    report_check_types -$kind -violators -scenes slow -no_line_splits > $file
    set pins {}
    foreach line [split [exec cat $file] "\n"] {
        if {[regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc driver_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "the limit report names $name, which is not found"
    }
    return $pin
}

proc loads_of {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

# Antenna diodes beside the gates took some nets over the fanout limit of 8
# (up to 17 loads). The eight loads farthest from the driver get a buffer of
# their own at their centre, until the driver has eight or fewer.
set split 0
foreach pin [violators max_fanout] {
    if {[string first / $pin] < 0} {
        puts "Fanout: port $pin left as it is"
        continue
    }
    set driver [sta::sta_to_db_pin [driver_pin $pin]]
    set net [$driver getNet]
    lassign [[$driver getInst] getLocation] x0 y0
    while {[llength [set loads [loads_of $net]]] > 8} {
        set ranked [lsort -integer -decreasing -index 0 [lmap iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm
        }]]
        set far [lmap entry [lrange $ranked 0 7] { lindex $entry 1 }]
        set xs [lmap iterm $far { lindex [[$iterm getInst] getLocation] 0 }]
        set ys [lmap iterm $far { lindex [[$iterm getInst] getLocation] 1 }]
        split_loads $net $far sg13g2_buf_4 fanout_split_$split \
            [expr {[tcl::mathop::+ {*}$xs] / 8}] [expr {[tcl::mathop::+ {*}$ys] / 8}]
        incr split
    }
}
puts "Fanout: $split buffers"

# A driver over its load limit gets a buffer right beside its pin, which
# then drives the wire (the SRAMs' read data, up to 76 fF against 64 fF).
set beside 0
foreach pin [violators max_capacitance] {
    if {[string first / $pin] < 0} {
        puts "Load: port $pin left as it is"
        continue
    }
    set driver [sta::sta_to_db_pin [driver_pin $pin]]
    set box [$driver getBBox]
    set net [$driver getNet]
    split_loads $net [loads_of $net] sg13g2_buf_2 load_split_$beside \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    incr beside
}
puts "Load: $beside buffers"

# --- Legalise and route what changed ------------------------------------------
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name]
        && [dict get $before $name] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement -max_displacement {1000 400}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] 1
        }
    }
}
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "ECO: $added cells more than before, [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file build/tcd_top/eco/congestion.rpt

detailed_route -output_drc build/tcd_top/eco/drc.rpt -drc_report_iter_step 1 -droute_end_iter 40 -verbose 1
set markers [regexp -all {violation type:} [exec cat build/tcd_top/eco/drc.rpt]]
puts "Detailed route: $markers markers"
if {!$markers && [repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10]} {
    connect_supplies
    detailed_route -output_drc build/tcd_top/eco/drc.rpt -drc_report_iter_step 1 -droute_end_iter 40 -verbose 1
}
check_antennas -report_file build/tcd_top/eco/antenna.rpt
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
connect_supplies

save_stage tcd_top eco
write_parasitics build/tcd_top/eco/tcd_top
read_parasitics build/tcd_top/eco/tcd_top {slow fast}
foreach clock {sym_clk apb_clk} {
    show_means "Mean $clock arrival by group, slow corner, extracted after the ECO" [group_means $clock slow]
}
report_stage tcd_top eco
