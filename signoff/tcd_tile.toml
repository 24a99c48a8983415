# Sign-off of the decoder tile, hardened once and placed four times by the top
include = "signoff/tcd_tile.limits.toml"
design = "designs/tcd_tile.json"

[files]
synth = "build/tcd_tile/synth/tcd_tile.v"
odb = "build/tcd_tile/place/tcd_tile.odb"
gds = "build/tcd_tile/final/tcd_tile.gds"

# The top's capture SRAM, which the tile's bench simulates around the tile
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = "flow/sdc/tcd_tile.func.sdc"

[[mode]]
name = "shift"
sdc = "flow/sdc/tcd_tile.shift.sdc"
