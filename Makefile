# Samosa-DET implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 8
export NUM_THREADS
export TMPDIR := /tmp
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
SIGNOFF ?= signoff

# RTL file lists from the design descriptions
design_files = $(shell test -f designs/$(1).json && python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
TILE_FILES := $(or $(call design_files,ssfe_tile),$(wildcard rtl/lib/clock_gate.sv rtl/tile/*.sv))
TOP_FILES := $(or $(call design_files,samosa_det),$(wildcard rtl/lib/*.sv rtl/tile/*.sv rtl/top/*.sv))

SESSION := flow/open.tcl flow/platform.tcl
PLATFORM := $(FLOW_HOME)/platforms/asap7
LEF_FILES := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GDS_FILES := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
PYTHON_EXE ?= python3
SUM := scripts/stage_sum.sh
PROGRESS := { grep -E '^[a-z0-9_ ]+:|ERROR|Error' || true; }
comma := ,

.PHONY: all tile top tile-views ci-tile check-top early-tile early-top FORCE
all: tile

# Stages of one level: $(1) design, $(2) target prefix, $(3) RTL files, $(4) floorplan, $(5) grid and
# $(6) stitch inputs, $(7) views that every stage reads, $(8) macro LEF, $(9) macro GDS, $(10) cells
# allowed without layout
define level
$(1)_SDC := constraints/$(1).sdc
$(1)_VIEWS := $(7)

# synthesis
build/$(1)/1_synth.sum: $(3) flow/synth.tcl flow/platform.tcl FORCE
	@$(SUM) $$@ flow/$(1).tcl design,synthesis $$(filter-out FORCE,$$^)
build/$(1)/1_synth.v: build/$(1)/1_synth.sum
	@mkdir -p $$(@D)/logs
	DESIGN=$(1) OUT=$$(@D) FILES="$(3)" $(YOSYS) -l $$(@D)/logs/1_synth.log -q -c flow/synth.tcl
	@grep -E 'cells$$$$|Chip area' $$(@D)/synth_stat.txt

# floorplan, taps, power grid, scan, global placement, repair and detailed placement
$$(eval $$(call stage,$(1),2_floorplan,1_synth.v,floorplan,flow/floorplan.tcl $$($(1)_SDC) $(4)))
$$(eval $$(call stage,$(1),3_taps,2_floorplan.odb,taps,flow/taps.tcl))
$$(eval $$(call stage,$(1),4_pdn,3_taps.odb,power grid,flow/pdn.tcl $(5)))
$$(eval $$(call stage,$(1),5_scan,4_pdn.odb,scan,flow/scan.tcl scripts/scan_swap.tcl))
$$(eval $$(call stage,$(1),6_place,5_scan.odb,scan$$(comma)placement,flow/place.tcl $(6) $$($(1)_SDC)))
$$(eval $$(call stage,$(1),7_place,6_place.odb,placement,flow/repair.tcl $$($(1)_SDC)))

# clock tree, global route and detailed route, timed at the slow and fast corners, and the post-route ECO
# and the final report at all three sign-off corners, so that the ECO finds and repairs a miss at TT as
# one at SS or FF. The second ECO stage runs one more round on the first one's result, with the margins
# of a later round, where that result still misses; its nets rerouted in the first round's clean-up can
# break a limit that the first round's repair did not see.
$$(eval $$(call stage,$(1),8_cts,7_place.odb,clock tree,flow/cts.tcl flow/session.tcl flow/setup_repair.tcl flow/hold_shift.tcl flow/cts_legalize.tcl scripts/macro_clock_taps.tcl scripts/clock_cells.tcl scripts/clock_trunk.tcl scripts/clock_leaves.tcl scripts/clock_balance.tcl $$($(1)_SDC) constraints/$(1)_shift.sdc,CORNERS="ss ff"))
$$(eval $$(call stage,$(1),9_groute,8_cts.odb,clock tree$$(comma)routing,flow/groute.tcl flow/session.tcl flow/setup_repair.tcl flow/groute_leaves.tcl flow/hold_shift.tcl flow/groute_legalize.tcl scripts/clock_cells.tcl scripts/clock_leaves.tcl $$($(1)_SDC) constraints/$(1)_shift.sdc,CORNERS="ss ff"))
$$(eval $$(call stage,$(1),10_droute,9_groute.odb,routing,flow/droute.tcl $$($(1)_SDC),CORNERS="ss ff"))
$$(eval $$(call stage,$(1),11_eco,10_droute.odb,routing$$(comma)eco,flow/eco.tcl flow/session.tcl flow/setup_repair.tcl flow/eco_mode.tcl flow/eco_time.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/eco_clean.tcl flow/extract.tcl scripts/tile_balance.tcl scripts/clock_cells.tcl $$($(1)_SDC) constraints/$(1)_shift.sdc,CORNERS="ss tt ff"))
$$(eval $$(call stage,$(1),12_eco,11_eco.odb,routing$$(comma)eco,flow/eco.tcl flow/session.tcl flow/setup_repair.tcl flow/eco_mode.tcl flow/eco_time.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/eco_clean.tcl flow/extract.tcl scripts/tile_balance.tcl scripts/clock_cells.tcl $$($(1)_SDC) constraints/$(1)_shift.sdc,CORNERS="ss tt ff" ECO_STAGE=12_eco ECO_SOURCE=11_eco ECO_EXTRA_ROUNDS=1))
$$(eval $$(call stage,$(1),final,12_eco.odb,routing,flow/finish.tcl $$($(1)_SDC),CORNERS="ss tt ff"))
build/$(1)/final.gds: build/$(1)/final.odb scripts/gds.py
	LEF_FILES="$$(LEF_FILES) $(8)" GDS_FILES="$$(GDS_FILES) $(9)" ALLOW_EMPTY='$(10)' \
	  $$(PYTHON_EXE) scripts/gds.py build/$(1)/final.def $$@ $(1) 2>&1 | tee build/$(1)/logs/gds.log | $$(PROGRESS)

$(2)-synth: build/$(1)/1_synth.v
$(2)-floorplan: build/$(1)/2_floorplan.odb
$(2)-gpl: build/$(1)/6_place.odb
$(2)-place: build/$(1)/7_place.odb
$(2)-cts: build/$(1)/8_cts.odb
$(2)-groute: build/$(1)/9_groute.odb
$(2)-droute: build/$(1)/10_droute.odb
$(2)-eco: build/$(1)/12_eco.odb
$(2)-route: build/$(1)/final.odb
$(2)-gds: build/$(1)/final.gds
.PHONY: $(2)-synth $(2)-floorplan $(2)-gpl $(2)-place $(2)-cts $(2)-groute $(2)-droute $(2)-eco $(2)-route $(2)-gds
endef

# One OpenROAD stage: $(1) design, $(2) stage, $(3) input, $(4) settings sections, $(5) scripts, $(6) environment
define stage
build/$(1)/$(2).sum: build/$(1)/$(3) $(5) $$(SESSION) $$($(1)_VIEWS) FORCE
	@$$(SUM) $$@ flow/$(1).tcl "design,$(4)" $$(filter-out FORCE,$$^)
build/$(1)/$(2).odb: build/$(1)/$(2).sum
	@mkdir -p $$(@D)/logs
	DESIGN=$(1) OUT=$$(@D) $(6) $$(OPENROAD) $(firstword $(5)) 2>&1 | tee $$(@D)/logs/$(2).log | $$(PROGRESS)
endef

# path tile
$(eval $(call level,ssfe_tile,tile,$(TILE_FILES),flow/tile_outline.tcl flow/tile_pins.tcl,flow/tile_pdn.tcl,scripts/scan_stitch.tcl,,,,^$$$$))
tile: tile-place
build/ssfe_tile/ssfe_tile.pins: build/ssfe_tile/2_floorplan.odb
build/ssfe_tile/ssfe_tile.chains: build/ssfe_tile/6_place.odb

# tile views for the top, one corner a session, from the routed tile unless another stage is named
TILE_VIEW_SOURCE ?= final
TILE_VIEWS := build/ssfe_tile/views/ssfe_tile.lef build/ssfe_tile/views/ssfe_tile_ss.lib build/ssfe_tile/views/ssfe_tile_tt.lib \
  build/ssfe_tile/views/ssfe_tile_ff.lib
build/ssfe_tile/views_%.sum: build/ssfe_tile/$(TILE_VIEW_SOURCE).odb flow/views.tcl $(ssfe_tile_SDC) $(SESSION) FORCE
	@$(SUM) $@ flow/ssfe_tile.tcl design,views $(filter-out FORCE,$^)
build/ssfe_tile/views/ssfe_tile_%.lib: build/ssfe_tile/views_%.sum
	@mkdir -p $(@D)
	DESIGN=ssfe_tile OUT=build/ssfe_tile SOURCE=$(TILE_VIEW_SOURCE) CORNERS=$* $(OPENROAD) flow/views.tcl 2>&1 \
	  | tee build/ssfe_tile/logs/views_$*.log | $(PROGRESS)
build/ssfe_tile/views/ssfe_tile.lef: build/ssfe_tile/views/ssfe_tile_ss.lib
.PRECIOUS: build/ssfe_tile/views_%.sum
tile-views: $(TILE_VIEWS)

# detector top
$(eval $(call level,samosa_det,top,$(TOP_FILES),flow/top_outline.tcl flow/top_macros.tcl flow/top_pins.tcl,flow/top_pdn.tcl,scripts/top_scan_stitch.tcl scripts/port_registers.tcl scripts/block_registers.tcl build/ssfe_tile/ssfe_tile.chains,$(TILE_VIEWS),$(PLATFORM)/lef/fakeram_256x64.lef build/ssfe_tile/views/ssfe_tile.lef,build/ssfe_tile/final.gds,^fakeram_256x64$$$$))
top: top-place

# layout pictures of a placed or routed level, for review
build/%/picture.png: build/%/7_place.odb scripts/layout_boxes.tcl scripts/layout_image.py
	DESIGN=$* ODB=$< BOXES=build/$*/picture.boxes $(OPENROAD) scripts/layout_boxes.tcl > /dev/null
	PICTURE_SKIP=pin,strap_M7,strap_M8,strap_M9 $(PYTHON_EXE) scripts/layout_image.py build/$*/picture.boxes $@ 1600
build/%/routed.png: build/%/final.odb scripts/layout_boxes.tcl scripts/layout_image.py
	DESIGN=$* ODB=$< BOXES=build/$*/routed.boxes $(OPENROAD) scripts/layout_boxes.tcl > /dev/null
	PICTURE_SKIP=pin,strap_M7,strap_M8,strap_M9 $(PYTHON_EXE) scripts/layout_image.py build/$*/routed.boxes $@ 1600

# CI gate on the tile: placed, constrained, legal and supplied, and true to the floorplan and scan targets
ci-tile: build/ssfe_tile/7_place.odb
	DESIGN=ssfe_tile ODB=$< $(OPENROAD) scripts/check_flow.tcl 2>&1 | tee build/ssfe_tile/logs/check_flow.log | grep '^check'
	DESIGN=ssfe_tile ODB=$< PINS=build/ssfe_tile/ssfe_tile.pins $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee build/ssfe_tile/logs/check_floorplan.log | grep '^check'

# the same checks on the placed top
check-top: build/samosa_det/7_place.odb
	DESIGN=samosa_det ODB=$< $(OPENROAD) scripts/check_flow.tcl 2>&1 | tee build/samosa_det/logs/check_flow.log | grep '^check'
	DESIGN=samosa_det ODB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee build/samosa_det/logs/check_floorplan.log | grep '^check'

# sign-off's constraint and tap checks before routing
early-tile: build/ssfe_tile/7_place.odb
	$(SIGNOFF) run signoff/ssfe_tile.toml --early $< --out build/ssfe_tile/early -j $(NUM_THREADS)
early-top: build/samosa_det/1_synth.v
	$(MAKE) tile-views TILE_VIEW_SOURCE=7_place
	$(SIGNOFF) run signoff/samosa_det.toml --early $< --out build/samosa_det/early -j $(NUM_THREADS)

# functional sign-off groups that CI runs at both levels
SIGNOFF_CI := lock,design,bench,coverage,mutants
ci-function:
	$(SIGNOFF) run signoff/ssfe_tile.toml --only $(SIGNOFF_CI) --out build/ci/ssfe_tile -j $(NUM_THREADS)
	$(SIGNOFF) run signoff/samosa_det.toml --only $(SIGNOFF_CI) --out build/ci/samosa_det -j $(NUM_THREADS)

# model self-test and the four-state reset run
ci-model:
	python3 model/selftest.py
check-four-state:
	scripts/check_four_state.sh designs/samosa_det.json

# cycle-by-cycle trace of the workload's worst vector against the latency bound
LATENCY_TRACE_FLAGS ?=
latency-trace:
	python3 scripts/latency_trace.py $(LATENCY_TRACE_FLAGS)
.PHONY: latency-trace

# everything CI runs on a landing
CI_TARGETS := ci-model ci-function check-four-state ci-tile early-tile early-top
ci: $(CI_TARGETS)
ci-targets:
	@echo $(CI_TARGETS)
.PHONY: ci ci-targets ci-function ci-model check-four-state

# supply feed points of the top for sign-off's IR drop, written from its power grid
feed-points: build/samosa_det/4_pdn.odb scripts/feed_points.tcl
	DESIGN=samosa_det OUT=build/samosa_det ODB=$< FEED_POINTS=signoff/samosa_det.feed.toml \
	  $(OPENROAD) scripts/feed_points.tcl | $(PROGRESS)
.PHONY: feed-points

# top views for chip integration, one corner a session
TOP_VIEWS := build/samosa_det/views/samosa_det.lef build/samosa_det/views/samosa_det_ss.lib \
  build/samosa_det/views/samosa_det_tt.lib build/samosa_det/views/samosa_det_ff.lib
build/samosa_det/views_%.sum: build/samosa_det/final.odb flow/views.tcl $(samosa_det_SDC) $(SESSION) $(TILE_VIEWS) FORCE
	@$(SUM) $@ flow/samosa_det.tcl design $(filter-out FORCE,$^)
build/samosa_det/views/samosa_det_%.lib: build/samosa_det/views_%.sum
	@mkdir -p $(@D)
	DESIGN=samosa_det OUT=build/samosa_det SOURCE=final CORNERS=$* $(OPENROAD) flow/views.tcl 2>&1 \
	  | tee build/samosa_det/logs/views_$*.log | $(PROGRESS)
build/samosa_det/views/samosa_det.lef: build/samosa_det/views/samosa_det_ss.lib
.PRECIOUS: build/samosa_det/views_%.sum
top-views: $(TOP_VIEWS)

# hand-off constraints of each level, mode and corner, in plain SDC from the routed database
define handoff_sdc
build/$(1)/handoff/$(1)_$(2)_$(3).sdc: build/$(1)/final.odb flow/handoff_sdc.tcl \
  constraints/$(1).sdc constraints/$(1)_shift.sdc $$(SESSION) $$($(1)_VIEWS)
	DESIGN=$(1) OUT=build/$(1) MODE=$(2) CORNERS=$(3) $$(OPENROAD) flow/handoff_sdc.tcl 2>&1 \
	  | tee build/$(1)/logs/handoff_$(2)_$(3).log | $$(PROGRESS)
HANDOFF_SDC += build/$(1)/handoff/$(1)_$(2)_$(3).sdc
endef
$(foreach level,ssfe_tile samosa_det,$(foreach mode,func shift,$(foreach corner,ss tt ff,\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))
handoff-sdc: $(HANDOFF_SDC)
.PHONY: handoff-sdc

# hand-off views of both levels in one folder each
HANDOFF := build/handoff
handoff: tile-views top-views handoff-sdc build/ssfe_tile/final.gds build/samosa_det/final.gds
	for level in ssfe_tile samosa_det; do \
	  mkdir -p $(HANDOFF)/$$level && \
	  cp build/$$level/final.gds $(HANDOFF)/$$level/$$level.gds && \
	  cp build/$$level/final.v $(HANDOFF)/$$level/$$level.v && \
	  cp build/$$level/final.spef $(HANDOFF)/$$level/$$level.spef && \
	  cp build/$$level/views/$$level.lef build/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/ && \
	  cp build/$$level/handoff/$${level}_*.sdc $(HANDOFF)/$$level/ && \
	  cp build/$$level/$$level.pins build/$$level/$$level.chains $(HANDOFF)/$$level/ || exit 1; \
	done
	ls -l $(HANDOFF)/*
.PHONY: top-views handoff

# project's own checks on the routed levels
TILE_DB := build/ssfe_tile/final.odb
TOP_DB := build/samosa_det/final.odb
check-scan-tile: $(TILE_DB)
	python3 scripts/check_scan_shift.py --design ssfe_tile --odb $< --chains build/ssfe_tile/ssfe_tile.chains
check-scan-top: $(TOP_DB) $(TILE_DB)
	python3 scripts/check_scan_shift.py --design samosa_det --odb $< --chains build/samosa_det/samosa_det.chains \
	  --tile-odb $(TILE_DB) --threads 3
check-vt: $(TILE_DB) $(TOP_DB)
	python3 scripts/check_vt_share.py ssfe_tile=$(TILE_DB) samosa_det=$(TOP_DB)
check-clock-tree: $(TILE_DB) $(TOP_DB)
	python3 scripts/check_clock_tree.py --tile-odb $(TILE_DB) --top-odb $(TOP_DB) \
	  --tile-spef build/ssfe_tile/final.spef --top-spef build/samosa_det/final.spef
check-channels: $(TOP_DB)
	ODB=$< $(OPENROAD) -threads 1 scripts/check_channels.tcl
check-flat-timing: $(TILE_DB) $(TOP_DB) build/samosa_det/handoff/samosa_det_func_ss.sdc \
  build/samosa_det/handoff/samosa_det_func_ff.sdc
	python3 scripts/check_flat_timing.py
OWN_CHECKS := check-four-state check-scan-tile check-scan-top check-vt check-clock-tree check-channels check-flat-timing \
  ci-tile check-top
own-checks: $(OWN_CHECKS)
.PHONY: own-checks $(OWN_CHECKS)

# whole sign-off of both levels from a clean checkout, then the own checks and the hand-off views
# Every part runs even after a failing one, and the target fails if any part failed. A release run takes
# SIGNOFF_FLAGS=--release, which allows no open item. The tile's sign-off runs beside the top's stages, on
# threads of its own, and the top's sign-off after it, whose levels check reads the tile's result, beside
# the own checks and the hand-off, one at a time.
SIGNOFF_FLAGS ?=
TILE_SIGNOFF_THREADS ?= 2
signoff-tile: tile-gds tile-views
	$(SIGNOFF) run signoff/ssfe_tile.toml -j $(TILE_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/ssfe_tile/logs/signoff.log 2>&1; \
	echo $$? > build/ssfe_tile/signoff.status; \
	tail -1 build/ssfe_tile/logs/signoff.log
signoff: signoff-tile top-gds
	status=0; \
	cat build/ssfe_tile/logs/signoff.log; \
	test "$$(cat build/ssfe_tile/signoff.status)" = 0 || status=1; \
	$(SIGNOFF) run signoff/samosa_det.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) > build/samosa_det/logs/signoff.log 2>&1 & \
	top=$$!; \
	$(MAKE) -k -j1 own-checks handoff || status=1; \
	wait $$top || status=1; \
	cat build/samosa_det/logs/signoff.log; \
	exit $$status
.PHONY: signoff signoff-tile
