# tcd_top floorplan: tiles in one row, the SRAMs in the north band, zones, bands and pins
source flow/lib/views.tcl
source flow/lib/pins.tcl
source flow/tcd_top/setup.tcl

read_physical tcd_top
read_libraries tcd_top
read_verilog build/tcd_top/synth/tcd_top.v
link_design tcd_top
read_constraints tcd_top

# Scan flops go in first, since they set the area. On this kit scan_replace
# fails once the power grid exists.
scan_replace

# Synthesis ties every constant to one cell, so a tie net reaches hundreds of
# reset pins across the die, or every BIST pin along an SRAM's pin edge, where
# it crowds the routing. Each load gets its own tie cell instead. The new
# ties stand at the origin beside their unplaced loads, and are left for
# global placement like them.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 2 $library/$cell/$port
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        $inst setPlacementStatus NONE
    }
}

# The PCS output registers: the registers behind the pcs ports, each with the
# tile pin that feeds it
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster tcd_tile]
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
set pcs_registers [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^pcs(\d)_} [$bterm getName] -> port]} continue
    set driver [driver_of [$bterm getNet]]
    while {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "" || [[$driver getInst] findITerm D] eq "NULL"} {
        error "no register drives [$bterm getName]"
    }
    set register [$driver getInst]
    set source ""
    foreach iterm [[[$register findITerm D] getNet] getITerms] {
        if {[[$iterm getInst] getMaster] eq $tile_master} {
            set source $iterm
        }
    }
    dict set pcs_registers [$register getName] [list $port [$bterm getName] $source]
}
puts "PCS output registers: [dict size $pcs_registers]"

# Cell area of the units for each part of the floorplan. Synthesis lists its
# modules as TYPE$tcd_top.PATH, so the cells of a unit are found by path.
# Whatever no zone claims goes to the north band.
set unit_types [dict create]
foreach line [split [exec cat build/tcd_top/synth/units.txt] \n] {
    if {[regexp {^\s*(\w+)\$tcd_top\.(\S+)$} $line -> type path]} {
        dict set unit_types $path $type
    }
}
set area [dict create west 0.0 east 0.0 north 0.0 south 0.0]
set column 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    set part north
    if {[dict exists $pcs_registers [$inst getName]]} {
        set part south
    } else {
        dict for {path type} $unit_types {
            if {[string first "$path." $name] == 0} {
                if {$path in $west_instances} {
                    set part west
                } elseif {$path in $east_instances} {
                    set part east
                    set column [expr {max($column, double([$master getWidth]) / $units)}]
                } elseif {$type in $west_units} {
                    set part west
                    foreach prefix $north_registers {
                        if {[string first "$path.$prefix" $name] == 0} {
                            set part north
                        }
                    }
                }
                break
            }
        }
    }
    dict set area $part [expr {[dict get $area $part] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
puts [format "Cell area: west %.0f, east %.0f, north %.0f, south %.0f um2" {*}[dict values $area]]

# Tiles in data-flow order: the ADC bus runs from each tile into the next
set sram_master_cell [[ord::get_db] findMaster $sram_master]
set tile_width [expr {double([$tile_master getWidth]) / $units}]
set tile_height [expr {double([$tile_master getHeight]) / $units}]
set sram_width [expr {double([$sram_master_cell getWidth]) / $units}]
set sram_height [expr {double([$sram_master_cell getHeight]) / $units}]
set tiles {}
set feeders [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master} {
        lappend tiles $inst
        dict set feeders [[$inst findITerm "adc_out\[0\]"] getNet] $inst
    }
}
set order {}
foreach inst $tiles {
    if {![dict exists $feeders [[$inst findITerm "adc_in\[0\]"] getNet]]} {
        set order [list $inst]
    }
}
while {[llength $order] < [llength $tiles]} {
    set net [[[lindex $order end] findITerm "adc_out\[0\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq $tile_master && [[$iterm getMTerm] getName] eq "adc_in\[0\]"} {
            lappend order [$iterm getInst]
        }
    }
}
puts "Tiles from west to east: [lmap inst $order { $inst getName }]"
set sram_count 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $sram_master_cell} {
        incr sram_count
    }
}

# Outline. The core has rows only where the top's cells go. The south strip
# is one row of PCS registers below the tiles' halo and its rail clearance.
# The east zone is the tiles' halo and the ADC output column, the west zone
# holds its cells at the planned utilization. The north band holds the rest,
# the SRAMs among it, and its height is solved so that the cells at the
# floorplan fill the planned share of the core less macros and halos.
set row_width [expr {ceil((4 * $tile_width + 3 * $channel) / 0.48) * 0.48}]
# A tile of whole rows divides to a hair above its count (1,281.42 / 3.78),
# which would add an empty row beside it, so the ratio is rounded first.
set row_height [expr {ceil(round($tile_height / 3.78 * 1e6) / 1e6) * 3.78}]
set south [expr {ceil(($macro_halo + $rail_clearance + $south_rows * 3.78) / 3.78) * 3.78}]
set east [expr {ceil(($macro_halo + $column + $column_room) / 0.48) * 0.48}]
set free_area [expr {[tcl::mathop::+ {*}[dict values $area]] / $utilization}]
set tile_keepout [expr {4 * ($tile_width + 2 * $macro_halo) * ($tile_height + 2 * $macro_halo)
    - 3 * max(0.0, 2 * $macro_halo - $channel) * ($tile_height + 2 * $macro_halo)}]
set sram_keepout [expr {$sram_count * ($sram_width + 2 * $macro_halo) * ($sram_height + 2 * $macro_halo)}]

# The west zone's width and the band's height depend on each other through
# the core height, so both are settled in a few rounds.
set west [expr {ceil(($macro_halo + $column + $column_room) / 0.48) * 0.48}]
for {set round 0} {$round < 4} {incr round} {
    set core_width [expr {$west + $row_width + $east}]
    set north [expr {round((($free_area + $tile_keepout + $sram_keepout) / $core_width - $south - $row_height) / 3.78) * 3.78}]
    set north [expr {max($north, ceil(($sram_height + 3 * $macro_halo + 2 * $rail_clearance) / 3.78) * 3.78)}]
    set core_height [expr {$south + $row_height + $north}]
    set west [expr {ceil(max($macro_halo + $column + $column_room,
        $macro_halo + [dict get $area west] / $utilization / $core_height) / 0.48) * 0.48}]
}
set core_width [expr {$west + $row_width + $east}]
set width [expr {$core_width + 2 * $margin_x}]
set height [expr {$core_height + 2 * $margin_y}]
set start [expr {[tcl::mathop::+ {*}[dict values $area]] / ($core_width * $core_height - $tile_keepout - $sram_keepout)}]
puts [format "Outline: west zone %.2f, east zone %.2f, south strip %.2f, north band %.2f, die %.2f x %.2f um (%.3f mm2), start %.1f%%" \
    $west $east $south $north $width $height [expr {$width * $height / 1e6}] [expr {100 * $start}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

# The kit's own track offsets miss the cell grid, so Metal1 to Metal5 use
# the site width and a ninth of the row height.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Tiles at R0 on the row grid, so that their pins stay on the top's tracks
set tile_y [expr {$margin_y + $south}]
set index 0
foreach inst $order {
    set x [expr {$margin_x + $west + $index * ($tile_width + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $tile_y] -orientation R0 -exact
    incr index
}

# Each SRAM goes above the tile whose echo and decisions it captures, at the
# tile's west end next to that port's corridor, and in the middle of the
# band's height. Its pins, all on its south edge, face the capture logic
# between it and the tile.
proc fed_by_tile {sram tile_master} {
    set seen [dict create]
    set frontier [list [[$sram findITerm "A_DIN\[0\]"] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[$inst getMaster] eq $tile_master} {
                    return $inst
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return ""
}

set tile_top [expr {$tile_y + $tile_height}]
set band_middle [expr {($tile_top + $macro_halo + $margin_y + $core_height) / 2}]
set sram_y [expr {$margin_y + round(($band_middle - $sram_height / 2 - $margin_y) / 3.78) * 3.78}]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master_cell} continue
    set tile [fed_by_tile $inst $tile_master]
    set tile_x [expr {double([[$tile getBBox] xMin]) / $units}]
    set x [expr {round(($tile_x + $macro_halo) / 0.48) * 0.48}]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0 -exact
    puts "[$inst getName] above [$tile getName]"
}

# Keep-outs: no rows under the macros and their halos, which also fills the
# channels between the tiles
set halo [expr {int($macro_halo * $units)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The PCS pins sit right below the tile pins that feed their registers, and
# each register between the two, packed in the south row in pin order.
set pcs_pins [dict create]
dict for {register entry} $pcs_registers {
    lassign $entry port pin source
    set box [$source getBBox]
    dict lappend pcs_pins $port [list [expr {double([$box xMin] + [$box xMax]) / 2 / $units}] $pin $register]
}

# Rows along the tile row. The rows that meet the tiles' halos from the
# north and the south keep one rail that no TopMetal1 strap can reach: a
# strap's via pad there would stand closer to the halo than TopMetal1's
# spacing, so the grid ends one rail short. With that row in place, the top
# row of the south band drew its current along 1.2 mm of Metal1 and dropped
# 39.8 mV (3.3%) beside tile 3. Rows whose rail lies within the clearance of
# a tile's halo are therefore cut along the tile row. Below the tiles one
# row under each tile holds the PCS registers, their port buffers, the clock
# leaves and the first buffers of the wires from the tile's south pins,
# which timing-driven placement leaves beside those pins.
set row_x0 1e12
set row_x1 -1e12
foreach inst $order {
    set box [$inst getBBox]
    set row_x0 [expr {min($row_x0, [$box xMin] - $halo)}]
    set row_x1 [expr {max($row_x1, [$box xMax] + $halo)}]
    set tile_bottom [$box yMin]
    set tile_top_dbu [$box yMax]
}
set south_limit [expr {$tile_bottom - $halo - int($rail_clearance * $units)}]
set north_limit [expr {$tile_top_dbu + $halo + int($rail_clearance * $units)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set segments [lmap inst $order {
    set box [$inst getBBox]
    set first [expr {int(ceil(double([$box xMin]) / $site_width)) * $site_width}]
    list $first [expr {([$box xMax] - $first) / $site_width}]
}]
set cut_row_count 0
set pcs_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set below [expr {[$box yMax] > $south_limit && [$box yMin] < $tile_bottom}]
    set under [expr {[$box yMax] <= $south_limit}]
    set above [expr {[$box yMin] < $north_limit && [$box yMax] > $tile_top_dbu}]
    if {!($below || $under || $above) || [$box xMax] <= $row_x0 || [$box xMin] >= $row_x1} continue
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set x_min [$box xMin]
    set x_max [$box xMax]
    odb::dbRow_destroy $row
    set left [expr {($row_x0 - $x_min) / $site_width}]
    if {$left > 0} {
        odb::dbRow_create $block ${name}_w $site $x_min $y $orient HORIZONTAL $left $site_width
    }
    set first [expr {$x_min + int(ceil(double($row_x1 - $x_min) / $site_width)) * $site_width}]
    set right [expr {($x_max - $first) / $site_width}]
    if {$right > 0} {
        odb::dbRow_create $block ${name}_e $site $first $y $orient HORIZONTAL $right $site_width
    }
    if {$under} {
        set index 0
        foreach segment $segments {
            lassign $segment x sites
            lappend pcs_rows [odb::dbRow_create $block ${name}_pcs$index $site $x $y $orient HORIZONTAL $sites $site_width]
            incr index
        }
    }
    incr cut_row_count
}
puts "Rows cut along the tile row: $cut_row_count, PCS row segments: [llength $pcs_rows]"

# Global placement keeps out of the rows below the tiles, which hold the
# fixed PCS registers, their port buffers and clock leaves. Open to it, they
# drew about 30 capture registers and the buffers of the echo wires toward
# the tile pins, and legalization found no site for 64 cells (DPL-0036).
# The blockage is soft, so the legalizer still uses these rows.
create_blockage -soft -region [list [expr {double($row_x0) / $units}] $margin_y \
    [expr {double($row_x1) / $units}] [expr {double($tile_bottom - $halo) / $units}]]

# The channels between the tiles carry the wires between the bands on
# Metal2 and Metal4 and hold no cells. With rows there, the placer put about
# 550 configuration and APB cells into them, whose pins took the channels'
# Metal2, and the global route overflowed at the channel between tiles 1 and
# 2, where the APB's read and capture wires cross (run of 2026-12-21).
set channel_rows 0
foreach west_tile [lrange $order 0 end-1] east_tile [lrange $order 1 end] {
    set x0 [[$west_tile getBBox] xMax]
    set x1 [[$east_tile getBBox] xMin]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] < $tile_top_dbu + $halo && [$box yMax] > $tile_bottom - $halo} {
            odb::dbRow_destroy $row
            incr channel_rows
        }
    }
}
puts "Rows taken out of the channels: $channel_rows"

# West and east: the ADC bus and the tile scan chains at the offsets of the
# first and the last tile's pins, so that they run straight through the
# zones
proc pin_offsets {inst pins} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    return [lmap pin $pins {
        set box [[$inst findITerm $pin] getBBox]
        expr {double([$box yMin] + [$box yMax]) / 2 / $units}
    }]
}
place_edge_pins [bus adc_in 128] [pin_offsets [lindex $order 0] [bus adc_in 128]] west $bus_layer
place_edge_pins [bus adc_out 128] [pin_offsets [lindex $order end] [bus adc_out 128]] east $bus_layer
set tile_chains [llength [lsearch -all [lmap iterm [[lindex $order 0] getITerms] { [$iterm getMTerm] getName }] {scan_in*}]]
place_edge_pins [bus scan_in $tile_chains] [pin_offsets [lindex $order 0] [bus scan_in $tile_chains]] west $bus_layer

# The rest of the west edge lies beside the north band, where the APB
# registers' per-port copies and the ends of the chains sit
set apb_pins [concat apb_clk apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] \
    [bus apb_prdata 32] apb_pready apb_pslverr]
set test_pins [concat sym_rst_n apb_rst_n scan_en scan_mode [lrange [bus scan_in $scan_chains] $tile_chains end] \
    [bus scan_out $scan_chains]]
set west_pins [concat $test_pins $apb_pins]
set north_bottom [expr {$tile_top + $macro_halo}]
place_edge_pins $west_pins [spread [llength $west_pins] $north_bottom [expr {$height - $margin_y - 5}] 0.42] west $bus_layer

# North: the clock at the middle, each port's samples above its tile
set middle [expr {round($width / 2 / 0.48) * 0.48}]
place_edge_pins sym_clk [list $middle] north $edge_layer
set port 0
foreach inst $order {
    set tile_x [expr {double([[$inst getBBox] xMin]) / $units}]
    set pins [concat eq${port}_valid [bus eq${port}_data 32]]
    place_edge_pins $pins [spread 33 [expr {$tile_x + 0.2 * $tile_width}] [expr {$tile_x + 0.8 * $tile_width}] 0.48] north $edge_layer
    incr port
}

# South: each PCS pin below its tile pin, and its register between them.
# Repair sizes the fixed registers in place, so each keeps room for its
# larger variant.
set pcs_row_y [[[lindex $pcs_rows end] getBBox] yMin]
set pcs_orient [[lindex $pcs_rows end] getOrient]
dict for {port pins} $pcs_pins {
    set pins [lsort -real -index 0 $pins]
    place_edge_pins [lmap entry $pins { lindex $entry 1 }] [lmap entry $pins { lindex $entry 0 }] south $edge_layer
    set next_free 0
    foreach entry $pins {
        lassign $entry x pin name
        set inst [$block findInst $name]
        set register_width [[$inst getMaster] getWidth]
        set x [expr {max(int($x * $units - $register_width / 2) / $site_width * $site_width, $next_free)}]
        $inst setOrient $pcs_orient
        $inst setLocation $x $pcs_row_y
        $inst setPlacementStatus FIRM
        set next_free [expr {$x + $register_width + int($upsize_room * $units / $site_width) * $site_width}]
    }
}

# The ADC edge registers sit in their zones, one row per bit, just outside
# the tiles' halos. A register that repair sizes up in place grows to the
# east, so the west column keeps that room before the halo.
puts "West ADC registers: [place_bus_column [bus adc_in 128] [expr {$margin_x + $west - $macro_halo - $column - $upsize_room}]]"
puts "East ADC registers: [place_bus_column [bus adc_out 128] [expr {$width - $margin_x - $east + $macro_halo}]]"

save_stage tcd_top floorplan
