# Kopje-RTC implementation flow. Stages rerun when the content of their inputs changes (MD5 stamps under build/).

LEVEL ?= rtc_slice
THREADS ?= 8
PYTHON ?= python3
export TMPDIR ?= /tmp

LEVELS := rtc_slice kopje_rtc
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of: $(LEVELS))
endif

design_json = $(if $(filter kopje_rtc,$(1)),design.json,designs/$(1).json)
stamp = $(PYTHON) flow/stamp.py
openroad = LEVEL=$(1) THREADS=$(THREADS) openroad -no_init -threads $(THREADS) -exit $(2) > build/$(1)/logs/$(3).log 2>&1 \
  || { tail -n 30 build/$(1)/logs/$(3).log; exit 1; }

.PHONY: tech synth synth-timing floorplan pdn place place-check cts global-route route finish eco slice-place top-place slice-final top-final \
  slice-views ci signoff clean FORCE
.SECONDARY:
.SECONDEXPANSION:
.DELETE_ON_ERROR:

tech: build/tech/tech.tcl
synth: build/$(LEVEL)/1_synth.v
floorplan: build/$(LEVEL)/2_floorplan.odb
pdn: build/$(LEVEL)/3_pdn.odb
place: build/$(LEVEL)/4_place.odb
cts: build/$(LEVEL)/5_1_cts.odb
global-route: build/$(LEVEL)/5_2_global_route.odb
route: build/$(LEVEL)/5_2_route.odb
finish: build/$(LEVEL)/6_final.gds
eco: build/$(LEVEL)/eco/6_final.gds
slice-place: build/rtc_slice/4_place.odb
top-place: build/kopje_rtc/4_place.odb
slice-final: build/rtc_slice/6_final.gds
top-final: build/kopje_rtc/6_final.gds
synth-timing: build/$(LEVEL)/reports/synth/timing.rpt

# Technology
build/tech/.tech.md5: FORCE
	@$(stamp) $@ flow/tech_setup.py flow/tech/dont_use.txt flow/tech/layer_rc.csv --text "FLOW_HOME=$(FLOW_HOME)"

build/tech/tech.tcl: build/tech/.tech.md5
	$(PYTHON) flow/tech_setup.py

# Synthesis
build/%/.synth.md5: build/tech/.tech.md5 FORCE
	@$(stamp) $@ --design $(call design_json,$*) flow/synth.tcl flow/synth_report.py flow/settings/$*.tcl build/tech/.tech.md5

build/%/1_synth.v: build/%/.synth.md5 build/tech/tech.tcl
	@mkdir -p build/$*/logs
	LEVEL=$* yosys -c flow/synth.tcl > build/$*/logs/1_synth.log 2>&1 || { tail -n 30 build/$*/logs/1_synth.log; exit 1; }
	@grep -A1 "^Flat netlist" build/$*/reports/synth/cells.rpt

build/%/reports/synth/timing.rpt: build/%/1_synth.v flow/synth_timing.tcl sdc/%.func.sdc
	LEVEL=$* sta -no_splash -exit flow/synth_timing.tcl > build/$*/logs/synth_timing.log 2>&1 || { tail -n 30 build/$*/logs/synth_timing.log; exit 1; }
	@tail -n 1 build/$*/logs/synth_timing.log

# Floorplan, with scan flops swapped in
build/%/.floorplan.md5: build/%/1_synth.v $$(if $$(filter kopje_rtc,$$*),$$(slice_views)) FORCE
	@$(stamp) $@ build/$*/1_synth.v build/tech/.tech.md5 flow/common.tcl flow/scan.tcl flow/floorplan.tcl \
	  $(wildcard flow/floorplan_*.tcl) flow/settings/$*.tcl sdc/$*.func.sdc \
	  $(if $(filter kopje_rtc,$*),$(slice_views))

build/%/2_floorplan.odb: build/%/.floorplan.md5
	$(call openroad,$*,flow/floorplan.tcl,2_floorplan)

# Power grid
build/%/.pdn.md5: build/%/2_floorplan.odb FORCE
	@$(stamp) $@ build/$*/2_floorplan.odb flow/common.tcl flow/pdn.tcl $(if $(filter kopje_rtc,$*),flow/pdn_top.tcl) flow/settings/$*.tcl

build/%/3_pdn.odb: build/%/.pdn.md5
	$(call openroad,$*,flow/pdn.tcl,3_pdn)

# Placement, with scan chains stitched
build/%/.place.md5: build/%/3_pdn.odb FORCE
	@$(stamp) $@ build/$*/3_pdn.odb flow/common.tcl flow/scan.tcl flow/place.tcl flow/settings/$*.tcl \
	  $(wildcard flow/place_*.tcl) sdc/$*.func.sdc build/tech/.tech.md5

build/%/4_place.odb: build/%/.place.md5
	$(call openroad,$*,flow/place.tcl,4_place)

# Clock tree, with setup and hold repair at the slow and fast corners
top_views = $(if $(filter kopje_rtc,$(1)),$(slice_views))

build/%/.cts.md5: build/%/4_place.odb $$(call top_views,$$*) FORCE
	@$(stamp) $@ build/$*/4_place.odb build/tech/.tech.md5 flow/common.tcl flow/report.tcl flow/cts.tcl \
	  flow/settings/$*.tcl sdc/$*.func.sdc $(call top_views,$*) $(if $(filter kopje_rtc,$*),flow/cts_delay.tcl flow/cts_scan.tcl flow/scan.tcl flow/hold_top.tcl)

build/%/5_1_cts.odb: build/%/.cts.md5
	$(call openroad,$*,flow/cts.tcl,5_1_cts)

# Global route with repair, then detailed route, each with its own database
# ROUTE_CONGESTION_ITERATIONS, ROUTE_END_ITERATION and ROUTE_HOLD_MARGIN, when given, stand in for the
# settings of the level that LEVEL names, and ROUTE_REPAIR=0 skips its repair on the global route. They
# apply to that level alone: the top's limits once rebuilt the slice's route stage with them, since
# make top-final checks the slice's stages too (run 22).
ROUTE_CONGESTION_ITERATIONS ?=
ROUTE_END_ITERATION ?=
ROUTE_HOLD_MARGIN ?=
ROUTE_REPAIR ?=
route_limits = $(if $(filter $(1),$(LEVEL)),$(if $(filter global,$(2)),$(if $(ROUTE_CONGESTION_ITERATIONS)$(ROUTE_HOLD_MARGIN)$(ROUTE_REPAIR),--text \
  "congestion=$(ROUTE_CONGESTION_ITERATIONS) hold=$(ROUTE_HOLD_MARGIN) repair=$(ROUTE_REPAIR)"),$(if $(ROUTE_END_ITERATION),--text \
  "end=$(ROUTE_END_ITERATION)")))
# make puts command-line variables into every recipe's environment, so the other level gets them blank
route_env = $(if $(filter $(1),$(LEVEL)),ROUTE_CONGESTION_ITERATIONS=$(ROUTE_CONGESTION_ITERATIONS) \
  ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) ROUTE_REPAIR=$(ROUTE_REPAIR),\
  ROUTE_CONGESTION_ITERATIONS= ROUTE_END_ITERATION= ROUTE_HOLD_MARGIN= ROUTE_REPAIR=)

build/%/.global_route.md5: build/%/5_1_cts.odb FORCE
	@$(stamp) $@ build/$*/5_1_cts.odb build/tech/.tech.md5 flow/common.tcl flow/report.tcl flow/global_route.tcl \
	  flow/settings/$*.tcl sdc/$*.func.sdc $(call top_views,$*) $(if $(filter kopje_rtc,$*),flow/route_top.tcl flow/hold_top.tcl) \
	  $(call route_limits,$*,global)

build/%/5_2_global_route.odb: build/%/.global_route.md5
	$(call route_env,$*) $(call openroad,$*,flow/global_route.tcl,5_2_global_route)

build/%/.route.md5: build/%/5_2_global_route.odb FORCE
	@$(stamp) $@ build/$*/5_2_global_route.odb flow/common.tcl flow/report.tcl flow/route.tcl flow/reserved_tracks.tcl \
	  flow/settings/$*.tcl \
	  $(call route_limits,$*,detailed)

build/%/5_2_route.odb: build/%/.route.md5
	$(call route_env,$*) $(call openroad,$*,flow/route.tcl,5_2_route)

# Fill, extraction, final timing, hand-off files and GDS
# The top's GDS takes in the slice's GDS, by default from the stage that its views come from. With views
# from the slice's clock tree the top starts before the slice is routed, and SLICE_GDS_FROM names the
# slice's final layout.
SLICE_GDS_FROM ?= $(SLICE_VIEWS_FROM)
slice_gds = build/rtc_slice/$(SLICE_GDS_FROM).gds
top_gds = $(if $(filter kopje_rtc,$(1)),$(wildcard $(slice_gds)) --text "slice_gds=$(slice_gds)")

build/%/.finish.md5: build/%/5_2_route.odb FORCE
	@$(stamp) $@ build/$*/5_2_route.odb build/tech/.tech.md5 flow/common.tcl flow/report.tcl flow/finish.tcl \
	  flow/settings/$*.tcl sdc/$*.func.sdc $(call top_views,$*) $(call top_gds,$*)

build/%/6_final.odb build/%/6_final.gds: build/%/.finish.md5
	SLICE_GDS=$(slice_gds) $(call openroad,$*,flow/finish.tcl,6_final)

# ECO on the final database, into build/<level>/eco/. ECO_SPEF_DIR names sign-off's parasitics
# (CORNER.spef); without it the ECO extracts its own.
ECO_SPEF_DIR ?=
build/%/eco/.eco.md5: build/%/6_final.odb FORCE
	@$(stamp) $@ build/$*/6_final.odb build/tech/.tech.md5 flow/common.tcl flow/report.tcl flow/eco.tcl flow/reserved_tracks.tcl \
	  flow/settings/$*.tcl sdc/$*.func.sdc $(call top_views,$*) \
	  $(wildcard $(ECO_SPEF_DIR)/*.spef) --text "spef=$(ECO_SPEF_DIR)"

build/%/eco/5_2_route.odb: build/%/eco/.eco.md5
	ECO_SPEF_DIR=$(ECO_SPEF_DIR) $(call openroad,$*,flow/eco.tcl,eco)

build/%/eco/6_final.gds: build/%/eco/5_2_route.odb build/%/.finish.md5
	BUILD_DIR=build/$*/eco $(call openroad,$*,flow/finish.tcl,eco_final)

# Slice views for the top, one session a corner, from the stage that SLICE_VIEWS_FROM names
SLICE_VIEWS_FROM ?= 4_place
slice_views := build/rtc_slice/views/rtc_slice.lef $(foreach corner,SS TT FF,build/rtc_slice/views/rtc_slice_$(corner).lib)
slice-views: $(slice_views)

# A final stage (6_final, or eco/6_final after the ECO) is built by its GDS rule, placement and the clock
# tree by their databases. The abstract's M6 obstructions are checked against the slice's GDS, so only
# views from a final stage get the check: placement and the tree have no signal wires on M6.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
abstract_m6_check = $(KLAYOUT_PYTHON) scripts/abstract_m6_check.py
slice_views_source = build/rtc_slice/$(SLICE_VIEWS_FROM)$(if $(filter 4_place 5_1_cts,$(SLICE_VIEWS_FROM)),.odb,.gds)

build/rtc_slice/.views.md5: $(slice_views_source) FORCE
	@$(stamp) $@ build/rtc_slice/$(SLICE_VIEWS_FROM).odb build/tech/.tech.md5 flow/common.tcl flow/abstract.tcl \
	  flow/settings/rtc_slice.tcl sdc/rtc_slice.func.sdc scripts/abstract_m6_check.py --text "from=$(SLICE_VIEWS_FROM)"

build/rtc_slice/views/rtc_slice.lef: build/rtc_slice/.views.md5
	@mkdir -p $(@D)
	ABSTRACT_SOURCE=$(SLICE_VIEWS_FROM) ABSTRACT_VIEW=lef $(call openroad,rtc_slice,flow/abstract.tcl,views_lef)
	mv build/rtc_slice/rtc_slice.lef $@
	$(if $(filter %.gds,$(slice_views_source)),$(abstract_m6_check) $@ $(slice_views_source) || { rm -f $@; exit 1; })

build/rtc_slice/views/rtc_slice_%.lib: build/rtc_slice/.views.md5
	@mkdir -p $(@D)
	ABSTRACT_SOURCE=$(SLICE_VIEWS_FROM) ABSTRACT_VIEW=lib CORNER=$* $(call openroad,rtc_slice,flow/abstract.tcl,views_$*)
	mv build/rtc_slice/rtc_slice_$*.lib $@
	mv build/rtc_slice/rtc_slice_$*.latency $(@D)/rtc_slice_$*.latency

# Hand-off views of both levels (make views), from their final layouts
include flow/views.mk

# Continuous integration: sources and bench, the slice through placement, and each level's constraints
# Checks of a placed level that stop the flow: constraints, unconstrained endpoints, macros, supply pins,
# then the floorplan and scan targets
place-check: build/$(LEVEL)/4_place.odb
	$(call openroad,$(LEVEL),flow/check_place.tcl,check_place)
	$(call openroad,$(LEVEL),scripts/check_floorplan.tcl,check_floorplan)
	@tail -n 1 build/$(LEVEL)/logs/check_floorplan.log

# The README's test command, which continuous integration runs on a clean checkout
SIGNOFF_OUT := build/signoff
ci:
	$(PYTHON) model/test_rtc_model.py
	tests/unit/run_all.sh
	tests/formal/run.sh build/formal
	tests/scan/run.sh build/scan_tests
	signoff run signoff/rtc_slice.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_rtc_slice
	signoff run signoff/kopje_rtc.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_kopje_rtc
	$(MAKE) place-check LEVEL=rtc_slice THREADS=$(THREADS)
	signoff run signoff/rtc_slice.toml --early build/rtc_slice/4_place.odb --out $(SIGNOFF_OUT)/ci_rtc_slice_early
	$(MAKE) slice-views THREADS=$(THREADS)
	$(MAKE) synth LEVEL=kopje_rtc THREADS=$(THREADS)
	signoff run signoff/kopje_rtc.toml --early build/kopje_rtc/1_synth.v --out $(SIGNOFF_OUT)/ci_kopje_rtc_early

# Sign-off from a clean checkout: the slice to GDS with its hold ECO and its views from that layout, then
# the slice's sign-off and own checks on SIGNOFF_THREADS beside the top's flow on THREADS, then the top's
# (scripts/signoff_levels.sh). Each thread count is pinned, so a rerun repeats exactly.
SIGNOFF_THREADS ?= 4
signoff:
	$(MAKE) eco LEVEL=rtc_slice THREADS=$(THREADS)
	$(MAKE) slice-views SLICE_VIEWS_FROM=eco/6_final THREADS=$(THREADS)
	THREADS=$(THREADS) SIGNOFF_THREADS=$(SIGNOFF_THREADS) scripts/signoff_levels.sh

clean:
	rm -rf build/tech $(addprefix build/,$(LEVELS))

FORCE:
