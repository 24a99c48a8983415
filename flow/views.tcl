# Tile abstract and timing model of one stage, one corner per session: with
# several corners loaded, every view gets the slow clock-to-output.
source flow/lib/views.tcl
source flow/lib/supplies.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)
set folder $::env(OUT)
file mkdir $folder

# The functional constraints without their driving cells, which the model
# would otherwise count into every arc from the clock port
read_db build/tcd_tile/$stage/tcd_tile.odb
read_libraries tcd_tile $corner
set constraints [open flow/sdc/tcd_tile.func.sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $constraints] ""]
close $constraints
set undriven [open $folder/undriven_$corner.sdc w]
puts $undriven $text
close $undriven
set ::clock_tree_built 1
read_sdc $folder/undriven_$corner.sdc
set_propagated_clock [all_clocks]

# scan_en stays free and scan_out stays timed, so that the model carries the
# shift arcs as well. The reset gets an arrival at the clock edge, so that the
# model carries its recovery check and the top can bound the path to it.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -to [get_ports {scan_out[*]}]
set_input_delay 0.0 -clock sym_clk [get_ports sym_rst_n]

# The routed tile has its extracted wires, an earlier stage estimates them
# from the placement.
if {[file exists build/tcd_tile/$stage/tcd_tile_$corner.spef]} {
    read_spef build/tcd_tile/$stage/tcd_tile_$corner.spef
} else {
    source $::platform/setRC.tcl
    estimate_parasitics -placement
}

# The model carries the tree's insertion from the clock pin; the top adds its
# own latency up to that pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tcd_tile_$corner -cell_name tcd_tile $folder/tcd_tile_$corner.lib

liberty_supply_pins $folder/tcd_tile_$corner.lib $corner

# Every layer that the tile routes on is blocked whole. Metal5 carries only the
# grid's via pads from Metal1 to TopMetal1, which would block it whole too, so
# its obstructions are the pads themselves and the top routes over the tile
# between them.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/tcd_tile.bloated.lef
    write_abstract_lef -bloat_factor 0 $folder/tcd_tile.exact.lef
    set block_pattern {\n    LAYER Metal5 ;\n.*?(?=\n    LAYER |\n  END\n)}
    foreach name {bloated exact} {
        set handle [open $folder/tcd_tile.$name.lef]
        set lef_text($name) [read $handle]
        close $handle
        set start [string first "\n  OBS\n" $lef_text($name)]
        if {$start < 0 || ![regexp -indices -start $start $block_pattern $lef_text($name) range]} {
            error "$folder/tcd_tile.$name.lef has no Metal5 obstruction"
        }
        set lef_range($name) $range
    }
    set pads [string range $lef_text(exact) {*}$lef_range(exact)]
    set handle [open $folder/tcd_tile.lef w]
    puts -nonewline $handle [string replace $lef_text(bloated) {*}$lef_range(bloated) $pads]
    close $handle
    file delete $folder/tcd_tile.bloated.lef $folder/tcd_tile.exact.lef
}
