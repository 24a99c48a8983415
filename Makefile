# Raccoon-TCD implementation: synthesis, floorplan, power grid, placement and views of each level

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all
.PHONY: FORCE

PYTHON ?= python3
PYTHON_EXE ?= python3
# Thread counts are pinned so that runs repeat exactly. The tile and the top
# are run side by side, each with its own share of the machine.
THREADS := 8
TILE_THREADS := 3
threads_tcd_tile = $(TILE_THREADS)
threads_tcd_top = $(THREADS)
YOSYS := yosys -q
openroad = QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(1) -exit

rtl = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
TILE_RTL := $(call rtl,tcd_tile)
TOP_RTL := $(call rtl,tcd_top)

# A stage reruns when the content of its inputs changes. Its fingerprint
# covers its own files and the fingerprint of the stage before it, and the
# file is rewritten only when the sum differs.
fingerprint = mkdir -p $(@D) && sha256sum $(1) > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# One OpenROAD stage of a level: its log stays beside its database
run_openroad = mkdir -p $(@D) && $(3) $(call openroad,$(threads_$(1))) $(2) > $(@D)/$(notdir $(basename $(2))).log 2>&1 \
	|| { tail -30 $(@D)/$(notdir $(basename $(2))).log; exit 1; }

# Synthesis
build/tcd_tile/synth/inputs.sha: FORCE
	@$(call fingerprint,$(TILE_RTL) flow/synth.tcl)

build/tcd_tile/synth/tcd_tile.v: build/tcd_tile/synth/inputs.sha
	@test -n "$(TILE_RTL)" || { echo "designs/tcd_tile.json lists no RTL"; exit 1; }
	LEVEL=tcd_tile OUT=$(@D) FILES="$(TILE_RTL)" $(YOSYS) -l $(@D)/synth.log -c flow/synth.tcl

# Zero-wire timing of the loop and the look-ahead, read off the synthesized
# tile before any placement
build/tcd_tile/synth/zero_wire.log: build/tcd_tile/synth/tcd_tile.v scripts/zero_wire.tcl
	NETLIST=$< sta -no_init -exit scripts/zero_wire.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@
	@grep '^zero_wire' $@

# The loop's cone on the global placement: its cells, area and spread
build/tcd_tile/global/loop_cone.log: build/tcd_tile/global/tcd_tile.odb scripts/loop_cone.tcl
	$(call openroad,2) scripts/loop_cone.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@
	@grep '^loop_cone' $@

build/tcd_top/synth/inputs.sha: FORCE
	@$(call fingerprint,$(TOP_RTL) $(TILE_RTL) flow/synth.tcl)

build/tcd_top/synth/tcd_top.v: build/tcd_top/synth/inputs.sha
	@test -n "$(TOP_RTL)" -a -n "$(TILE_RTL)" || { echo "designs/tcd_top.json or designs/tcd_tile.json lists no RTL"; exit 1; }
	LEVEL=tcd_top OUT=$(@D) FILES="$(TOP_RTL)" TILE_FILES="$(TILE_RTL)" $(YOSYS) -l $(@D)/synth.log -c flow/synth.tcl

# Floorplan, power grid, global placement and placement of one level
define physical
build/$(1)/floorplan/inputs.sha: build/$(1)/synth/inputs.sha $(2) FORCE
	@$$(call fingerprint,build/$(1)/synth/inputs.sha $(2) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/sdc/$(1).func.sdc flow/lib/views.tcl flow/lib/pins.tcl)

build/$(1)/floorplan/$(1).odb: build/$(1)/floorplan/inputs.sha | build/$(1)/synth/$(1).v $(3)
	@$$(call run_openroad,$(1),flow/$(1)/floorplan.tcl)

build/$(1)/pdn/inputs.sha: build/$(1)/floorplan/inputs.sha FORCE
	@$$(call fingerprint,build/$(1)/floorplan/inputs.sha flow/$(1)/pdn.tcl)

build/$(1)/pdn/$(1).odb: build/$(1)/pdn/inputs.sha | build/$(1)/floorplan/$(1).odb
	@$$(call run_openroad,$(1),flow/$(1)/pdn.tcl)

build/$(1)/global/inputs.sha: build/$(1)/pdn/inputs.sha FORCE
	@$$(call fingerprint,build/$(1)/pdn/inputs.sha flow/global.tcl flow/lib/scan.tcl $(wildcard flow/$(1)/scan_order.tcl))

build/$(1)/global/$(1).odb: build/$(1)/global/inputs.sha | build/$(1)/pdn/$(1).odb
	@$$(call run_openroad,$(1),flow/global.tcl,LEVEL=$(1))

build/$(1)/place/inputs.sha: build/$(1)/global/inputs.sha FORCE
	@$$(call fingerprint,build/$(1)/global/inputs.sha flow/place.tcl flow/lib/reports.tcl)

build/$(1)/place/$(1).odb: build/$(1)/place/inputs.sha | build/$(1)/global/$(1).odb
	@$$(call run_openroad,$(1),flow/place.tcl,LEVEL=$(1))
endef

TILE_VIEWS := build/tcd_tile/views/tcd_tile.lef $(foreach corner,slow typical fast,build/tcd_tile/views/tcd_tile_$(corner).lib)
$(eval $(call physical,tcd_tile,))
$(eval $(call physical,tcd_top,build/tcd_tile/views/inputs.sha,$(TILE_VIEWS)))

# Tile stages after placement. Each fingerprint covers the stage's own
# script and the stage before it, so a run restarts where a script changed.
define tile_stage
build/tcd_tile/$(1)/inputs.sha: build/tcd_tile/$(2)/inputs.sha FORCE
	@$$(call fingerprint,build/tcd_tile/$(2)/inputs.sha flow/tcd_tile/$(3).tcl $(4))

build/tcd_tile/$(1)/tcd_tile.odb: build/tcd_tile/$(1)/inputs.sha | build/tcd_tile/$(2)/tcd_tile.odb
	@$$(call run_openroad,tcd_tile,flow/tcd_tile/$(3).tcl)
endef

$(eval $(call tile_stage,clock,place,clock))
$(eval $(call tile_stage,repair,clock,repair))
$(eval $(call tile_stage,groute,repair,groute))
$(eval $(call tile_stage,antenna,groute,antenna))
$(eval $(call tile_stage,route,antenna,route,flow/lib/parasitics.tcl))
$(eval $(call tile_stage,fill,route,fill))
$(eval $(call tile_stage,eco,fill,eco,flow/lib/parasitics.tcl flow/lib/eco.tcl))

# Useful skew on the routed tile, timed on an extraction of the eco stage, as
# a probe beside the flow: the final stage reads the eco stage. Extraction
# drops the router's patches from the database that it reads, so it runs in a
# session of its own.
build/tcd_tile/skew/inputs.sha: build/tcd_tile/eco/inputs.sha FORCE
	@$(call fingerprint,build/tcd_tile/eco/inputs.sha flow/extract.tcl flow/tcd_tile/skew.tcl flow/lib/parasitics.tcl flow/lib/eco.tcl flow/lib/skew.tcl)

build/tcd_tile/skew/tcd_tile.odb: build/tcd_tile/skew/inputs.sha | build/tcd_tile/eco/tcd_tile.odb
	@$(call run_openroad,tcd_tile,flow/extract.tcl,STAGE=eco OUT=build/tcd_tile/skew/eco)
	@$(call run_openroad,tcd_tile,flow/tcd_tile/skew.tcl)

$(eval $(call tile_stage,final,eco,final,flow/lib/parasitics.tcl flow/lib/markers.tcl))

# Detailed routing is most of the tile's run and scales with threads, so its
# stages get a larger share, pinned as well. Private keeps the earlier
# stages at their own count when make builds them on the way.
ROUTE_THREADS := 8
build/tcd_tile/route/tcd_tile.odb build/tcd_tile/eco/tcd_tile.odb build/tcd_tile/skew/tcd_tile.odb \
	build/tcd_tile/final/tcd_tile.odb: private TILE_THREADS := $(ROUTE_THREADS)

# Abstract and timing models of one tile stage, one corner per session
define tile_views
build/tcd_tile/$(2)/$(3): build/tcd_tile/$(1)/inputs.sha FORCE
	@$$(call fingerprint,build/tcd_tile/$(1)/inputs.sha flow/views.tcl flow/lib/supplies.tcl)

build/tcd_tile/$(2)/tcd_tile_%.lib: build/tcd_tile/$(2)/$(3) | build/tcd_tile/$(1)/tcd_tile.odb
	@mkdir -p $$(@D)
	STAGE=$(1) OUT=$$(@D) CORNER=$$* $$(call openroad,2) flow/views.tcl > $$(@D)/views_$$*.log 2>&1 \
		|| { tail -30 $$(@D)/views_$$*.log; exit 1; }

build/tcd_tile/$(2)/tcd_tile.lef: build/tcd_tile/$(2)/tcd_tile_slow.lib
endef

# The top is placed on views of the repaired tile, before it is routed
$(eval $(call tile_views,repair,views,inputs.sha))

# The routed tile's views, with their check values timed again as tables
# over the input's slew (flow/lib/model_checks.tcl says why)
MODEL_CHECKS := flow/model_checks.tcl flow/lib/model_checks.tcl flow/lib/model_checks.py
build/tcd_tile/final/views.sha: build/tcd_tile/final/inputs.sha FORCE
	@$(call fingerprint,build/tcd_tile/final/inputs.sha flow/views.tcl flow/lib/supplies.tcl $(MODEL_CHECKS))

build/tcd_tile/final/tcd_tile_%.lib: build/tcd_tile/final/views.sha | build/tcd_tile/final/tcd_tile.odb
	STAGE=final OUT=$(@D) CORNER=$* $(call openroad,2) flow/views.tcl > $(@D)/views_$*.log 2>&1 \
		|| { tail -30 $(@D)/views_$*.log; exit 1; }
	LEVEL=tcd_tile CORNER=$* $(call openroad,2) flow/model_checks.tcl > $(@D)/model_checks_$*.log 2>&1 \
		|| { tail -30 $(@D)/model_checks_$*.log; exit 1; }
	@tail -4 $(@D)/model_checks_$*.log

build/tcd_tile/final/tcd_tile.lef: build/tcd_tile/final/tcd_tile_slow.lib

# Hand-off of the routed tile: GDS, abstract, models, netlist, parasitics and
# constraints
build/tcd_tile/final/tcd_tile.gds: build/tcd_tile/final/inputs.sha flow/lib/stream.py | build/tcd_tile/final/tcd_tile.odb
	$(PYTHON_EXE) flow/lib/stream.py --def build/tcd_tile/final/tcd_tile.def --top tcd_tile --gds $@ \
		> build/tcd_tile/final/stream.log 2>&1 || { tail -20 build/tcd_tile/final/stream.log; exit 1; }
	@tail -1 build/tcd_tile/final/stream.log

build/tcd_tile/final/tcd_tile.%.sdc: flow/sdc/tcd_tile.%.sdc | build/tcd_tile/final/tcd_tile.odb
	cp $< $@

TILE_HANDOFF := $(foreach view,tcd_tile.gds tcd_tile.lef tcd_tile_slow.lib tcd_tile_typical.lib tcd_tile_fast.lib \
	tcd_tile.func.sdc tcd_tile.shift.sdc,build/tcd_tile/final/$(view))

# Targets by level and stage
.PHONY: tile-synth tile-zero-wire tile-loop-cone tile-skew tile-floorplan tile-pdn tile-global tile-place tile-clock tile-repair tile-groute tile-antenna tile-route
.PHONY: tile-final tile-gds tile-final-views tile-views
.PHONY: top-synth top-floorplan top-pdn top-global top-place
.PHONY: all synth floorplan place views ci ci-function ci-flow check-tile check-top early-tile early-top test-flow

tile-synth: build/tcd_tile/synth/tcd_tile.v
tile-zero-wire: build/tcd_tile/synth/zero_wire.log
tile-loop-cone: build/tcd_tile/global/loop_cone.log
tile-skew: build/tcd_tile/skew/tcd_tile.odb
tile-floorplan: build/tcd_tile/floorplan/tcd_tile.odb
tile-pdn: build/tcd_tile/pdn/tcd_tile.odb
tile-global: build/tcd_tile/global/tcd_tile.odb
tile-place: build/tcd_tile/place/tcd_tile.odb
tile-clock: build/tcd_tile/clock/tcd_tile.odb
tile-repair: build/tcd_tile/repair/tcd_tile.odb
tile-groute: build/tcd_tile/groute/tcd_tile.odb
tile-antenna: build/tcd_tile/antenna/tcd_tile.odb
tile-route: build/tcd_tile/route/tcd_tile.odb
tile-final: build/tcd_tile/final/tcd_tile.odb
tile-gds: build/tcd_tile/final/tcd_tile.gds
tile-final-views: $(TILE_HANDOFF)
tile-views: $(TILE_VIEWS)
top-synth: build/tcd_top/synth/tcd_top.v
top-floorplan: build/tcd_top/floorplan/tcd_top.odb
top-pdn: build/tcd_top/pdn/tcd_top.odb
top-global: build/tcd_top/global/tcd_top.odb
top-place: build/tcd_top/place/tcd_top.odb

all: tile-final-views top-place
synth: tile-synth top-synth
floorplan: tile-floorplan top-floorplan
place: tile-place top-place
views: tile-views

# Floorplan and scan targets, and the flow's own logs
check-tile: tile-global
	$(PYTHON) flow/check_floorplan.py --level tcd_tile --odb build/tcd_tile/global/tcd_tile.odb \
		--start-odb build/tcd_tile/floorplan/tcd_tile.odb
	$(PYTHON) flow/check_logs.py build/tcd_tile/floorplan/floorplan.log build/tcd_tile/pdn/pdn.log build/tcd_tile/global/global.log

check-top: top-place
	$(PYTHON) flow/check_floorplan.py --level tcd_top --odb build/tcd_top/place/tcd_top.odb \
		--start-odb build/tcd_top/floorplan/tcd_top.odb
	$(PYTHON) flow/check_logs.py build/tcd_top/floorplan/floorplan.log build/tcd_top/pdn/pdn.log build/tcd_top/global/global.log build/tcd_top/place/place.log

# Constraints and taps before routing
early-tile: tile-global
	signoff run signoff/tcd_tile.toml --early build/tcd_tile/global/tcd_tile.odb

early-top: top-synth
	signoff run signoff/tcd_top.toml --early build/tcd_top/synth/tcd_top.v

test-flow:
	$(PYTHON) -m pytest -q tests/test_check_floorplan.py tests/test_check_logs.py

# Continuous integration: the tests, the function checks of each level and the
# tile's flow through global placement with the early sign-off of both levels,
# all side by side, and each part reports whatever the others do. CI has 15
# cores. The top's mutants are the longest part and get 7, the tile's 4, and
# the flow keeps its pinned 3 threads for global placement and one for
# synthesis or the tests. Make's job slots only have to let every part start.
.PHONY: ci-tests ci-function-top ci-function-tile
ci:
	$(MAKE) -k -j8 --output-sync=target --no-print-directory ci-tests ci-function ci-flow

ci-tests:
	$(PYTHON) -m pytest -q tests

ci-function: ci-function-top ci-function-tile

ci-function-top:
	signoff run signoff/tcd_top.toml --only lock,design,bench,coverage,mutants -j 7 --out build/ci/tcd_top

ci-function-tile:
	signoff run signoff/tcd_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/tcd_tile

ci-flow: check-tile early-tile early-top

# Further stages and checks, one fragment per area
include $(wildcard mk/*.mk)
