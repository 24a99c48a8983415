# tcd_tile filler cells in every gap of the rows
source flow/lib/views.tcl
source flow/tcd_tile/setup.tcl

load_stage tcd_tile route

# Plain fill only. The kit's decap cells break M1.b beside routed Metal1.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS
save_stage tcd_tile fill
