# Sign-off of the top level; the tile is hardened on its own and placed four times
include = "signoff/tcd_top.limits.toml"
design = "designs/tcd_top.json"

[files]
synth = "build/tcd_top/synth/tcd_top.v"
odb = "build/tcd_top/place/tcd_top.odb"
gds = "build/tcd_top/final/tcd_top.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "tcd_tile"
lef = "build/tcd_tile/views/tcd_tile.lef"
gds = "build/tcd_tile/final/tcd_tile.gds"
lib = { slow = "build/tcd_tile/views/tcd_tile_slow.lib", typical = "build/tcd_tile/views/tcd_tile_typical.lib", fast = "build/tcd_tile/views/tcd_tile_fast.lib" }

[[mode]]
name = "func"
sdc = "flow/sdc/tcd_top.func.sdc"

[[mode]]
name = "shift"
sdc = "flow/sdc/tcd_top.shift.sdc"
