# Extraction of one routed tile stage, for a later stage that edits it
source flow/lib/views.tcl
source flow/lib/parasitics.tcl

read_db build/tcd_tile/$::env(STAGE)/tcd_tile.odb
write_parasitics $::env(OUT)
