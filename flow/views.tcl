# Tile abstract and timing model, one corner per session: with several
# corners loaded, every view gets the slow clock-to-output.
source flow/lib/views.tcl
set corner $::env(CORNER)
file mkdir build/tcd_tile/views

# The functional constraints without their driving cells, which the model
# would otherwise count into every arc from the clock port
read_db build/tcd_tile/place/tcd_tile.odb
read_libraries tcd_tile $corner
set constraints [open flow/sdc/tcd_tile.func.sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $constraints] ""]
close $constraints
set undriven [open build/tcd_tile/views/undriven_$corner.sdc w]
puts $undriven $text
close $undriven
read_sdc build/tcd_tile/views/undriven_$corner.sdc

# scan_en stays free, so that the model carries the shift arcs as well. The
# reset gets an arrival at the clock edge, so that the model carries its
# recovery check and the top can bound the path to it.
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock sym_clk [get_ports sym_rst_n]
source $::platform/setRC.tcl
estimate_parasitics -placement

# The top adds the tile's clock latency itself, from the tile's pin
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tcd_tile_$corner -cell_name tcd_tile build/tcd_tile/views/tcd_tile_$corner.lib

# Every layer that the tile uses is blocked whole, since before routing the
# database holds only the grid's shapes
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers build/tcd_tile/views/tcd_tile.lef
}
