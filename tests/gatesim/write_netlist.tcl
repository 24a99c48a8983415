# Netlist of a stage database for gate-level simulation, read only
read_db $::env(ODB)
set block [ord::get_db_block]

# Fillers and decaps have no signal pins and no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap mterm [$master getMTerms] {
            expr {[$mterm getSigType] in {SIGNAL CLOCK} ? 1 : [continue]}
        }]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}

# Verilog keeps instances and nets in one name space, the database doesn't.
# The scan enable buffers and lock-up ties share their net's name, so they
# are renamed in this session only.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        $inst rename ${name}_cell
        incr renamed
    }
}
puts "Renamed $renamed instances"

write_verilog -remove_cells $physical $::env(NETLIST)
