# Check values of a written timing model, timed again on the layout
#
# write_timing_model writes each setup and hold value as a scalar, from
# nominal delays at an ideal input slew, though the session carries the 5%
# derates. It writes a reset input's value less the clock latency to its
# synchroniser. The level above derates the model's delay arcs but not its
# check values, and bounds the reset by set_max_delay -ignore_clock_latency,
# which never adds that latency back. So the tile's model read a hop between
# neighbours about 0.2 ns and the reset about 2 ns better than flat timing.
#
# We time every check arc again with inputs that arrive at 0 ns from the arc's
# clock: derated at each slew of the index below, and nominal at an ideal
# slew, as the writer timed it. Each value becomes a table over the input's
# slew, the written value moved by the difference in slack. A reset input's
# value becomes its path delay and recovery time, the bound less its slack.

set model_check_slews {0.01 0.1 0.25 0.5 1.0 1.8 2.6}

# Functional constraints without the ports' budgets and driving cells. A
# budget counts from a register's clock pin, whose derated latency would move
# the slack as well, and an output's budget would time the level's paths from
# input to output too.
proc read_model_constraints {level folder corner} {
    set handle [open flow/sdc/$level.func.sdc]
    set text [regsub -all -line {^(set_driving_cell|set_input_delay|set_output_delay) .*$} [read $handle] ""]
    close $handle
    set path $folder/model_checks_$corner.sdc
    set handle [open $path w]
    puts $handle $text
    close $handle
    set ::clock_tree_built 1
    read_sdc $path
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -to [get_ports {scan_out[*]}]
    set_clock_latency -source 0 [all_clocks]

    # A check arc relates an input to one clock. Paths between clocks are
    # bounded by the synchronisers' maximum delays and stay out of it.
    set groups {}
    foreach clock [all_clocks] {
        lappend groups -group $clock
    }
    if {[llength $groups] > 2} {
        set_clock_groups -asynchronous -name model_checks {*}$groups
    }
}

proc worst_slack {args} {
    set worst none
    foreach end [find_timing_paths {*}$args -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# resets: {port bound} for each input that the constraints bound by
# set_max_delay -ignore_clock_latency, in ns
proc adjust_model_checks {lib folder corner resets} {
    set arcs {}
    foreach line [split [exec python3 flow/lib/model_checks.py arcs $lib] "\n"] {
        lassign $line pin related type edge
        dict set arcs [list $pin $related $type] $edge 1
    }
    if {![dict size $arcs]} {
        error "$lib has no check arc"
    }

    # Each input arrives at 0 ns from the clock of its arcs
    set clock_of {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_of [get_full_name $source] [get_property $clock name]
        }
    }
    set clocks {}
    dict for {key edges} $arcs {
        lassign $key pin related
        if {![dict exists $clock_of $related]} {
            error "$lib: $pin is checked against $related, which is no clock's source"
        }
        dict set clocks $pin [dict get $clock_of $related] 1
    }
    dict for {pin names} $clocks {
        set add {}
        foreach name [dict keys $names] {
            set_input_delay 0.0 -clock $name {*}$add [get_ports $pin]
            set add -add
        }
    }

    # The derated slews first, then the nominal timing without the derates
    set rows {}
    foreach scenario [concat $::model_check_slews nominal] {
        if {$scenario eq "nominal"} {
            unset_timing_derate
            set slew 0.0
        } else {
            set slew $scenario
        }
        set_input_transition $slew [all_inputs -no_clocks]
        puts "[clock format [clock seconds] -format %T] $scenario"
        dict for {key edges} $arcs {
            lassign $key pin related type
            set check [lindex [split $type _] 0]
            set delay [expr {$check eq "setup" ? "max" : "min"}]
            set clock_edge [expr {[string match *_rising $type] ? "rise" : "fall"}]
            set clock [get_clocks [dict get $clock_of $related]]
            foreach edge [dict keys $edges] {
                if {[dict exists $resets $pin]} {
                    if {$scenario eq "nominal"} continue
                    set slack [worst_slack -${edge}_from [get_ports $pin] -${clock_edge}_to $clock -path_delay max]
                    set check reset
                } else {
                    set slack [worst_slack -${edge}_from [get_ports $pin] -${clock_edge}_to $clock -path_delay $delay]
                }
                lappend rows [list $check $scenario $pin $related $edge $slack]
            }
        }
    }

    set slacks $folder/model_checks_$corner.csv
    set handle [open $slacks w]
    puts $handle "check,scenario,pin,related_pin,edge,slack"
    foreach row $rows {
        puts $handle [join $row ,]
    }
    close $handle
    set bounds {}
    dict for {reset bound} $resets {
        lappend bounds $reset=$bound
    }
    puts [exec python3 flow/lib/model_checks.py adjust $lib --slacks $slacks --reset {*}$bounds \
        --slews {*}$::model_check_slews --written [file rootname $lib].written.lib \
        --report $folder/model_checks_$corner.report.csv]
}
