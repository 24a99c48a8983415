# tcd_top settings by stage

# Floorplan. Tiles sit in one row at R0 with narrow channels between them.
# The core has rows only where the top's cells go: the zones, one row of PCS
# registers below the tiles and the north band, which holds every other unit
# and the SRAMs, and whose height sets the starting utilization.
set utilization 0.52
# Each port's echo and decision wires cross the tile row in their own
# corridor, the channel west of the tile (the west zone for tile 0). A 25 um
# channel has about 80 usable vertical tracks on Metal2 and Metal4.
set channel 24.96
set margin_x 9.60
set margin_y 7.56
set macro_halo 10.0
# A row whose rail lies this close to a tile's halo gets no strap and is cut
set rail_clearance 3.0
# Rows below the tiles, under the tiles only
set south_rows 1
# Beside each ADC edge register, in its row, room for its port buffer
set column_room 7.68
# Beside each fixed register, room for its larger variant
set upsize_room 2.4
set bus_layer Metal3
set edge_layer Metal4
set west_units {tcd_apb_regs tcd_reset_sync}
set west_instances {u_adc_west}
set east_instances {u_adc_east}
# The north band also holds the APB slave's shadow configuration and the
# MSE copies of each port, above the port that they serve.
set north_registers {shadow_ mse_copy port_data_q}

# Power grid
set rail_width 0.44
set metal5_width 2.0
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set pair_spacing 2.0

# Placement and repair
set signal_layers Metal2-Metal5
set density 0.60
set hold_margin 0.02
# The tiles' pins carry about 2 ns of clock insertion that ideal clocks at
# placement leave out, so hold is repaired only once the tree is built.
set place_hold_repair 0
set slew_margin 60
set cap_margin 20
set repair_tns 100
set setup_iterations 1000

# Scan: eight symbol-clock chains through the same chain of each tile and
# then the top's own registers, and one chain of the APB registers. The tiles
# come first so that every tile scan input is driven as the RTL drives it,
# from the scan_in port or the tile to its west. Tile 3's lock-up latch
# covers the hop into the top's first register.
set scan_chains 9
set scan_plan {
    {-clock sym_clk -chains 8 -enable scan_en -blocks_first 1 -block_master tcd_tile}
    {-clock apb_clk -chains 1 -first 8 -enable scan_en}
}

# The chains avoid the tile row (flow/tcd_top/scan_order.tcl). With the
# library's order alone, 101 chain links crossed it.
if {[info procs stitch_scan_chains] ne ""} {
    source flow/tcd_top/scan_order.tcl
}
