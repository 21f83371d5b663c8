# Hand-off views of each level from its final layout, into build/views/<level>/. make signoff does not build
# them, and they build nothing of the flow: each level's final stage must be there already.

VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift

# Final stage of each level, as make signoff builds it: the slice after its ECO, the top from finishing
VIEWS_FROM_rtc_slice ?= eco/6_final
VIEWS_FROM_kopje_rtc ?= 6_final

# The slice's abstract leaves its reserved M6 tracks open, as the top's routing copy does (flow/abstract.tcl)
views_reserved_m6 := rtc_slice

views_openroad = LEVEL=$(1) THREADS=$(THREADS) VIEWS_SOURCE=build/$(1)/$(VIEWS_FROM_$(1)) VIEWS_DIR=build/views/$(1) \
  $(2) openroad -no_init -threads $(THREADS) -exit flow/views.tcl > build/views/$(1)/logs/$(3).log 2>&1 \
  || { tail -n 30 build/views/$(1)/logs/$(3).log; exit 1; }

.PHONY: views $(addprefix views-,$(LEVELS))
views: $(addprefix views-,$(LEVELS))

define views_level
views-$(1): build/views/$(1)/manifest.tsv

# Everything that a view is made from. The stamp fails while the final database or its parasitics are
# missing, and the GDS view fails without its GDS.
build/views/$(1)/.views.md5: FORCE
	@mkdir -p build/views/$(1)/logs build/views/$(1)/checks
	@$$(stamp) $$@ $(addprefix build/$(1)/$(VIEWS_FROM_$(1)),.odb $(foreach corner,$(VIEWS_CORNERS),.$(corner).spef)) \
	  $$(wildcard build/$(1)/$(VIEWS_FROM_$(1)).gds) \
	  build/tech/.tech.md5 flow/common.tcl flow/abstract.tcl flow/views.tcl flow/settings/$(1).tcl \
	  scripts/views_timing.tcl scripts/views_sdc_check.tcl scripts/views_manifest.py \
	  $(foreach mode,$(VIEWS_MODES),sdc/$(1).$(mode).sdc) $(call top_views,$(1)) --text "from=$(VIEWS_FROM_$(1))"

build/views/$(1)/$(1).gds: build/views/$(1)/.views.md5
	cp build/$(1)/$(VIEWS_FROM_$(1)).gds $$@

build/views/$(1)/$(1).v build/views/$(1)/$(1).pg.v &: build/views/$(1)/.views.md5
	$$(call views_openroad,$(1),VIEWS_STEP=netlist,netlist)

build/views/$(1)/$(1).lef: build/views/$(1)/.views.md5
ifneq ($(filter $(1),$(views_reserved_m6)),)
	LEVEL=$(1) THREADS=$(THREADS) BUILD_DIR=$(patsubst %/,%,$(dir build/$(1)/$(VIEWS_FROM_$(1)))) \
	  ABSTRACT_SOURCE=$(notdir $(VIEWS_FROM_$(1))) ABSTRACT_VIEW=lef openroad -no_init -threads $(THREADS) \
	  -exit flow/abstract.tcl > build/views/$(1)/logs/lef.log 2>&1 || { tail -n 30 build/views/$(1)/logs/lef.log; exit 1; }
	mv $(dir build/$(1)/$(VIEWS_FROM_$(1)))$(1).lef $$@
	$$(abstract_m6_check) $$@ build/$(1)/$(VIEWS_FROM_$(1)).gds || { rm -f $$@; exit 1; }
else
	$$(call views_openroad,$(1),VIEWS_STEP=lef,lef)
endif

build/views/$(1)/$(1)_%.lib: build/views/$(1)/.views.md5
	$$(call views_openroad,$(1),VIEWS_STEP=lib CORNER=$$*,lib_$$*)

build/views/$(1)/$(1)_%.spef: build/views/$(1)/.views.md5
	cp build/$(1)/$(VIEWS_FROM_$(1)).$$*.spef $$@

# SDC for one mode and corner, with the project SDC's slacks on the database beside it
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),
build/views/$(1)/$(1).$(mode).$(corner).sdc build/views/$(1)/checks/$(1).$(mode).$(corner).reference &: \
  build/views/$(1)/.views.md5
	$$(call views_openroad,$(1),VIEWS_STEP=sdc MODE=$(mode) CORNER=$(corner),sdc_$(mode)_$(corner))

build/views/$(1)/checks/$(1).$(mode).$(corner).pass: build/views/$(1)/$(1).$(mode).$(corner).sdc \
  build/views/$(1)/checks/$(1).$(mode).$(corner).reference build/views/$(1)/$(1).v build/views/$(1)/$(1)_$(corner).spef
	LEVEL=$(1) VIEWS_NETLIST=build/views/$(1)/$(1).v VIEWS_SPEF=build/views/$(1)/$(1)_$(corner).spef \
	  VIEWS_SDC=build/views/$(1)/$(1).$(mode).$(corner).sdc \
	  VIEWS_REFERENCE=build/views/$(1)/checks/$(1).$(mode).$(corner).reference \
	  VIEWS_SLACKS=build/views/$(1)/checks/$(1).$(mode).$(corner).slacks \
	  sta -no_splash -threads $(THREADS) -exit scripts/views_sdc_check.tcl > build/views/$(1)/logs/check_$(mode)_$(corner).log 2>&1 \
	  || { grep -v "^Warning" build/views/$(1)/logs/check_$(mode)_$(corner).log | tail -n 30; exit 1; }
	@grep -v "^Warning" build/views/$(1)/logs/check_$(mode)_$(corner).log | tail -n 3 | tee $$@
))

build/views/$(1)/manifest.tsv: $(addprefix build/views/$(1)/$(1),.gds .lef .v .pg.v \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),.$(mode).$(corner).sdc))) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),build/views/$(1)/checks/$(1).$(mode).$(corner).pass))
	$(PYTHON) scripts/views_manifest.py --level $(1) --source build/$(1)/$(VIEWS_FROM_$(1)).odb \
	  --corners $(VIEWS_CORNERS) --modes $(VIEWS_MODES) --out $$@
endef

$(foreach level,$(LEVELS),$(eval $(call views_level,$(level))))
