# tcd_tile power grid: Metal1 rails and TopMetal1 straps, which are the
# tile's supply pins
source flow/lib/views.tcl
source flow/tcd_tile/setup.tcl

read_db build/tcd_tile/floorplan/tcd_tile.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage tcd_tile pdn
