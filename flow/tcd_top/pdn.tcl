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

# The east zone is narrower than the strap pitch. Its TopMetal1 pair is
# centred in its rows, beside the tiles' halo, and the rest of the pattern
# follows from there: a strap that the grid's repair squeezed in beside the
# halo was too narrow for its via to TopMetal2 (PDN-0110).
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tcd_tile"} {
        set row_east [expr {max($row_east, [[$inst getBBox] xMax])}]
    }
}
set zone_middle [expr {(double($row_east) / $units + $macro_halo + double([$core xMax]) / $units) / 2}]
set pair_offset [expr {fmod($zone_middle - double([$core xMin]) / $units - ($strap_width + $pair_spacing) / 2, $strap_pitch)}]

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $pair_spacing -pitch $strap_pitch -offset $pair_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
# The PCS rows below the tiles reach no strap of that pattern but one on
# VDD inside the tiles' halo, so a pair of their own runs along the core's
# south edge.
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $pair_spacing -pitch $strap_pitch \
    -offset $strap_width -number_of_straps 1 -extend_to_boundary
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
