# tcd_tile last repairs on the routed tile
source flow/lib/views.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco.tcl
source flow/tcd_tile/setup.tcl

set ::clock_tree_built 1
load_stage tcd_tile fill
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
file mkdir build/tcd_tile/eco

# Fill leaves every wire as it was, so the route stage's extraction holds
read_parasitics build/tcd_tile/route/tcd_tile {slow fast}
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Setup is repaired here too, on the extracted wires, since the loop's
# misses after routing are larger than any estimate before it showed.
repair_routed build/tcd_tile/eco $fillers $slew_margin $cap_margin 0.02 1 $eco_setup_moves
if {![design_is_routed]} {
    error "nets are left unrouted"
}

save_stage tcd_tile eco
