# Global placement and scan stitching
source flow/lib/views.tcl
source flow/lib/scan.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl

load_stage $level pdn
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Timing-driven, or the loop's cells spread over the whole tile. Its repair
# buffers stay in, since the fanout trees that repair_design builds after it
# ignore timing and cost the loop about 3 ns.
global_placement -density $density -routability_driven -timing_driven

# Chains by location, now that the registers have their places
foreach plan $scan_plan {
    puts [join [stitch_scan_chains {*}$plan] \n]
}
puts "Removed [remove_dead_drivers] buffers and ties of the tied scan outputs"

# Every port gets its own buffer, which detailed placement legalizes
buffer_ports
connect_supplies

check_setup -verbose
save_stage $level global
