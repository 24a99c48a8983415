# Gate-level simulations: scan shift through the chains of both levels, and
# the top's four-state run after reset

GATESIM := build/gatesim
# The whole sign-off simulates the final databases
ifneq ($(filter signoff signoff-scripts,$(MAKECMDGOALS)),)
GATESIM_STAGE ?= final
endif
GATESIM_STAGE ?= place
SCAN_SIM_FILES := tests/gatesim/scan_sim.py tests/gatesim/netlist.py tests/gatesim/scan_tb.sv tests/gatesim/clock_gates.v
XSIM_FILES := tests/gatesim/xsim.py tests/gatesim/netlist.py tests/gatesim/xsim_tb.sv
XSIM_NETLISTS := build/tcd_top/synth/tcd_top.v build/tcd_tile/synth/tcd_tile.v
TILE_NETLIST := $(GATESIM)/tcd_tile.$(GATESIM_STAGE).v
TOP_NETLIST := $(GATESIM)/tcd_top.$(GATESIM_STAGE).v

.PHONY: scan-sim-tile scan-sim-top scan-sim-broken xsim xsim-broken gatesim

# Netlists of the stitched databases, which are only read. While the flow is
# busy, make -o DATABASE simulates that database without bringing the flow up
# to date. The netlist here must then be deleted if the database has changed.
write_netlist = mkdir -p $(@D) && ODB=$< NETLIST=$@.new QT_QPA_PLATFORM=offscreen openroad -no_init -threads 1 -exit \
	tests/gatesim/write_netlist.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }; mv $@.new $@

$(TILE_NETLIST): build/tcd_tile/$(GATESIM_STAGE)/tcd_tile.odb tests/gatesim/write_netlist.tcl
	@$(write_netlist)

$(TOP_NETLIST): build/tcd_top/$(GATESIM_STAGE)/tcd_top.odb tests/gatesim/write_netlist.tcl
	@$(write_netlist)

# Scan shift
$(GATESIM)/scan_tile.$(GATESIM_STAGE)/result.txt: $(TILE_NETLIST) $(SCAN_SIM_FILES)
	$(PYTHON) tests/gatesim/scan_sim.py --level tcd_tile --netlist $< --out $(@D)

$(GATESIM)/scan_top.$(GATESIM_STAGE)/result.txt: $(TOP_NETLIST) $(TILE_NETLIST) $(SCAN_SIM_FILES)
	$(PYTHON) tests/gatesim/scan_sim.py --level tcd_top --netlist $< --tile-netlist $(TILE_NETLIST) --out $(@D)

scan-sim-tile: $(GATESIM)/scan_tile.$(GATESIM_STAGE)/result.txt
scan-sim-top: $(GATESIM)/scan_top.$(GATESIM_STAGE)/result.txt

# Passes only when a copy of the tile with a cut and two swapped scan inputs fails
scan-sim-broken: $(TILE_NETLIST)
	$(PYTHON) tests/gatesim/scan_sim.py --level tcd_tile --netlist $< --out $(GATESIM)/scan_tile_broken --broken

# Four-state run of the synthesized netlists
$(GATESIM)/xsim/xsim.log: $(XSIM_NETLISTS) $(XSIM_FILES)
	$(PYTHON) tests/gatesim/xsim.py --netlist $(word 1,$^) --tile-netlist $(word 2,$^) --out $(@D)

xsim: $(GATESIM)/xsim/xsim.log

# Passes only when a copy with one reset pin left open shows an unknown output
xsim-broken: $(XSIM_NETLISTS)
	$(PYTHON) tests/gatesim/xsim.py --netlist $(word 1,$^) --tile-netlist $(word 2,$^) --out $(GATESIM)/xsim_broken --broken

gatesim: scan-sim-tile scan-sim-top xsim

signoff-scripts: gatesim
