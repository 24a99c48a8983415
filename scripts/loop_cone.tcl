# The add-compare-select loop's cone on the tile's global placement: every
# register of u_acs and every cell in the fan-in of their D pins back to the
# first register, with its cell area and the spread of its cells' places.
# It sizes a region that would hold the loop's cells together, against the
# tile's placed cells. Prints lines that start with 'loop_cone'.
source flow/lib/views.tcl
source flow/tcd_tile/setup.tcl
load_stage tcd_tile global {slow}
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

set pins [get_pins {u_acs.*/D}]
if {![llength $pins]} {
    error "no register of u_acs found"
}
set members [dict create]
foreach pin $pins {
    dict set members [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
}
foreach cell [get_fanin -to $pins -flat -only_cells] {
    dict set members [sta::sta_to_db_inst $cell] 1
}

proc area_of {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::units / $::units}
}
set area 0.0
set xs {}
set ys {}
dict for {inst unused} $members {
    set area [expr {$area + [area_of $inst]}]
    lassign [$inst getLocation] x y
    lappend xs [expr {double($x) / $units}]
    lappend ys [expr {double($y) / $units}]
}
set total 0.0
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set total [expr {$total + [area_of $inst]}]
    incr count
}
proc quantile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}
set core [$block getCoreArea]
puts [format "loop_cone registers %d cells %d area_um2 %.0f of_cells %d area_um2 %.0f" \
    [llength $pins] [dict size $members] $area $count $total]
puts [format "loop_cone square_side_um %.1f at_density %.2f core_um %.1f x %.1f" \
    [expr {sqrt($area / $density)}] $density [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}]]
foreach fraction {0.05 0.25 0.5 0.75 0.95} {
    puts [format "loop_cone quantile %.2f x_um %.1f y_um %.1f" $fraction [quantile $xs $fraction] [quantile $ys $fraction]]
}
