# Sign-off of the decoder tile, hardened once and placed four times by the top
include = "signoff/tcd_tile.limits.toml"
design = "designs/tcd_tile.json"

[files]
synth = "build/tcd_tile/synth/tcd_tile.v"
odb = "build/tcd_tile/final/tcd_tile.odb"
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

# Port budgets of the tile, derived in the specification from the top's budgets
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["enable", "in_valid", "in_data*", "taps*"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = ["out_valid", "out_data*", "echo_valid", "echo_data*"]
modes = ["func"]
output_ns = [0.0, 3.9]

# ADC hop: setup about 3 ns on each side; the negative hold budget covers the skew between neighbouring tiles
[[timing.port]]
name = ["adc_in*"]
modes = ["func"]
input_ns = [-0.35, 4.8]

[[timing.port]]
name = ["adc_out*"]
modes = ["func"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["scan_in*", "scan_en", "scan_mode"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]

# Scan shift at 25 MHz: half the period on each side of every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan flops, chains and lock-up latches are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops before placement and stitches the chains by location"

[[allow]]
what = "latch"
names = ["scan_lockup_latch_*"]
reason = "each chain ends in a lock-up latch that holds its last bit for half a cycle across the tile or block edge"

# Reset synchroniser
[[crossing]]
scheme = "reset"
from = ["sym_rst_n"]
to = ["u_reset_sync.stage"]
modes = ["func"]
reason = "sym_rst_n is asserted asynchronously and released through the two flops of tcd_reset_sync. Shift mode holds it released."
