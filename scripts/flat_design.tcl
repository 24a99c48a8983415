# tcd_top with its tiles flat or as their timing views, constrained for one mode and corner
set view $::env(VIEW)

# Libraries and netlists
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
if {$view eq "model"} {
    read_liberty $::env(TILE_LIB)
}
read_verilog $::env(TOP_NETLIST)
if {$view eq "flat"} {
    read_verilog $::env(TILE_NETLIST)
}
link_design tcd_top

set tiles {}
foreach cell [get_cells -filter "ref_name == tcd_tile" *] {
    lappend tiles [get_full_name $cell]
}
set tiles [lsort $tiles]
if {![llength $tiles]} {
    error "tcd_top holds no instance of tcd_tile"
}

# Each tile's parasitics go under its own instance path
read_spef $::env(TOP_SPEF)
if {$view eq "flat"} {
    foreach tile $tiles {
        read_spef -path $tile $::env(TILE_SPEF)
    }
}

# The mean arrival of the port budgets is taken from the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
