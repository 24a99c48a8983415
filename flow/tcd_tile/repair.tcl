# tcd_tile timing repair with the built tree
source flow/lib/views.tcl
source flow/lib/reports.tcl
source flow/tcd_tile/setup.tcl

# Port budgets count from the tree's mean arrival, so the flag is set before
# the constraints are read.
set ::clock_tree_built 1
load_stage tcd_tile clock
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
estimate_parasitics -placement

# Setup was repaired at placement, and the loop's miss is the RTL's. With the
# propagated tree the same bounded setup pass had not finished its first
# round after 18 minutes, so only design rules and hold are repaired here.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Routing and extraction move hold by a few tens of picoseconds, so hold is
# repaired here with more margin than at placement.
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement
check_setup -verbose

report_stage tcd_tile repair
save_stage tcd_tile repair
