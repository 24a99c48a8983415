# Detailed placement with design and timing repair at both corners
source flow/lib/views.tcl
source flow/lib/reports.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl

load_stage $level global
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
estimate_parasitics -placement

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement

repair_timing -setup -repair_tns $repair_tns -max_iterations $setup_iterations
if {$place_hold_repair} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
check_setup -verbose

report_stage $level place
save_stage $level place
save_image -width 600 runs/$level.place.png
