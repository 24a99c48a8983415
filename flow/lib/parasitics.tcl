# Extraction of a routed database, one SPEF per corner

# The kit's extraction rules are nominal. The slow and fast corners take the
# capacitance 12% above and below them, as sign-off's extraction does.
set capacitance_scale [dict create typical 1.0 slow 1.12 fast 0.88]

# Extraction drops the router's patches from the database, so a stage writes
# its database before it calls this.
proc write_parasitics {prefix} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    set applied 1.0
    foreach corner {typical slow fast} {
        set scale [dict get $::capacitance_scale $corner]
        set factor [expr {$scale / $applied}]
        adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
        set applied $scale
        write_spef ${prefix}_$corner.spef
    }
}

proc read_parasitics {prefix corners} {
    foreach corner $corners {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}
