# tcd_tile: the router's last markers on the repaired tile
#
# The eco stage's detailed route is bounded, and a few Metal2 spacing
# markers can outlive it where a clock delay net runs between two dense
# logic pins. This stage reads the stage's router report, removes the wires
# of every net that a marker names, and routes them again from new guides.
# The first round routes again only the nets that the markers name; while
# markers remain, the second takes the clock tree's wider spacing off the
# clock nets among them, and the third adds the nets of the cells within
# 3 um of the markers. Cells do not move, so the stage changes
# only those nets' wires. Its database, DEF, netlist and parasitics are the
# tile's hand-off.
source flow/lib/views.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
source flow/tcd_tile/setup.tcl

set source_stage eco
set stage final
set folder build/tcd_tile/$stage
file mkdir $folder

set ::clock_tree_built 1
load_stage tcd_tile $source_stage
set_routing_layers -signal $signal_layers

# One marker of the router's report: its nets, layer and box in um
proc read_markers {report} {
    if {![file exists $report]} {
        error "no router report $report"
    }
    set markers {}
    set nets {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set nets {}
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
            set nets {}
            # Split on blanks: a list split would eat the names' escapes
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[regexp {^net:(.*)$} $source -> name]} {
                    lappend nets $name
                }
            }
        } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $type $nets $layer $x0 $y0 $x1 $y1]
        } elseif {[string trim $line] ne ""} {
            close $handle
            error "unparsed line in $report: $line"
        }
    }
    close $handle
    return $markers
}

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    return $net
}

# Signal nets of the cells that lie within a window: the pins next to a
# marker, whose wires the router has to move as well
proc nets_of_cells_in_window {block x0 y0 x1 y1} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set wx0 [expr {round($x0 * $units)}]
    set wy0 [expr {round($y0 * $units)}]
    set wx1 [expr {round($x1 * $units)}]
    set wy1 [expr {round($y1 * $units)}]
    set found {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $wx0 || [$box xMin] > $wx1 || [$box yMax] < $wy0 || [$box yMin] > $wy1} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$iterm getSigType] ni {POWER GROUND}} {
                lappend found $net
            }
        }
    }
    return $found
}

set block [ord::get_db_block]
set report build/tcd_tile/$source_stage/drc.rpt
set markers [read_markers $report]
puts "Clean: [llength $markers] markers in $report"
set round 0
while {[llength $markers] && $round < 3} {
    incr round
    set rerouted [dict create]
    foreach marker $markers {
        lassign $marker type names layer x0 y0 x1 y1
        foreach name $names {
            set net [find_net $block $name]
            if {$net eq "NULL"} {
                error "marker names net $name, which the database lacks"
            }
            dict set rerouted [$net getName] $net
            # The clock tree's rule doubles the spacing of its nets. From the
            # second round, a clock net that a marker names keeps the kit's
            # own width and spacing, since the doubled spacing beside a
            # cell's pin is what the router could not meet.
            if {$round >= 2 && [$net getNonDefaultRule] ne "NULL"} {
                puts "Clean round $round: [$net getName] leaves rule [[$net getNonDefaultRule] getName]"
                $net setNonDefaultRule NULL
            }
        }
        if {$round >= 3} {
            foreach net [nets_of_cells_in_window $block [expr {$x0 - 3.0}] [expr {$y0 - 3.0}] \
                    [expr {$x1 + 3.0}] [expr {$y1 + 3.0}]] {
                dict set rerouted [$net getName] $net
            }
        }
    }
    puts "Clean round $round: [dict size $rerouted] nets lose their wires"
    global_route -start_incremental
    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $folder/drc.rpt -droute_end_iter 20 -verbose 1
    set markers [read_markers $folder/drc.rpt]
    puts "Clean round $round: [llength $markers] markers left"
}
if {!$round} {
    file copy -force $report $folder/drc.rpt
}
if {![design_is_routed]} {
    error "nets are left unrouted"
}
check_antennas -report_file $folder/antennas.rpt

save_stage tcd_tile $stage
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_def $folder/tcd_tile.def
write_verilog -remove_cells $fillers $folder/tcd_tile.v
write_parasitics $folder/tcd_tile
read_parasitics $folder/tcd_tile {slow fast}
report_stage tcd_tile $stage
report_register_skew $folder/loop_skew.rpt "loop" u_acs.*
