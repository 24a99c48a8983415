# tcd_top: stages after placement, hand-off views and the whole sign-off

# The top's stages up to the global route run at six threads, beside the
# tile's flow
threads_tcd_top := 6

# Stages after placement, each restartable from its own database
define top_stage
build/tcd_top/$(1)/inputs.sha: build/tcd_top/$(2)/inputs.sha FORCE
	@$$(call fingerprint,build/tcd_top/$(2)/inputs.sha flow/tcd_top/$(3) $(4))

build/tcd_top/$(1)/tcd_top.odb: build/tcd_top/$(1)/inputs.sha | build/tcd_top/$(2)/tcd_top.odb
	@$$(call run_openroad,tcd_top,flow/tcd_top/$(3))
endef

$(eval $(call top_stage,clock,place,clock.tcl))
$(eval $(call top_stage,repair,clock,repair.tcl))
$(eval $(call top_stage,groute,repair,global_route.tcl))
$(eval $(call top_stage,route,groute,route.tcl,flow/lib/parasitics.tcl))
$(eval $(call top_stage,eco,route,eco.tcl,flow/lib/parasitics.tcl build/tcd_tile/final/views.sha))
$(eval $(call top_stage,final,eco,final.tcl,flow/lib/parasitics.tcl flow/lib/eco.tcl build/tcd_tile/final/views.sha))

# The targeted and the last repairs read the routed tile's models, as
# sign-off does
TILE_FINAL_LIBS := $(foreach corner,slow typical fast,build/tcd_tile/final/tcd_tile_$(corner).lib)
build/tcd_top/eco/inputs.sha build/tcd_top/final/inputs.sha: build/tcd_tile/final/views.sha
build/tcd_top/eco/tcd_top.odb build/tcd_top/final/tcd_top.odb: | $(TILE_FINAL_LIBS)

# The top's detailed route and its continuation in the final stage overlap
# the tile's and take the rest of the machine
build/tcd_top/route/tcd_top.odb build/tcd_top/eco/tcd_top.odb build/tcd_top/final/tcd_top.odb: private threads_tcd_top := 7

# GDS: the routed DEF with the layouts of the cells, the SRAM and the tile
# merged in. The DEF names the tile's abstract that the top was built on.
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_GDS_CELLS := $(KIT_CELLS)/gds/sg13g2_stdcell.gds $(KIT_SRAM)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds \
	build/tcd_tile/final/tcd_tile.gds
TOP_GDS_LEF := $(KIT_CELLS)/lef/sg13g2_tech.lef $(KIT_CELLS)/lef/sg13g2_stdcell.lef \
	$(KIT_SRAM)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef build/tcd_tile/views/tcd_tile.lef

# The tile's GDS names each wire's net in a property of its shapes. Sign-off's
# DRC keeps the whole of each of a black box's shapes that lies near the top's
# metal, merged property by property, so a via pad near the tile's edge came
# without the wire that it sits on and broke M3.d (20 markers, Metal3 area,
# in the run of 2026-12-21). The top reads its cells' layouts without their
# properties; the shapes are the same.
build/tcd_top/final/tcd_top.gds: build/tcd_top/final/tcd_top.odb flow/lib/stream.py $(TOP_GDS_CELLS)
	$(PYTHON_EXE) flow/lib/stream.py --def build/tcd_top/final/tcd_top.def --top tcd_top --gds $@ \
		--cells $(TOP_GDS_CELLS) --lef $(TOP_GDS_LEF) --no-cell-properties > $(@D)/stream.log 2>&1 \
		|| { tail -20 $(@D)/stream.log; exit 1; }
	@tail -1 $(@D)/stream.log

# Hand-off: GDS, abstract and timing models (one corner per session),
# netlist, parasitics and constraints
build/tcd_top/final/tcd_top_%.lib: build/tcd_top/final/tcd_top.odb flow/tcd_top/views.tcl flow/lib/supplies.tcl $(MODEL_CHECKS)
	CORNER=$* $(call openroad,2) flow/tcd_top/views.tcl > $(@D)/views_$*.log 2>&1 \
		|| { tail -30 $(@D)/views_$*.log; exit 1; }
	LEVEL=tcd_top CORNER=$* $(call openroad,2) flow/model_checks.tcl > $(@D)/model_checks_$*.log 2>&1 \
		|| { tail -30 $(@D)/model_checks_$*.log; exit 1; }
	@tail -4 $(@D)/model_checks_$*.log

build/tcd_top/final/tcd_top.lef: build/tcd_top/final/tcd_top_slow.lib

build/tcd_top/final/tcd_top.%.sdc: flow/sdc/tcd_top.%.sdc | build/tcd_top/final/tcd_top.odb
	cp $< $@

TOP_HANDOFF := $(foreach view,tcd_top.gds tcd_top.lef tcd_top_slow.lib tcd_top_typical.lib tcd_top_fast.lib \
	tcd_top.func.sdc tcd_top.shift.sdc,build/tcd_top/final/$(view))

# Targets of the top's later stages
.PHONY: top-clock top-repair top-groute top-route top-eco top-final top-gds top-views
top-clock: build/tcd_top/clock/tcd_top.odb
top-repair: build/tcd_top/repair/tcd_top.odb
top-groute: build/tcd_top/groute/tcd_top.odb
top-route: build/tcd_top/route/tcd_top.odb
top-eco: build/tcd_top/eco/tcd_top.odb
top-final: build/tcd_top/final/tcd_top.odb
top-gds: build/tcd_top/final/tcd_top.gds
top-views: $(TOP_HANDOFF)

# Whole sign-off: both levels to GDS, the signoff command at each level, then
# the project's own scripts, which other fragments add as prerequisites of
# signoff-scripts. The tile's run starts once its hand-off is written, beside
# the top's later stages. The top's run waits for it, since its levels check
# reads the tile's verdict, and runs whatever that verdict is; signoff-levels
# then fails unless both passed. Run it with make -k -j3, so that every part
# reports.
.PHONY: signoff signoff-levels signoff-scripts signoff-tile signoff-top
signoff: signoff-levels signoff-scripts

# SIGNOFF_ARGS=--record renews runs/signoff.csv from the whole runs of both
# levels, after a change that moves their figures
SIGNOFF_ARGS ?=

signoff-tile: $(TILE_HANDOFF)
	mkdir -p build/signoff; status=0; \
	signoff run signoff/tcd_tile.toml -j 4 $(SIGNOFF_ARGS) --out build/signoff/tcd_tile || status=$$?; \
	echo $$status > build/signoff/tcd_tile.status

signoff-top: top-views $(TILE_HANDOFF) | signoff-tile
	status=0; \
	signoff run signoff/tcd_top.toml -j 8 $(SIGNOFF_ARGS) --out build/signoff/tcd_top || status=$$?; \
	echo $$status > build/signoff/tcd_top.status

signoff-levels: signoff-tile signoff-top
	@status=0; for level in tcd_tile tcd_top; do \
		code=$$(cat build/signoff/$$level.status); \
		test "$$code" = 0 || { echo "$$level: signoff run ended with status $$code"; status=1; }; \
	done; exit $$status

# The kit's extra rule decks on the top, which the whole run leaves out
# (signoff/tcd_top.toml says why); many hours on this die
.PHONY: signoff-top-extra-drc
signoff-top-extra-drc: top-views $(TILE_HANDOFF)
	signoff run signoff/tcd_top_extra.toml --only drc -j 4 --out build/signoff/tcd_top_extra

signoff-scripts: top-views $(TILE_HANDOFF)
