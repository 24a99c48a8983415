# Hand-off to chip integration: both levels' views from their final
# databases, collected in build/handoff with a manifest, and the pin-order
# files of the top's west and east edges

HANDOFF := build/handoff
HANDOFF_LEVELS := tcd_tile tcd_top

# HANDOFF_SOURCE=<checkout>/build collects the finished views of another
# checkout's build and builds nothing there: its files are plain
# prerequisites, and only the netlists with supplies, the constraints and
# the pin-order files are written, here.
HANDOFF_SOURCE ?= build
# The checkout is named by text, since build/ is often a link elsewhere
HANDOFF_REPOSITORY ?= $(if $(filter build,$(HANDOFF_SOURCE)),.,$(patsubst %/build,%,$(HANDOFF_SOURCE)))

handoff_views = $(1).gds $(1).lef $(1).v \
	$(foreach corner,slow typical fast,$(1)_$(corner).lib $(1)_$(corner).spef)
HANDOFF_COPIES := $(foreach level,$(HANDOFF_LEVELS),$(foreach view,$(call handoff_views,$(level)), \
	$(level)/$(view)=$(HANDOFF_SOURCE)/$(level)/final/$(view)))
HANDOFF_SOURCES := $(foreach copy,$(HANDOFF_COPIES),$(lastword $(subst =, ,$(copy))))

# The final stage writes the netlist and the parasitics of each corner beside
# its database.
ifeq ($(HANDOFF_SOURCE),build)
$(foreach level,$(HANDOFF_LEVELS),$(eval build/$(level)/final/$(level).v \
	$(foreach corner,slow typical fast,build/$(level)/final/$(level)_$(corner).spef): build/$(level)/final/$(level).odb))
endif

# Netlists with supplies, which the final stages don't write
define handoff_supplies
$(HANDOFF)/$(1)/$(1).supplies.v: $(HANDOFF_SOURCE)/$(1)/final/inputs.sha flow/handoff.tcl | $(HANDOFF_SOURCE)/$(1)/final/$(1).odb
	@mkdir -p $$(@D)
	DATABASE=$(HANDOFF_SOURCE)/$(1)/final/$(1).odb NETLIST=$$@.new $$(call openroad,1) flow/handoff.tcl \
		> $$(@D)/supplies.log 2>&1 || { tail -20 $$(@D)/supplies.log; exit 1; }
	@mv $$@.new $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_supplies,$(level))))

# Constraints of each mode with the reference registers of the port budgets
# written out, one session per mode
HANDOFF_TILE_LIBS := $(foreach corner,slow fast,$(HANDOFF_SOURCE)/tcd_tile/final/tcd_tile_$(corner).lib)

define handoff_constraints
$(HANDOFF)/$(1)/$(1).$(2).sdc: $(HANDOFF_SOURCE)/$(1)/final/inputs.sha flow/sdc/$(1).$(2).sdc flow/handoff_constraints.tcl \
		| $(HANDOFF_SOURCE)/$(1)/final/$(1).odb $(if $(filter tcd_top,$(1)),$(HANDOFF_TILE_LIBS))
	@mkdir -p $$(@D)
	LEVEL=$(1) MODE=$(2) DATABASE=$(HANDOFF_SOURCE)/$(1)/final/$(1).odb TILE_VIEWS=$(HANDOFF_SOURCE)/tcd_tile/final \
		CONSTRAINTS=$$@.new $$(call openroad,2) flow/handoff_constraints.tcl > $$(@D)/constraints_$(2).log 2>&1 \
		|| { tail -20 $$(@D)/constraints_$(2).log; exit 1; }
	@mv $$@.new $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(eval $(call handoff_constraints,$(level),$(mode)))))

# Pin order for the front end (west, adc_in first) and the canceller (east)
$(HANDOFF)/tcd_top/tcd_top.west.txt: $(HANDOFF_SOURCE)/tcd_top/final/tcd_top.lef scripts/pin_order.py scripts/lef_pins.py
	$(PYTHON) scripts/pin_order.py --lef $< --macro tcd_top --out $(@D) \
		--expect 'west=adc_in\[,apb_' 'east=adc_out\[' --first 'west=adc_in\['

$(HANDOFF)/tcd_top/tcd_top.east.txt: $(HANDOFF)/tcd_top/tcd_top.west.txt

HANDOFF_WRITTEN := $(foreach level,$(HANDOFF_LEVELS),$(level)/$(level).supplies.v=$(HANDOFF_SOURCE)/$(level)/final/$(level).odb=flow/handoff.tcl) \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift, \
		$(level)/$(level).$(mode).sdc=$(HANDOFF_SOURCE)/$(level)/final/$(level).odb=flow/handoff_constraints.tcl)) \
	$(foreach edge,west east,tcd_top/tcd_top.$(edge).txt=$(HANDOFF_SOURCE)/tcd_top/final/tcd_top.lef=scripts/pin_order.py)

HANDOFF_NOTES := \
	"tcd_tile/tcd_tile.lef=Metal1 to Metal4 and TopMetal1 obstructed whole, Metal5 at the grid's via pads only" \
	$(foreach corner,slow typical,"tcd_top/tcd_top_$(corner).lib=timed on the tile's Liberty views") \
	"tcd_top/tcd_top_fast.lib=timed on the tile's Liberty views; the SRAM's -55 C view stands in at -40 C" \
	$(foreach corner,slow typical fast,"tcd_top/tcd_top_$(corner).spef=the tiles as macros, without their own parasitics") \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift, \
		"$(level)/$(level).$(mode).sdc=flow/sdc/$(level).$(mode).sdc as read on the final database and its parasitics"))

$(HANDOFF)/manifest.csv: $(HANDOFF_SOURCES) $(foreach written,$(HANDOFF_WRITTEN),$(HANDOFF)/$(firstword $(subst =, ,$(written)))) \
		scripts/handoff.py
	$(PYTHON) scripts/handoff.py collect --out $(HANDOFF) --repository $(HANDOFF_REPOSITORY) \
		--copy $(HANDOFF_COPIES) --written $(HANDOFF_WRITTEN) --note $(HANDOFF_NOTES)

# Fails on a view that differs from the manifest or a Liberty view without
# supply pins, every time it runs
.PHONY: handoff
handoff: $(HANDOFF)/manifest.csv
	$(PYTHON) scripts/handoff.py check $<
