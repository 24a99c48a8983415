# tcd_top last repairs against the routed tile's views, then the final
# database, DEF, netlist and parasitics
source flow/lib/views.tcl
source flow/lib/reports.tcl
source flow/lib/parasitics.tcl
source flow/lib/eco.tcl
source flow/tcd_top/setup.tcl

# The routed tile's models, which sign-off reads as well
set tile_views build/tcd_tile/final
set ::clock_tree_built 1
load_stage tcd_top eco
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
file mkdir build/tcd_top/final

read_parasitics build/tcd_top/eco/tcd_top {slow fast}
set fillers {sg13g2_fill_2 sg13g2_fill_1}
set final_hold_margin 0.06
set final_setup_moves 200
# The hold repair routes its nets again among the others, which is only
# worth doing on a clean route. A route that still has markers goes to the
# final database as it is, so that sign-off reports on its layout; its opens,
# if any, show there in LVS.
set markers [regexp -all {violation type:} [exec cat build/tcd_top/eco/drc.rpt]]
if {$markers} {
    puts "Detailed route left $markers markers: no ECO"
    if {![design_is_routed]} {
        puts "WARNING: nets are left unrouted"
    }
} else {
    # Design repair on the routed top has only wire-load estimates
    # (EST-0027): it counted 626 slew misses where the extraction has 11,
    # resized 515 cells and put wire buffers into the channels, which hold
    # no rows, and the legalizer moved them up to 400 um away. The sym_clk
    # reset then missed recovery by 1.96 ns. The eco stage mends the slew,
    # fanout and load misses on their own nets, and this last round mends
    # hold only.
    #
    # After the eco stage an input's hold read 0.025 ns worse at sign-off
    # than here (eq2_data[5] into the deskew registers of port 2: -0.003 ns
    # against +0.022 ns at the fast corner). Sign-off's capture clock arrived
    # 0.031 ns later at that register, while the registers that the two took
    # as the inputs' reference arrived at nearly the same time; the cause of
    # the clock's difference is not traced. This last round keeps a wider
    # margin than the earlier stages.
    #
    # Setup is mended by sizing on the extracted routes as well. With the
    # north band sized by its cells, three MSE partial sums of port 2 missed
    # by 0.33 ns after the eco stage.
    #
    # The sizing aims 0.1 ns past the constraints' setup uncertainty, since
    # routing the resized cells' nets again gives some of it back: on the
    # north-band arrangement (commit a5cd22f with the eco stage's balance of
    # both corners) the round ended at +0.009 ns on the old wires and the
    # MSE partial sum of port 0 read -0.031 ns once routed and extracted.
    if {![regexp {set_clock_uncertainty -setup ([0-9.]+)} [exec cat flow/sdc/tcd_top.func.sdc] -> uncertainty]} {
        error "flow/sdc/tcd_top.func.sdc sets no setup uncertainty"
    }
    set final_setup_margin 0.1
    set_clock_uncertainty -setup [expr {$uncertainty + $final_setup_margin}] [get_clocks {sym_clk apb_clk}]
    repair_routed build/tcd_top/final $fillers $slew_margin $cap_margin $final_hold_margin 0 $final_setup_moves
    set_clock_uncertainty -setup $uncertainty [get_clocks {sym_clk apb_clk}]
    if {![design_is_routed]} {
        error "nets are left unrouted"
    }
}

save_stage tcd_top final
write_def build/tcd_top/final/tcd_top.def
write_verilog -remove_cells $fillers build/tcd_top/final/tcd_top.v

write_parasitics build/tcd_top/final/tcd_top
read_parasitics build/tcd_top/final/tcd_top {slow fast}
report_stage tcd_top final
