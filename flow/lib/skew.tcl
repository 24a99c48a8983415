# Useful skew on a routed database: registers whose worst input path is
# tighter than their worst output path get a delay cell ahead of their clock
# pin, one step a round while the imbalance is larger than the step.

# Steps and their added delay at the slow corner, into one register's clock
# pin
set skew_steps {none sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set skew_delays {0.0 0.11 0.22 0.30}

proc skew_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc skew_candidates {patterns window} {
    set found {}
    foreach pattern $patterns {
        foreach inst [get_cells -hierarchical $pattern] {
            set name [get_full_name $inst]
            set data [get_pins -quiet [skew_name $name]/D]
            set output [get_pins -quiet [skew_name $name]/Q]
            if {$data eq "" || $output eq ""} continue
            if {[get_property $data slack_max] < $window || [get_property $output slack_max] < $window} {
                lappend found $name
            }
        }
    }
    return $found
}

# Each round looks only at registers within reach of the worst slack. A step
# is taken only where the imbalance exceeds it, since a register and its
# neighbours move in the same round and larger moves swing. A step down stops
# at the smallest cell, since a cell once placed stays. No register's late
# clock arrival may pass the cap, which keeps the flat skew of both levels.
proc skew_rounds {candidates rounds window cap report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach name $candidates {
        set step($name) 0
    }
    set inserted 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set worst [sta::worst_slack -corner slow -max]
        set changes {}
        foreach name $candidates {
            set data [get_pins [skew_name $name]/D]
            set input_slack [get_property $data slack_max]
            set output_slack [get_property [get_pins [skew_name $name]/Q] slack_max]
            if {min($input_slack, $output_slack) > $worst + $window} continue
            set now [lindex $::skew_delays $step($name)]
            set up 1.0
            if {$step($name) < 3} {
                set up [expr {[lindex $::skew_delays [expr {$step($name) + 1}]] - $now}]
            }
            if {[get_property [get_pins [skew_name $name]/CLK] arrival_max_rise] + $up > $cap} {
                set up 1.0
            }
            # The fast corner sees about 60% of the added delay as lost hold
            if {$output_slack - $input_slack > $up + 0.02
                && [get_property $data slack_min] > 0.6 * $up + 0.04} {
                lappend changes $name [expr {$step($name) + 1}]
            } elseif {$step($name) > 1} {
                set down [expr {$now - [lindex $::skew_delays [expr {$step($name) - 1}]]}]
                if {$input_slack - $output_slack > $down + 0.02} {
                    lappend changes $name [expr {$step($name) - 1}]
                }
            }
        }

        foreach {name new_step} $changes {
            set master [lindex $::skew_steps $new_step]
            set inst [$block findInst [skew_name $name]]
            if {$step($name) == 0} {
                lassign [$inst getLocation] x y
                insert_buffer -buffer_cell $master -load_pins [get_pins [skew_name $name]/CLK] \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name skew_$inserted -net_name skew_net_$inserted
                incr inserted
                set cell($name) [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
                # The new net has no extracted wire yet, so it gets the
                # load of a few microns
                set_load 0.004 [get_nets -of_objects [get_pins [skew_name $name]/CLK]]
            } else {
                replace_cell [get_cells [skew_name [$cell($name) getName]]] [lindex [get_lib_cells $master] 0]
            }
            set step($name) $new_step
        }
        puts [format "Skew round %d: %d changes, setup %.3f to %.3f ns, hold %.3f ns, TNS %.1f ns" $round \
            [expr {[llength $changes] / 2}] $worst [sta::worst_slack -corner slow -max] \
            [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner slow -max]]
        if {![llength $changes]} {
            break
        }
    }

    set handle [open $report w]
    foreach name $candidates {
        if {$step($name)} {
            puts $handle "$name [$cell($name) getName] [lindex $::skew_steps $step($name)]"
        }
    }
    close $handle
    puts "Skew: $inserted delay cells"
}
