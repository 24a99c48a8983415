# Clock arrivals at every register of tcd_top and its tiles, flat, at one corner
set result [open $::env(RESULT) w]
source [file join [file dirname [info script]] flat_design.tcl]
puts $result "tiles\t[join $tiles ,]"

# Early and late arrivals everywhere
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# The arrival of a clock's rising edge at a pin, early and late. The pin sees
# it as a rise, or as a fall behind an inversion.
proc rising_edge {pin side} {
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
        if {$path eq "NULL"} continue
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> clock]} {
            return [list $clock [sta::time_sta_ui [$path arrival]]]
        }
    }
    return {}
}

# Register clock pins. Clock gates are not among them.
foreach pin [all_registers -clock_pins] {
    set early [rising_edge $pin min]
    set late [rising_edge $pin max]
    if {![llength $early] || ![llength $late]} {
        puts $result "unclocked\t[get_full_name $pin]"
        continue
    }
    set cell [get_cells -of_objects $pin]
    puts $result "register\t[get_full_name $cell]\t[get_property $cell ref_name]\t[lindex $late 0]\t[lindex $early 1]\t[lindex $late 1]"
}

# Launch and capture registers of each ADC hop between neighbouring tiles
set hops {}
foreach tile [lrange $tiles 1 end] {
    lappend hops {*}[get_pins $tile/adc_in*]
}
foreach path_end [find_timing_paths -through $hops -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    set launch [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
    set capture [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]
    puts $result "hop\t$launch\t$capture"
}

puts $result "end"
close $result
