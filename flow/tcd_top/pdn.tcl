# tcd_top power grid: Metal1 rails, TopMetal1 and TopMetal2 with the pins on
# TopMetal2, and Metal5 over the SRAMs. Metal5 straps over the whole core left
# the rails of the zones unconnected (PDN-0179), so they run over the SRAMs only.
source flow/lib/views.tcl
source flow/tcd_top/setup.tcl

read_db build/tcd_top/floorplan/tcd_top.odb

# The SRAMs name their supplies VDD!, VDDARRAY! and VSS!
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The SRAMs' supply pins run upright on Metal4, so Metal5 stripes cross them
# and TopMetal1 takes them up to the core grid.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -spacing 2.0 -pitch 10.08 -offset 2.0
add_pdn_stripe -grid sram -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 20.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

# Each tile's TopMetal1 straps are its supply pins, joined from TopMetal2
define_pdn_grid -name tile -macro -cells tcd_tile
add_pdn_connect -grid tile -layers {TopMetal1 TopMetal2}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage tcd_top pdn
