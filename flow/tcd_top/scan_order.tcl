# Scan order of the top. Only Metal5 crosses a tile, and it runs east-west,
# so a chain link between registers north and south of the tile row has to
# find a channel. Each chain therefore walks its registers south of the row,
# then those beside it in the zones, then those north of it, each group in
# columns as the library does. This replaces the library's serpentine for
# the top alone.
rename serpentine serpentine_columns

proc serpentine {segments column reverse} {
    set edges {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "tcd_tile"} {
            set box [$inst getBBox]
            lappend edges [$box yMin] [$box yMax]
        }
    }
    set bottom [tcl::mathfunc::min {*}$edges]
    set top [tcl::mathfunc::max {*}$edges]
    set south {}
    set beside {}
    set north {}
    foreach segment $segments {
        set y [lindex [segment_point $segment] 1]
        if {$y < $bottom} {
            lappend south $segment
        } elseif {$y > $top} {
            lappend north $segment
        } else {
            lappend beside $segment
        }
    }

    # Alternate directions, so that each group starts where the last ended
    set order {}
    foreach group [list $south $beside $north] turn {0 1 0} {
        lappend order {*}[serpentine_columns $group $column [expr {$reverse ^ $turn}]]
    }
    return $order
}
