# tcd_tile floorplan: outline, tracks, pins and the ADC stage column
source flow/lib/views.tcl
source flow/lib/pins.tcl
source flow/tcd_tile/setup.tcl

read_physical tcd_tile
read_libraries tcd_tile
read_verilog build/tcd_tile/synth/tcd_tile.v
link_design tcd_tile
read_constraints tcd_tile

# Scan flops go in first, since they set the area. On this kit scan_replace
# fails once the power grid exists.
scan_replace

# Outline at the planned utilization, on the site and row grid
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set core_area [expr {$cell_area / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / 0.48) * 0.48}]
set core_height [expr {ceil($core_area / $core_width / 3.78) * 3.78}]
set width [expr {$core_width + 2 * $margin_x}]
set height [expr {$core_height + 2 * $margin_y}]
puts [format "Outline: %.0f um2 of cells, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_width $core_height $width $height]
initialize_floorplan -site CoreSite -die_area [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]

# The kit's own track offsets miss the cell grid, so Metal1 to Metal5 use
# the site width and a ninth of the row height.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# West and east: the ADC bus and the scan chains at identical offsets, so
# that neighbouring tiles connect straight across the channel. Each chain
# sits at the middle of its band of rows.
set slots [spread 136 [expr {$margin_y + 10}] [expr {$height - $margin_y - 10}] 0.42]
set scan_slots {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set middle [expr {$margin_y + ($chain + 0.5) * $core_height / $scan_chains}]
    set nearest [lindex [lsort -real -index 1 [lmap slot $slots { list $slot [expr {abs($slot - $middle)}] }]] 0 0]
    lappend scan_slots $nearest
}
set bus_slots {}
foreach slot $slots {
    if {$slot ni $scan_slots} {
        lappend bus_slots $slot
    }
}
place_edge_pins [bus adc_in 128] $bus_slots west $bus_layer
place_edge_pins [bus adc_out 128] $bus_slots east $bus_layer
place_edge_pins [bus scan_in 8] $scan_slots west $bus_layer
place_edge_pins [bus scan_out 8] $scan_slots east $bus_layer

# North: the clock and the controls at the middle, where the top's clock
# enters, and each pair's samples and taps over its own quarter, in the
# order in which the look-ahead uses them
set middle [expr {round($width / 2 / 0.48) * 0.48}]
place_edge_pins {sym_rst_n sym_clk in_valid enable} \
    [list [expr {$middle - 4.8}] $middle [expr {$middle + 4.8}] [expr {$middle + 9.6}]] north $edge_layer
place_edge_pins {scan_en scan_mode} [list [expr {$margin_x + 4.8}] [expr {$margin_x + 9.6}]] north $edge_layer
set halves [list [expr {$margin_x + 15}] [expr {$middle - 12}] [expr {$middle + 15}] [expr {$width - $margin_x - 10}]]
for {set pair 0} {$pair < 4} {incr pair} {
    set pins [concat [lrange [bus in_data 32] [expr {8 * $pair}] [expr {8 * $pair + 7}]] \
        [lrange [bus taps 128] [expr {32 * $pair}] [expr {32 * $pair + 31}]]]
    lassign [lrange $halves [expr {$pair / 2 * 2}] [expr {$pair / 2 * 2 + 1}]] first last
    set half [expr {($last - $first) / 2}]
    set first [expr {$first + ($pair % 2) * $half}]
    place_edge_pins $pins [spread 40 $first [expr {$first + $half}] 0.48] north $edge_layer
}

# South: echoed samples and decisions, over the middle of the edge where the
# top's capture logic sits
set pins [concat [bus echo_data 32] echo_valid out_valid [bus out_data 12]]
place_edge_pins $pins [spread 46 [expr {0.2 * $width}] [expr {0.8 * $width}] 0.48] south $edge_layer

# The ADC stage is the tile's one register on the bus: each bit sits at
# mid-width in the row of its pins.
puts "ADC stage registers fixed at mid-width: [place_bus_column [bus adc_in 128] [expr {$width / 2}]]"

save_stage tcd_tile floorplan
