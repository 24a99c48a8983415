# Sign-off of the top level; the tile is hardened on its own and placed four times.
# Shared by signoff/tcd_top.toml (the whole run) and signoff/tcd_top_extra.toml
# (the kit's extra rule decks on their own).
include = "signoff/tcd_top.limits.toml"
design = "designs/tcd_top.json"

# Four tiles and 40,000 own cells: every tool gets four times its usual time
patience = 4

[files]
synth = "build/tcd_top/synth/tcd_top.v"
odb = "build/tcd_top/final/tcd_top.odb"
gds = "build/tcd_top/final/tcd_top.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "tcd_tile"
lef = "build/tcd_tile/final/tcd_tile.lef"
gds = "build/tcd_tile/final/tcd_tile.gds"
lib = { slow = "build/tcd_tile/final/tcd_tile_slow.lib", typical = "build/tcd_tile/final/tcd_tile_typical.lib", fast = "build/tcd_tile/final/tcd_tile_fast.lib" }

[[mode]]
name = "func"
sdc = "flow/sdc/tcd_top.func.sdc"

[[mode]]
name = "shift"
sdc = "flow/sdc/tcd_top.shift.sdc"

# Scan ports in functional mode, where the flow leaves scan_en free for hold repair of the chains
[[timing.port]]
name = ["scan_in*", "scan_en", "scan_mode"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Scan shift at 25 MHz: half the period on each side of every port except
# the APB pins, which keep their functional budgets of the specification
[[timing.port]]
name = ["apb_p*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["eq*", "pcs*", "adc_in*", "adc_out*", "scan_in*", "scan_out*", "scan_en", "scan_mode"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# The SRAM's Liberty gives its data outputs a capacitance limit of 6.4e-14 in a
# library whose unit is the picofarad, a value no driver or wire can meet; its
# own tables run to 0.064 pF, so the SDC holds these pins to 64 fF.
[[timing.macro_pin]]
name = ["u_ram*.u_sram/A_DOUT*"]
reason = "the Liberty limit is 64 fF written in farads in a picofarad library; the SDC sets 0.064 pF, the range of the pin's own tables"

# Coverage points that no legal input reaches
[[coverage.exclude]]
module = "tcd_apb_regs"
text = ["if (!psel) begin"]
reason = "an APB3 master holds PSEL through a waiting access until PREADY rises, and the only way to abandon one is apb_rst_n, which clears wait_state itself"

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

# Reset synchronisers
[[crossing]]
scheme = "reset"
from = ["sym_rst_n", "apb_rst_n"]
to = ["u_sym_reset.stage", "u_apb_reset.stage", "u_sym_state.stage"]
modes = ["func"]
reason = "Both resets are asserted asynchronously and released through the two flops of a tcd_reset_sync in their domain. u_sym_state records the sym_clk reset in apb_clk and is followed by a tcd_sync_cell. Shift mode holds both resets released."

# Tile reset pins
[[crossing]]
scheme = "other"
from = ["sym_rst_n"]
to = ["u_tile*.sym_rst_n"]
modes = ["func"]
reason = "Each tile synchronises the raw reset in its own tcd_reset_sync (u_reset_sync), which the tile's sign-off checks as a reset crossing."

# Commit handshake
[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_config.req", "g_port[*].u_config.ack"]
reason = "Four-phase commit handshake with the level request and the level acknowledge each passing a tcd_sync_cell."

[[crossing]]
scheme = "qualified"
from = ["g_port[*].u_config.hold_*"]
to = ["g_port[*].u_config.live_*"]
reason = "Holding registers of CTRL and TAPS_A to TAPS_D, loaded by the commit at least one apb_clk cycle before the request rises and unchanged until the handshake ends. The live configuration loads on the synchronised request edge."

# Capture start and read
[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_capture.start_req", "g_port[*].u_capture.start_ack", "g_port[*].u_capture.read_req", "g_port[*].u_capture.read_ack"]
reason = "Four-phase start and read handshakes with each level request and level acknowledge passing a tcd_sync_cell."

[[crossing]]
scheme = "qualified"
from = ["g_port[*].u_capture.hold_address"]
to = ["g_port[*].u_capture.ram_address"]
reason = "Copy of CAP_ADDR taken when the read starts, one apb_clk cycle before the read request rises. ram_address loads it on the synchronised request edge."

[[crossing]]
scheme = "qualified"
from = ["g_port[*].u_capture.start_error", "g_port[*].u_capture.read_error", "u_ram*.rdata"]
to = ["u_regs.wait_error", "u_regs.wait_data", "u_regs.data_high"]
reason = "The refusal bits and the read word in the register beside the SRAM are loaded before the acknowledge rises and hold until the next request. The APB side takes them while the synchronised acknowledge is high."

# Capture status
[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_capture.finished", "g_port[*].u_capture.busy"]
reason = "BUSY and DONE status levels, each a register of its own through a tcd_sync_cell."

# MSE snapshot handshake
[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_mse.req", "u_regs.mse_ack"]
reason = "Four-phase snapshot handshake with the level request and the level acknowledge each passing a tcd_sync_cell."

[[crossing]]
scheme = "qualified"
from = ["g_port[*].u_mse.result"]
to = ["u_regs.mse_copy"]
reason = "Four window results in a holding register, loaded at least one sym_clk cycle before the request rises and unchanged until the acknowledge falls. MSE_A to MSE_D load on the synchronised request edge."
