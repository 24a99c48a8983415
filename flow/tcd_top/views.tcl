# tcd_top timing model and abstract, one corner per session: with several
# corners loaded, every model gets the slow clock-to-output.
source flow/lib/views.tcl
source flow/lib/parasitics.tcl
source flow/lib/supplies.tcl
set corner $::env(CORNER)
set tile_views build/tcd_tile/final
set folder build/tcd_top/final

read_db $folder/tcd_top.odb
read_libraries tcd_top $corner
read_parasitics $folder/tcd_top $corner

# The functional constraints without their driving cells, which the model
# would otherwise count into every arc from a clock port
set constraints [open flow/sdc/tcd_top.func.sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $constraints] ""]
close $constraints
set undriven [open $folder/undriven_$corner.sdc w]
puts $undriven $text
close $undriven
set ::clock_tree_built 1
read_sdc $folder/undriven_$corner.sdc
set_propagated_clock [all_clocks]

# scan_en stays free and scan_out stays timed, so that the model carries the
# shift arcs as well
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -to [get_ports {scan_out[*]}]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tcd_top_$corner -cell_name tcd_top $folder/tcd_top_$corner.lib
liberty_supply_pins $folder/tcd_top_$corner.lib $corner

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $folder/tcd_top.lef
}
