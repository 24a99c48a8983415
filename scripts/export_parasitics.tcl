# Netlist, parasitics and abstract of one stage database, for the flat timing and the pin order
source flow/lib/views.tcl
source flow/lib/parasitics.tcl
set level $::env(LEVEL)
set out $::env(OUT)
file mkdir $out

read_db $::env(DATABASE)
read_libraries $level {slow fast}
source $::platform/setRC.tcl

# Filler, decap, tap and antenna cells carry no timing and stay out of the netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$level.v
write_abstract_lef -bloat_occupied_layers $out/$level.lef

# A routed database is extracted as the flow extracts its hand-off, and an
# earlier stage is estimated from placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    write_parasitics $out/$level
} else {
    estimate_parasitics -placement -spef_file $out/$level.spef
}
puts "Wrote $out/$level.v, the abstract and [expr {$routed ? "extracted" : "estimated"}] parasitics"
