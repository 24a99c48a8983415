# Check values of a level's final timing model at one corner
source flow/lib/views.tcl
source flow/lib/parasitics.tcl
source flow/lib/model_checks.tcl
set level $::env(LEVEL)
set corner $::env(CORNER)
set folder build/$level/final
set ::tile_views build/tcd_tile/final

read_db $folder/$level.odb
read_libraries $level $corner
read_parasitics $folder/$level $corner
read_model_constraints $level $folder $corner

# Both levels bound their resets by set_max_delay 8.0 -ignore_clock_latency
set resets [dict get {tcd_tile {sym_rst_n 8.0} tcd_top {sym_rst_n 8.0 apb_rst_n 8.0}} $level]
adjust_model_checks $folder/${level}_$corner.lib $folder $corner $resets
