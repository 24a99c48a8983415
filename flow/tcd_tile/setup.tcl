# tcd_tile settings by stage

# Floorplan. The outline follows the cell area after scan replacement. Its
# height over width is that of the first estimate, 1,110 by 1,040 um.
set utilization 0.54
set aspect 1.067
set margin_x 4.80
set margin_y 3.78
set bus_layer Metal3
set edge_layer Metal4

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6

# Placement and repair
set signal_layers Metal2-Metal4
set density 0.66
set scan_chains 8
set hold_margin 0.02
set place_hold_repair 1

# The kit allows 2.5 ns transitions, so repair aims at 40% of that.
set slew_margin 60
set cap_margin 20

# The loop misses by far more than sizing can recover, so setup repair is
# bounded to the worst fifth of the failing endpoints and a few hundred moves.
set repair_tns 20
set setup_iterations 300

# ECO on the routed tile: a bounded setup repair on the extracted wires
set eco_setup_moves 1000

# Scan: eight chains from west to east, each in its own band of rows
set scan_plan {
    {-clock sym_clk -chains 8 -enable scan_en}
}
