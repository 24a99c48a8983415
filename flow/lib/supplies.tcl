# A written timing model lists the supplies as plain inputs, which the level
# above would then see as open signal pins. They become supply pins at the
# corner's voltage.
proc liberty_supply_pins {file corner} {
    set voltage [dict get {slow 1.08 typical 1.20 fast 1.32} $corner]
    set handle [open $file]
    set model [read $handle]
    close $handle
    set supplies 0
    foreach {name type level} [list VDD primary_power $voltage VSS primary_ground 0.0] {
        set pattern "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
        incr supplies [regsub $pattern $model "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }" model]
        regsub {(\n\s*time_unit\s*:)} $model "\n  voltage_map($name, $level);\\1" model
    }
    if {$supplies != 2} {
        error "$file: found $supplies of the two supply pins"
    }
    set handle [open $file w]
    puts -nonewline $handle $model
    close $handle
}
