# One mode's constraints of a level's final database, with every port delay's
# reference register written out. The flow's SDC finds that register through
# the sign-off installation's at_mean_arrival, which integration does not have.
source flow/lib/views.tcl
source flow/lib/parasitics.tcl
set level $::env(LEVEL)
set folder [file dirname $::env(DATABASE)]
set tile_views $::env(TILE_VIEWS)

read_db $::env(DATABASE)
read_libraries $level {slow fast}
read_parasitics $folder/$level {slow fast}
set ::clock_tree_built 1
read_sdc flow/sdc/$level.$::env(MODE).sdc
write_sdc -no_timestamp $::env(CONSTRAINTS)
puts "Wrote $::env(CONSTRAINTS) from flow/sdc/$level.$::env(MODE).sdc"
