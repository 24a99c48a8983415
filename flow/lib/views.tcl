# Kit views, corners and stage databases

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist
set tile_views build/tcd_tile/views

# The SRAM has no -40 C view, so its -55 C view stands in at the fast corner.
set cell_libraries [dict create \
    slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    typical $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_libraries [dict create \
    slow $platform/lib/${sram_master}_slow_1p08V_125C.lib \
    typical $platform/lib/${sram_master}_typ_1p20V_25C.lib \
    fast $platform/lib/${sram_master}_fast_1p32V_m55C.lib]

proc read_physical {level} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    if {$level eq "tcd_top"} {
        read_lef $::platform/lef/$::sram_master.lef
        read_lef $::tile_views/tcd_tile.lef
    }
}

# The SRAM's view limits its read data to "6.4e-14" in a library counted in
# pF, and its own tables run to 0.064 pF, so the limit is 64 fF written in
# farads. The flow reads a copy with the limit in pF, since repair stops on
# the original (RSZ-0169).
proc sram_library {corner} {
    set source [open [dict get $::sram_libraries $corner]]
    set text [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : 0.064}} [read $source]]
    close $source
    file mkdir build/views
    set copy build/views/${::sram_master}_$corner.lib
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
    return $copy
}

proc read_libraries {level {corners {slow fast}}} {
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [dict get $::cell_libraries $corner]
        if {$level eq "tcd_top"} {
            read_liberty -corner $corner [sram_library $corner]
            read_liberty -corner $corner $::tile_views/tcd_tile_$corner.lib
        }
    }
}

# Functional constraints as sign-off reads them, except that scan_en stays
# free so that the shift paths get their hold repair. scan_en itself switches
# only between shift and capture, which sign-off holds constant in each mode,
# so its own paths get one shift cycle instead of a symbol cycle.
proc read_constraints {level} {
    read_sdc flow/sdc/$level.func.sdc
    unset_case_analysis [get_ports scan_en]
    set_max_delay 40.0 -from [get_ports scan_en]
}

proc load_stage {level stage {corners {slow fast}}} {
    read_db build/$level/$stage/$level.odb
    read_libraries $level $corners
    read_constraints $level
    source $::platform/setRC.tcl
}

proc save_stage {level stage} {
    file mkdir build/$level/$stage
    write_db build/$level/$stage/$level.odb
    puts "Saved build/$level/$stage/$level.odb"
}

# Cells added by a stage join the supplies. Every supply pin must then be on
# a net; whether it touches the grid is checked once the cells are legal.
proc connect_supplies {} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are on no net"
    }
}
