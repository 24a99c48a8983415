# tcd_top timing repair on the built clock trees, at both corners
source flow/lib/views.tcl
source flow/lib/reports.tcl
source flow/tcd_top/setup.tcl

# Port budgets count from the mean clock arrival at the registers, which only
# the built tree has, so the constraints are read again after the flag.
set ::clock_tree_built 1
load_stage tcd_top clock
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
estimate_parasitics -placement

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
estimate_parasitics -placement
repair_timing -setup -repair_tns $repair_tns -max_iterations $setup_iterations

# Setup repair strings chains of dozens of single buffers onto a few MSE
# paths (5 ns on one of g_port[1]'s). Runs of five or more buffers, each
# driving only the next, come out again, and the repair reruns without new
# buffers.
proc single_load {inst} {
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else continue
    }]
    expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}
}
set links [dict create]
set followed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_1"} continue
    set next [single_load $inst]
    if {$next ne "" && [string match rebuffer* [$next getName]] && [[$next getMaster] getName] eq "sg13g2_buf_1"} {
        dict set links [$inst getName] [$next getName]
        dict set followed [$next getName] 1
    }
}
set chained {}
dict for {name next} $links {
    if {[dict exists $followed $name]} continue
    set run [list $name]
    while {[dict exists $links [lindex $run end]]} {
        lappend run [dict get $links [lindex $run end]]
    }
    if {[llength $run] >= 5} {
        lappend chained {*}$run
    }
}
puts "Removing [llength $chained] chained repair buffers"
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -repair_tns $repair_tns -max_iterations $setup_iterations -skip_buffering
}
repair_timing -hold -hold_margin $hold_margin

# Cells beside the short PCS rows or in a channel need more reach
# than the legalizer's default to find a free site.
set reach {1300 100}
detailed_placement -max_displacement $reach
check_placement -verbose
connect_supplies
estimate_parasitics -placement
check_setup -verbose

report_stage tcd_top repair
save_stage tcd_top repair
