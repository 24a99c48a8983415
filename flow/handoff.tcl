# Netlist with supply connections of a level's final database, read only
read_db $::env(DATABASE)

# The cells that the final stage leaves out of its netlist without supplies
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match sg13g2_fill_* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -include_pwr_gnd -remove_cells $fillers $::env(NETLIST)
puts "Wrote $::env(NETLIST) with supplies, without [llength $fillers] filler masters"
