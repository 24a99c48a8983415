# tcd_top final database, DEF, netlist and parasitics
source flow/lib/views.tcl
source flow/lib/parasitics.tcl

read_db build/tcd_top/route/tcd_top.odb

file mkdir build/tcd_top/final
write_db build/tcd_top/final/tcd_top.odb
write_def build/tcd_top/final/tcd_top.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} build/tcd_top/final/tcd_top.v
write_parasitics build/tcd_top/final/tcd_top
