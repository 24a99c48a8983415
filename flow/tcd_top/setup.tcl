# tcd_top settings by stage

# Floorplan. Tiles sit in one row at R0 with narrow channels between them,
# the zones hold the west and east logic, and the bands above and below the
# tiles follow the area of the units that they hold.
set utilization 0.52
# Channels between the tiles carry every wire between the north and south
# bands, since only Metal5 crosses a tile and it runs east-west. About 215
# such nets (capture read data and control to the registers) overflowed
# 20 um channels at global route.
set channel 24.96
set margin_x 9.60
set margin_y 7.56
set macro_halo 10.0
# Rows between each SRAM's pin edge and its tile for the read register and
# the capture inputs from the tile's south pins. With 30 um the placer packed
# five rows between the two halos and global routing overflowed there, when
# all of the capture logic had to sit there. The rest of it now sits beside
# the SRAM.
set capture_strip 40.0
# The zones hold the ADC edge registers, one row per bit, and the west zone
# also the APB slave and the reset synchronisers. Neither is narrower than
# the tiles' halo and a register column with room for its repair buffers.
set zone_floor 40.0
set bus_layer Metal3
set edge_layer Metal4
set west_units {tcd_apb_regs tcd_reset_sync}
set west_instances {u_adc_west}
set east_instances {u_adc_east}
set north_units {tcd_deskew tcd_mse tcd_config_cdc}
# The north band also holds the APB slave's shadow configuration and the
# MSE copies of each port, above the port that they serve, as the plan has it.
set north_registers {shadow_ mse_copy port_data_q}
# The bands are sized on the cells at the floorplan, scan flops included.
# Ties, the tree and repair add about a fifth at placement, so the north band
# then fills about 0.62 of its rows. Sized on the synthesized area without
# scan flops (189 um), it filled 0.66 and about 80,000 um2 of MSE logic
# spilled into the zones, the channels and the south band (run of
# 2026-12-21).

# Power grid
set rail_width 0.44
set metal5_width 2.0
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6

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
