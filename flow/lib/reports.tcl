# Stage reports: timing by corner, area and checks

proc report_stage {level stage} {
    set folder build/$level/$stage
    file mkdir $folder
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]

    set setup_wns [sta::worst_slack -corner slow -max]
    set setup_tns [sta::total_negative_slack -corner slow -max]
    set hold_wns [sta::worst_slack -corner fast -min]
    set hold_tns [sta::total_negative_slack -corner fast -min]
    set cells 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        incr cells
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
    set summary [open $folder/summary.txt w]
    puts $summary [format "setup_wns_ns %.3f" $setup_wns]
    puts $summary [format "setup_tns_ns %.3f" $setup_tns]
    puts $summary [format "hold_wns_ns %.3f" $hold_wns]
    puts $summary [format "hold_tns_ns %.3f" $hold_tns]
    puts $summary "cells $cells"
    puts $summary [format "cell_area_um2 %.0f" $cell_area]
    close $summary
    puts [exec cat $folder/summary.txt]

    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $folder/setup_slow.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $folder/hold_fast.rpt
    report_checks -path_delay max -scenes slow -group_path_count 200 -format end > $folder/setup_endpoints.rpt
    check_setup -verbose > $folder/check_setup.rpt
    report_checks -unconstrained -path_delay max -group_path_count 20 -format end > $folder/unconstrained.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
}

# Spread of the clock's arrival at one group of registers, slow corner
proc report_register_skew {file label pattern} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        if {[string match $pattern [get_full_name $pin]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    if {![llength $arrivals]} {
        error "no register clock pin matches $pattern"
    }
    set arrivals [lsort -real $arrivals]
    set first [lindex $arrivals 0]
    set last [lindex $arrivals end]
    set handle [open $file w]
    puts $handle [format "%s: %d registers, clock arrival %.3f to %.3f ns, skew %.3f ns" \
        $label [llength $arrivals] $first $last [expr {$last - $first}]]
    close $handle
    puts [exec cat $file]
}
