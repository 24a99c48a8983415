# Pin rows and bus register columns

# Offsets of count pins spread evenly between first and last, on a track grid
proc spread {count first last grid} {
    set pitch [expr {double($last - $first) / $count}]
    set offsets {}
    for {set index 0} {$index < $count} {incr index} {
        lappend offsets [expr {round(($first + ($index + 0.5) * $pitch) / $grid) * $grid}]
    }
    return $offsets
}

proc die_size {} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    return [list [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
}

proc place_edge_pins {pins offsets edge layer} {
    lassign [die_size] width height
    foreach pin $pins offset $offsets {
        switch $edge {
            west { set location [list 0 $offset] }
            east { set location [list $width $offset] }
            south { set location [list $offset 0] }
            north { set location [list $offset $height] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size {0.4 1.0} -force_to_die_boundary
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Each register on the given ports (its D pin on an input, its Q pin on an
# output) is fixed at column x, in the row of its port, so that the bus runs
# straight through it.
proc place_bus_column {ports x} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set some_row [lindex [$block getRows] 0]
    set site_width [[$some_row getSite] getWidth]
    set column [expr {int(round($x * $units / $site_width)) * $site_width}]

    # Rows are cut around macros, so the row of a pin is the piece that holds
    # both the column and the pin's height.
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $column && $column < [$box xMax]} {
            lappend rows $row
        }
    }

    set next_free [dict create]
    set count 0
    foreach port $ports {
        set bterm [$block findBTerm $port]
        set pin_y [lindex [$bterm getFirstPinLocation] 2]
        set register_pin [expr {[$bterm getIoType] eq "INPUT" ? "D" : "Q"}]
        set row ""
        foreach candidate $rows {
            set box [$candidate getBBox]
            if {[$box yMin] <= $pin_y && $pin_y < [$box yMax]} {
                set row $candidate
            }
        }
        if {$row eq ""} {
            error "no row at the column holds the height of $port"
        }
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[$iterm getMTerm] getName] ne $register_pin} continue
            set inst [$iterm getInst]
            set name [$row getName]
            set x [expr {[dict exists $next_free $name] ? [dict get $next_free $name] : $column}]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            dict set next_free $name [expr {$x + [[$inst getMaster] getWidth]}]
            incr count
        }
    }
    return $count
}
