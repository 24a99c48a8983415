# Zero-wire timing of a synthesized tile: the loop and the look-ahead at the slow corner
#
# Run as: NETLIST=... sta -no_init -exit scripts/zero_wire.tcl
# No parasitics are read, so every net carries only its pins' load. The
# functional constraints bring the 5% derates and the 0.24 ns uncertainty,
# and the clock stays ideal.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design tcd_tile
read_sdc flow/sdc/tcd_tile.func.sdc

# Register groups by unit
proc registers {prefix} {
    set cells {}
    foreach cell [all_registers -cells] {
        if {[string match $prefix* [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    if {![llength $cells]} {
        error "no registers under $prefix"
    }
    return $cells
}

set loop [registers u_acs.]
set table [registers u_lookahead.]

# One line per path: its name, worst slack, arrival and endpoint
proc worst {name from to} {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        error "no timed path for $name"
    }
    set path [lindex $paths 0]
    puts [format "zero_wire %s slack %.3f arrival %.3f to %s" $name \
        [sta::time_sta_ui [$path slack]] [sta::time_sta_ui [$path data_arrival_time]] \
        [get_full_name [$path pin]]]
    report_checks -from $from -to $to -path_delay max -format full -digits 3 -fields {fanout cap}
}

worst loop $loop $loop
worst lookahead $loop $table
