# One session of the flat timing: the top with its tiles flat or as their timing views, one mode and corner
set result [open $::env(RESULT) w]

source [file join [file dirname [info script]] flat_design.tcl]
puts $result "tiles\t[join $tiles ,]"

# The reference pin that the port budgets of each clock count from, as the
# constraints chose it (at_mean_arrival)
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        set comma [string first , $key]
        puts $result "reference\t[string range $key 0 [expr {$comma - 1}]]\t[string range $key [expr {$comma + 1}] end]"
    }
}

# Nets without parasitics
report_parasitic_annotation > $::env(RESULT).annotation
set report [open $::env(RESULT).annotation]
set annotation [read $report]
close $report
foreach kind {unannotated partially} {
    regexp "Found (\\d+) $kind" $annotation -> count($kind)
}
puts $result "annotation\t$count(unannotated)\t$count(partially)"

# Worst and total slack
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    puts $result "summary\t$check\t$worst\t$total"
}

# Tile pins by bus, without the clock and the supplies, which the timing view
# lists as plain inputs. A flat path has only leaf pins, so it crosses a tile
# pin where a leaf pin sits on the tile's port net, which has the pin's name.
set buses {}
set boundary {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
        set name [get_full_name $pin]
        regsub {\[\d+\]$} [string range $name [string length $tile/] end] "" bus
        if {$bus in {sym_clk VDD VSS}} continue
        dict lappend buses $bus $pin
        dict set boundary $name 1
        if {$tile eq [lindex $tiles 0]} {
            dict set directions $bus [get_property $pin direction]
        }
    }
}
dict for {bus pins} $buses {
    puts $result "bus\t$bus\t[dict get $directions $bus]\t[expr {[llength $pins] / [llength $tiles]}]"
}

proc crossings {path_end} {
    set found {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {$pin eq "NULL"} continue
        set name [get_full_name $pin]
        if {![dict exists $::boundary $name]} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net in {"" NULL}} continue
            set name [get_full_name $net]
            if {![dict exists $::boundary $name]} continue
        }
        if {[lindex $found end] ne $name} {
            lappend found $name
        }
    }
    return [join $found ,]
}

# Every path through the tile pins, one bus at a time, so that each pin keeps
# its own worst path to an endpoint that several tile pins reach
dict for {bus pins} $buses {
    set paths [find_timing_paths -through $pins -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1]
    foreach path_end $paths {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        puts $result "path\t[$path_end min_max]\t$slack\t$start\t$end\t[crossings $path_end]"
    }
}

puts $result "end"
close $result
