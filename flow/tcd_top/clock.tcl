# tcd_top clock trees. Each clock runs from the middle of the north band
# along a balanced trunk over the tile row, with a tap above each tile and a
# drop through the channels to the PCS rows below the tiles. Each region's registers get a
# tree of their own below their tap, and each tile pin a buffer of its own.
source flow/lib/views.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl
source flow/tcd_top/setup.tcl

load_stage tcd_top place
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir build/tcd_top/clock

# Floorplan landmarks: the tiles from west to east, the middle of the rows
# between the tiles and the SRAMs, where the tile clock pins and the capture
# logic are, and the PCS rows below the tiles
set tiles {}
set srams {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq "tcd_tile"} {
        lappend tiles $inst
    } elseif {$name eq $sram_master} {
        lappend srams $inst
    }
}
set tiles [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $tiles]
set row_west [[[lindex $tiles 0] getBBox] xMin]
set row_east [[[lindex $tiles end] getBBox] xMax]
set row_top [[[lindex $tiles 0] getBBox] yMax]
set row_bottom [[[lindex $tiles 0] getBBox] yMin]
set sram_bottom [tcl::mathfunc::min {*}[lmap sram $srams { [$sram getBBox] yMin }]]
set halo [expr {int($macro_halo * $units)}]
set north_y [expr {($row_top + $sram_bottom) / 2}]
set south_y [expr {([[$block getCoreArea] yMin] + $row_bottom - $halo) / 2}]
set columns [lmap tile $tiles { expr {([[$tile getBBox] xMin] + [[$tile getBBox] xMax]) / 2} }]
proc channel {west east} {
    expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}
}

# A buffer and the net it drives. The net takes a suffix, since a netlist
# cannot give a wire and an instance one name.
proc clock_buffer {name master x y input} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $output
}

# Both clocks reach the same regions: the band above or the row below each tile,
# and the west and east zones. A region's root sits at its registers'
# centre.
proc region_of {inst} {
    global row_west row_east row_top halo columns
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $row_west - $halo} {
        return west
    } elseif {$x > $row_east + $halo} {
        return east
    }
    set distances [lmap column $columns { expr {abs($x - $column)} }]
    set index [lsearch $distances [tcl::mathfunc::min {*}$distances]]
    return [expr {$y > $row_top ? "north" : "south"}]$index
}

# Trunk: the root at the middle of the north band, one branch for each pair
# of tiles at the channel between them, and a tap above each tile. A drop at
# each branch runs down its channel to the PCS rows, where it feeds a tap
# below each tile. Returns the taps by region.
proc build_trunk {prefix net} {
    global tiles columns north_y south_y
    set middle [channel [lindex $tiles 1] [lindex $tiles 2]]
    set trunk [clock_buffer ${prefix}_root sg13g2_buf_16 $middle $north_y $net]
    set taps {}
    foreach side {0 1} {
        set x [channel [lindex $tiles [expr {2 * $side}]] [lindex $tiles [expr {2 * $side + 1}]]]
        set branch [clock_buffer ${prefix}_branch_$side sg13g2_buf_16 $x $north_y $trunk]
        set drop [clock_buffer ${prefix}_drop_$side sg13g2_buf_16 $x $south_y $branch]
        foreach index [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
            set column [lindex $columns $index]
            dict set taps north$index [clock_buffer ${prefix}_tap_north_$index sg13g2_buf_16 $column $north_y $branch]
            dict set taps south$index [clock_buffer ${prefix}_tap_south_$index sg13g2_buf_16 $column $south_y $drop]
        }
    }
    dict set taps west [dict get $taps north0]
    dict set taps east [dict get $taps north3]
    return $taps
}

proc build_regions {prefix net} {
    set regions [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            dict lappend regions [region_of [$iterm getInst]] $iterm
        }
    }
    set names {}
    dict for {region members} $regions {
        set xs [lmap iterm $members { lindex [[$iterm getInst] getLocation] 0 }]
        set ys [lmap iterm $members { lindex [[$iterm getInst] getLocation] 1 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set root [clock_buffer ${prefix}_$region sg13g2_buf_16 $x $y $net]
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $root
        }
        lappend names ${prefix}_${region}_out
        puts "[$net getName] region $region: [llength $members] clock pins"
    }
    return $names
}

# The tree builder can clone a region root, and the clone then stays on the
# clock's port, about 3.5 ns ahead of its root. A clone follows its root
# wherever the root's input moves.
proc move_root {root input} {
    set block [ord::get_db_block]
    foreach inst [concat [list $root] [lmap clone [$block getInsts] {
        if {![string match "clone_*_[$root getName]" [$clone getName]]} continue
        set clone
    }]] {
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $input
    }
}

# Each region root moves from the clock's port onto its tap
proc join_trunk {prefix net} {
    set taps [build_trunk $prefix $net]
    dict for {region tap} $taps {
        set root [[ord::get_db_block] findInst ${prefix}_$region]
        if {$root eq "NULL"} continue
        move_root $root $tap
    }
    return $taps
}

# The region trees are built while each region root still hangs on its
# clock's port. Below a trunk of buffers the tree builder finds no clock for
# a root (CTS-0179) and stops. The SRAMs leave
# sym_clk here and join their band's tree once it is built, beside their
# read registers.
foreach sram $srams {
    [$sram findITerm A_CLK] disconnect
}
set symbol_net [$block findNet sym_clk]
set apb_net [$block findNet apb_clk]
set symbol_regions [build_regions clock $symbol_net]
set apb_regions [build_regions apb $apb_net]

# Region trees. Leaves and buffers obey the kit's fanout limit of 8. The
# tree builder adds no delay buffers of its own, since the regions are
# balanced below, once the trunks stand.
set cluster_size 8
set cluster_diameter 50
set buffer_distance 100
repair_clock_inverters
clock_tree_synthesis -clk_nets [concat $symbol_regions $apb_regions] \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -distance_between_buffers $buffer_distance \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -repair_clock_nets -dont_use_dummy_load -delay_buffer_derate 0.0

# The trunks. apb_clk enters at the west edge and reaches the middle of the
# north band first, so that its trunk is the same as sym_clk's.
set symbol_taps [join_trunk clock $symbol_net]
join_trunk apb $apb_net

# Each tile pin gets a buffer just above it, fed from its tap
foreach tile $tiles index {0 1 2 3} {
    set pin [$tile findITerm sym_clk]
    set box [$pin getBBox]
    $pin disconnect
    set net [clock_buffer clock_tile_$index sg13g2_buf_8 [$box xMin] [expr {$row_top + $halo + 2 * $units}] \
        [dict get $symbol_taps north$index]]
    $pin connect $net
}

# The trunks' long wires get repeaters, alike on alike branches
repair_clock_nets -max_wire_length 400

# Each SRAM goes on the leaf net of the nearest register cluster that still
# has room under the kit's fanout limit of 8
set leaves {}
foreach inst [$block getInsts] {
    if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {[clock_root $clock_pin] ne "sym_clk"} continue
    set net [$clock_pin getNet]
    set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
    if {$loads < 8} {
        lappend leaves [list $net {*}[$inst getLocation]]
    }
}
foreach sram $srams {
    set box [[$sram findITerm A_CLK] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [$box yMin]
    set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
        list [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}] [lindex $leaf 0]
    }]] 0]
    lassign $nearest distance net
    [$sram findITerm A_CLK] connect $net
    set leaves [lsearch -all -inline -not -index 0 $leaves $net]
    puts [format "%s clocked from %s, %.0f um from its pin edge" [$sram getName] [$net getName] [expr {double($distance) / $units}]]
}

# The rows below the tiles are short, and the nearest free site of a drop
# or a tap there can lie farther than the legalizer's default reach.
set reach {1300 100}
set_propagated_clock [all_clocks]
detailed_placement -max_displacement $reach
estimate_parasitics -placement

# Balance. The tile's registers sit behind its own tree, whose insertion the
# tile's model gives as clock_tree_path, so each tile counts at its pin's
# arrival plus that insertion. Every region whose registers arrive earlier
# than the latest group gets buffers in front of its root, as does a tile
# pin.
proc tile_insertion {corner} {
    set library [open $::tile_views/tcd_tile_$corner.lib]
    set text [read $library]
    close $library
    set start [string first {pin("sym_clk")} $text]
    set end [string first {pin(} $text [expr {$start + 1}]]
    set values [regexp -all -inline {values\("([0-9.]+)"\)} [string range $text $start $end]]
    set numbers [lmap {match value} $values { set value }]
    expr {([tcl::mathfunc::min {*}$numbers] + [tcl::mathfunc::max {*}$numbers]) / 2}
}

# Mean arrival of each region's registers, and of each tile's registers
proc group_arrivals {clock corner} {
    set arrivals [dict create]
    set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
    dict for {pin corners} $pins {
        set group [clock_group [[sta::sta_to_db_pin $pin] getNet]]
        if {$group ne ""} {
            dict lappend arrivals $group [expr {[dict get $corners $corner] * 1e9}]
        }
    }
    set means [dict map {group values} $arrivals { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
    if {$clock eq "sym_clk"} {
        set insertion [tile_insertion $corner]
        foreach index {0 1 2 3} {
            set vertex [lindex [[get_pins u_tile$index/sym_clk] vertices] 0]
            set arrival [dict get [::clock_arrival::at_vertex $vertex rise] sym_clk $corner]
            dict set means clock_tile_$index [expr {$arrival * 1e9 + $insertion}]
        }
    }
    return $means
}

# The region root above a clock net
proc clock_group {net} {
    while {$net ne "NULL"} {
        if {[regexp {^((clock|apb)_(north[0-3]|south[0-3]|west|east))_out$} [$net getName] -> root]} {
            return $root
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc report_groups {title means} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
    puts "$title"
    dict for {group mean} $means {
        puts [format "  %-16s %.3f ns (%+.3f)" $group $mean [expr {$mean - $target}]]
    }
    return $target
}

# Buffers go in front of each group's root, counted from its distance to the
# latest group. The first round takes a guess at one buffer's delay, and the
# next rounds the delay that the first one measured.
set delay_master sg13g2_buf_4
foreach clock {sym_clk apb_clk} {
    set step 0.15
    set counts [dict create]
    for {set round 1} {$round <= 3} {incr round} {
        set means [group_arrivals $clock slow]
        set target [report_groups "Mean $clock arrival by group, slow corner, round $round" $means]
        if {$round == 2} {
            set gains {}
            dict for {group count} $counts {
                lappend gains [expr {([dict get $means $group] - [dict get $before $group]) / $count}]
            }
            if {[llength $gains]} {
                set step [expr {max(0.03, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
            }
            puts [format "One %s adds %.3f ns" $delay_master $step]
        }
        set before $means

        set added 0
        dict for {group mean} $means {
            set count [expr {int(floor(($target - $mean) / $step + 0.3))}]
            if {$count < 1} continue
            if {$round == 1} {
                dict set counts $group $count
            }
            set root [$block findInst $group]
            set input [[$root findITerm A] getNet]
            lassign [$root getLocation] x y
            for {set index 0} {$index < $count} {incr index} {
                set input [clock_buffer ${group}_delay_${round}_$index $delay_master $x $y $input]
            }
            move_root $root $input
            incr added $count
        }
        puts "Round $round: $added delay buffers"
        if {!$added} break
        detailed_placement -max_displacement $reach
        estimate_parasitics -placement
    }
    report_groups "Mean $clock arrival by group, fast corner" [group_arrivals $clock fast]
}

check_placement -verbose
connect_supplies

# Arrivals with the tiles' internal latency, by corner
set ::clock_tree_built 1
read_constraints tcd_top
estimate_parasitics -placement
file delete build/tcd_top/clock/latency.rpt build/tcd_top/clock/skew.rpt
foreach corner {slow fast} {
    report_clock_latency -clocks sym_clk -scenes $corner -include_internal_latency -digits 3 >> build/tcd_top/clock/latency.rpt
    report_clock_skew -scenes $corner -include_internal_latency -digits 3 >> build/tcd_top/clock/skew.rpt
}
report_clock_latency -clocks apb_clk -scenes slow -digits 3 >> build/tcd_top/clock/latency.rpt
report_clock_latency -clocks apb_clk -scenes fast -digits 3 >> build/tcd_top/clock/latency.rpt
report_cts -out_file build/tcd_top/clock/cts.rpt

report_stage tcd_top clock
save_stage tcd_top clock
