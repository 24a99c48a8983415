# Own sign-off scripts: flat timing and clock across the levels, tile pin
# alignment, hold-buffer area and starting utilization, and the pin-order files

CHECKS := build/checks
OWN_CHECKS := flat-timing clock-flat check-pins check-hold-area pin-order strict-antenna
.PHONY: $(OWN_CHECKS) test-scripts

# The sign-off reads the final stage of both levels, built first. Otherwise
# the scripts read the newest stage that each level has reached, and never
# start a flow run of their own.
CHECK_STAGES := final eco fill route antenna groute repair clock place global
newest_stage = $(or $(firstword $(foreach stage,$(CHECK_STAGES),$(if $(wildcard build/$(1)/$(stage)/$(1).odb),$(stage)))),final)
ifneq ($(filter signoff signoff-scripts,$(MAKECMDGOALS)),)
TILE_STAGE ?= final
TOP_STAGE ?= final
TILE_VIEW_DIR ?= build/tcd_tile/final
$(OWN_CHECKS): | top-views $(TILE_HANDOFF)
endif
TILE_STAGE ?= $(call newest_stage,tcd_tile)
TOP_STAGE ?= $(call newest_stage,tcd_top)

# The final stage's own netlist and parasitics, or those of an earlier stage
# database written here: extracted once routed, estimated from placement
# before. Files of the flow are never prerequisites, so that no check starts
# a flow run.
define export_stage
$(CHECKS)/$(1)/$(2)/inputs.sha: FORCE
	@test -f build/$(1)/$(2)/$(1).odb || { echo "build/$(1)/$(2)/$(1).odb does not exist"; exit 1; }
	@$$(call fingerprint,build/$(1)/$(2)/$(1).odb scripts/export_parasitics.tcl)

$(CHECKS)/$(1)/$(2)/$(1).v: $(CHECKS)/$(1)/$(2)/inputs.sha
	LEVEL=$(1) OUT=$$(@D) DATABASE=build/$(1)/$(2)/$(1).odb $$(call openroad,1) scripts/export_parasitics.tcl \
		> $$(@D)/export.log 2>&1 || { tail -20 $$(@D)/export.log; exit 1; }

$(CHECKS)/$(1)/$(2)/$(1).lef: $(CHECKS)/$(1)/$(2)/$(1).v
endef

level_files = $(if $(filter final,$(2)),build/$(1)/final,$(CHECKS)/$(1)/$(2))
level_export = $(if $(filter final,$(2)),,$(CHECKS)/$(1)/$(2)/$(1).v)
$(if $(filter final,$(TILE_STAGE)),,$(eval $(call export_stage,tcd_tile,$(TILE_STAGE))))
$(if $(filter final,$(TOP_STAGE)),,$(eval $(call export_stage,tcd_top,$(TOP_STAGE))))

TILE_FILES := $(call level_files,tcd_tile,$(TILE_STAGE))
TOP_FILES := $(call level_files,tcd_top,$(TOP_STAGE))
EXPORTS := $(call level_export,tcd_tile,$(TILE_STAGE)) $(call level_export,tcd_top,$(TOP_STAGE))
FLAT_INPUTS = --top-netlist $(TOP_FILES)/tcd_top.v --tile-netlist $(TILE_FILES)/tcd_tile.v \
	--top-spef '$(TOP_FILES)/tcd_top_{corner}.spef' --tile-spef '$(TILE_FILES)/tcd_tile_{corner}.spef'

# The tile's hand-off views once they exist, else the views the top is built on
TILE_VIEW_DIR ?= $(if $(wildcard build/tcd_tile/final/tcd_tile.lef),build/tcd_tile/final,build/tcd_tile/views)
TOP_LEF ?= $(TOP_FILES)/tcd_top.lef

flat-timing: $(EXPORTS)
	$(PYTHON) scripts/flat_timing.py $(FLAT_INPUTS) --tile-lib '$(TILE_VIEW_DIR)/tcd_tile_{corner}.lib' \
		--out $(CHECKS)/flat_timing --jobs 2

clock-flat: $(EXPORTS)
	$(PYTHON) scripts/clock_flat.py $(FLAT_INPUTS) --out $(CHECKS)/clock_flat --jobs 2

check-pins:
	$(PYTHON) scripts/check_pins.py --lef $(TILE_VIEW_DIR)/tcd_tile.lef

check-hold-area:
	status=0; \
	$(PYTHON) scripts/check_hold_area.py --level tcd_tile --odb build/tcd_tile/$(TILE_STAGE)/tcd_tile.odb \
		--start-odb build/tcd_tile/floorplan/tcd_tile.odb || status=1; \
	$(PYTHON) scripts/check_hold_area.py --level tcd_top --odb build/tcd_top/$(TOP_STAGE)/tcd_top.odb \
		--start-odb build/tcd_top/floorplan/tcd_top.odb || status=1; \
	exit $$status

# Antennas by the layer that joins each junction, on the top's GDS with the
# tiles' layouts in it: the nets across the tile's edge, whose abstract has
# no antenna values for the flow's own check (over an hour on this die)
STRICT_ANTENNA_THREADS ?= 4
strict-antenna:
	$(PYTHON) scripts/strict_antenna.py --gds build/tcd_top/final/tcd_top.gds --top tcd_top \
		--out $(CHECKS)/strict_antenna --threads $(STRICT_ANTENNA_THREADS)

# Pin sides of both abstracts. The files for the front-end and canceller
# owners are written by make handoff from the final abstract.
pin-order: $(filter $(CHECKS)/%,$(TOP_LEF))
	status=0; \
	$(PYTHON) scripts/pin_order.py --lef $(TOP_LEF) --macro tcd_top --out $(CHECKS)/pin_order \
		--expect 'west=adc_in\[,apb_' 'east=adc_out\[' || status=1; \
	$(PYTHON) scripts/pin_order.py --lef $(TILE_VIEW_DIR)/tcd_tile.lef --macro tcd_tile --out $(CHECKS)/pin_order \
		--expect 'west=adc_in\[,scan_in\[' 'east=adc_out\[,scan_out\[' || status=1; \
	exit $$status

signoff-scripts: $(OWN_CHECKS)

test-scripts:
	$(PYTHON) -m pytest -q tests/test_scripts_*.py
