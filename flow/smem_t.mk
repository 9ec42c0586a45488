# Derivative SMEM-T: the height study
#
# make study-point-N   both partitions placed, given their trees and routed
#                      in detail with the router's full means, N whole
#                      2.16 um steps taller than the requirements' outline,
#                      in build folders of their own (build/study/hN)
# make study           every point of the study
#
# Each point is the same flow with the same settings; only HEIGHT_STEPS
# moves. Point 0 is the requirements' outline, whose trees are those of
# release 1.0 byte for byte.

STUDY_ROOT ?= $(BUILD)/study
STUDY_POINTS ?= 0 3 6 12 18
STUDY_THREADS ?= 4
ROUTE_TIME_LIMIT ?= 5400

HEIGHT_STEPS ?= 0
ROUTE_HOOK ?=
REPAIR_HOOK ?=
BAND_PLAN ?= 0
export HEIGHT_STEPS ROUTE_HOOK REPAIR_HOOK ROUTE_TIME_LIMIT BAND_PLAN

.PHONY: study $(addprefix study-point-,$(STUDY_POINTS)) $(foreach level,$(PARTITIONS),$(addprefix study-$(level)-,$(STUDY_POINTS)))
study: $(addprefix study-point-,$(STUDY_POINTS))

# Every partition of every point has a build folder of its own,
# build/study/hN/LEVEL, with its own synthesis, so that runs side by side
# share no file.
define study_rule
study-point-$(1): $(foreach level,$(PARTITIONS),study-$(level)-$(1))
study-$(2)-$(1):
	$$(MAKE) BUILD=$(STUDY_ROOT)/h$(1)/$(2) HEIGHT_STEPS=$(1) ROUTE_HOOK=$(FULL_ROUTE_HOOK) THREADS=$(STUDY_THREADS) \
	  $(STUDY_ROOT)/h$(1)/$(2)/pnr/$(2)/routed.odb
endef
$(foreach point,$(STUDY_POINTS),$(foreach level,$(PARTITIONS),$(eval $(call study_rule,$(point),$(level)))))

# figures of a point
# make study-figures-N writes, for both partitions, the markers by layer and
# round, the global route's usage by layer and demand against free tracks
# across the cuts, the utilization and the floorplan targets, into
# build/study/hN/figures, and draws the routed layout and heat maps of the
# markers and of the global route's crowded gcells. The taller points miss
# the starting utilization by design, so the floorplan check's verdict is
# kept as a figure here.
STUDY_PICTURES ?= $(PICTURES)/study
.PHONY: $(addprefix study-figures-,$(STUDY_POINTS))
$(addprefix study-figures-,$(STUDY_POINTS)): study-figures-%:
	@mkdir -p $(STUDY_ROOT)/h$*/figures $(STUDY_PICTURES)
	set -e; for level in $(PARTITIONS); do \
	  stage=$(STUDY_ROOT)/h$*/$$level/pnr/$$level; figures=$(STUDY_ROOT)/h$*/figures/$$level; \
	  $(PYTHON) $(ROUTE_ROUNDS) $$stage/route.log --csv $$figures.rounds.csv > $$figures.rounds.txt; \
	  $(PYTHON) $(ROUTE_GLOBAL) $$stage/route.log --csv $$figures.global.csv > $$figures.global.txt; \
	  grep -h "^outline:\|^Design area" $$stage/floorplan.log $$stage/route.log > $$figures.area.txt; \
	  LEVEL=$$level PNR_OUT=$$stage PNR_ROOT=$(STUDY_ROOT)/h$*/$$level/pnr PLATFORM_DIR=$(PLATFORM_DIR) HEIGHT_STEPS=$* \
	    NETLIST=$(STUDY_ROOT)/h$*/$$level/synth/$$level/synth.v SDC=$(SDC_DIR)/$$level.sdc \
	    THREADS=$(STUDY_THREADS) $(PNR) scripts/check_floorplan.tcl > $$figures.floorplan.log 2>&1 || true; \
	  grep "^ok \|^MISS\|^check_floorplan" $$figures.floorplan.log > $$figures.floorplan.txt; \
	  grep -q "^check_floorplan" $$figures.floorplan.txt; \
	  $(OPENROAD) -python -exit -no_init -no_splash scripts/cut_demand.py --level $$level --def $$stage/routed.def \
	    --guides $$stage/route.guide --csv $$figures.cuts.csv $(CELL_LEFS) > $$figures.cuts.txt 2> $$figures.cuts.log; \
	  $(PYTHON) scripts/draw_markers.py --report $$stage/route_drc.rpt --def $$stage/routed.def \
	    --png $(STUDY_PICTURES)/h$*_$${level}_markers.png --title "$$level, $* steps, router markers" > $$figures.markers.txt; \
	  $(PYTHON) scripts/draw_markers.py --report $$stage/congestion.rpt --def $$stage/routed.def \
	    --png $(STUDY_PICTURES)/h$*_$${level}_congestion.png --title "$$level, $* steps, global route" > $$figures.congestion.txt; \
	  LEVEL=$$level PNR_OUT=$$stage PNR_ROOT=$(STUDY_ROOT)/h$*/$$level/pnr PLATFORM_DIR=$(PLATFORM_DIR) HEIGHT_STEPS=$* \
	    DEF=$$stage/routed.def PICTURE=$(STUDY_PICTURES)/h$*_$${level}_routed.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit flow/picture_routed.tcl > $$figures.picture.log 2>&1; \
	done
	@tail -n +1 $(STUDY_ROOT)/h$*/figures/*.txt

# band plan
# make band-global-LEVEL-N   a partition under the band plan (BAND_PLAN = 1),
#                            N steps taller, up to its global route, in its
#                            own build folder (build/band/hN/LEVEL)
# make band-route-LEVEL-N    the same, routed in detail by the route hook
# make band-figures-N        the figures of both partitions at point N:
#                            cut demand in windows, global route by layer,
#                            timing at global route, floorplan check,
#                            congestion map (and markers once routed)
# make band-count            the nets that must cross each cut, by cone,
#                            from the netlist and the band plan's sides
# The stages do not follow BAND_PLAN or HEIGHT_STEPS, only the files, so
# every point of the band plan keeps a build folder of its own.
BAND_ROOT ?= $(BUILD)/band
BAND_POINTS ?= 0 6 9 12 15 18

$(PNR_ROOT)/%/global.odb: $(PNR_ROOT)/%/cts.odb $(call content,flow/route.tcl flow/corners.tcl)
	$(PNR_ENV) ROUTE_STOP=global $(PNR) flow/route.tcl 2>&1 | tee $(@D)/global.log; test $${PIPESTATUS[0]} -eq 0

define band_rule
.PHONY: band-global-$(2)-$(1) band-route-$(2)-$(1)
band-global-$(2)-$(1):
	$$(MAKE) BUILD=$(BAND_ROOT)/h$(1)/$(2) HEIGHT_STEPS=$(1) BAND_PLAN=1 THREADS=$(STUDY_THREADS) \
	  $(BAND_ROOT)/h$(1)/$(2)/pnr/$(2)/global.odb
band-route-$(2)-$(1):
	$$(MAKE) BUILD=$(BAND_ROOT)/h$(1)/$(2) HEIGHT_STEPS=$(1) BAND_PLAN=1 ROUTE_HOOK=$(FULL_ROUTE_HOOK) \
	  THREADS=$(STUDY_THREADS) $(BAND_ROOT)/h$(1)/$(2)/pnr/$(2)/routed.odb
endef
$(foreach point,$(BAND_POINTS),$(foreach level,$(PARTITIONS),$(eval $(call band_rule,$(point),$(level)))))

# The count reads the scan stage of a band plan point: the netlist with its
# pins and macros placed, before placement.
BAND_COUNT_POINT ?= 18
.PHONY: band-count
band-count: $(foreach level,$(PARTITIONS),band-global-$(level)-$(BAND_COUNT_POINT))
	@mkdir -p $(BAND_ROOT)/count
	set -e; for level in $(PARTITIONS); do \
	  root=$(BAND_ROOT)/h$(BAND_COUNT_POINT)/$$level; \
	  LEVEL=$$level PNR_OUT=$$root/pnr/$$level PNR_ROOT=$$root/pnr PLATFORM_DIR=$(PLATFORM_DIR) \
	    HEIGHT_STEPS=$(BAND_COUNT_POINT) BAND_PLAN=1 NETLIST=$$root/synth/$$level/synth.v SDC=$(SDC_DIR)/$$level.sdc \
	    THREADS=$(STUDY_THREADS) $(PNR) scripts/cut_count.tcl > $(BAND_ROOT)/count/$$level.log 2>&1; \
	  grep "^cone sides\|^count\|^total" $(BAND_ROOT)/count/$$level.log > $(BAND_ROOT)/count/$$level.txt; \
	  grep -q "^total" $(BAND_ROOT)/count/$$level.txt; \
	done
	@cat $(BAND_ROOT)/count/*.txt

BAND_PICTURES ?= $(PICTURES)/band
.PHONY: $(addprefix band-figures-,$(BAND_POINTS))
$(addprefix band-figures-,$(BAND_POINTS)): band-figures-%:
	@mkdir -p $(BAND_ROOT)/h$*/figures $(BAND_PICTURES)
	set -e; for level in $(PARTITIONS); do \
	  stage=$(BAND_ROOT)/h$*/$$level/pnr/$$level; figures=$(BAND_ROOT)/h$*/figures/$$level; \
	  if [ -f $$stage/routed.odb ]; then def=$$stage/routed.def; guides=$$stage/route.guide; log=$$stage/route.log; \
	  else def=$$stage/global.def; guides=$$stage/global.guide; log=$$stage/global.log; fi; \
	  $(PYTHON) $(ROUTE_GLOBAL) $$log --csv $$figures.global.csv > $$figures.global.txt; \
	  grep -h -A2 "^== global route" $$log > $$figures.timing.txt; \
	  grep -h "^outline:\|^pin band:\|^cone regions:\|^band plan:\|^bank row:\|^SRAM columns:" \
	    $$stage/floorplan.log $$stage/pins.log $$stage/place.log > $$figures.area.txt || true; \
	  LEVEL=$$level PNR_OUT=$$stage PNR_ROOT=$(BAND_ROOT)/h$*/$$level/pnr PLATFORM_DIR=$(PLATFORM_DIR) HEIGHT_STEPS=$* \
	    BAND_PLAN=1 NETLIST=$(BAND_ROOT)/h$*/$$level/synth/$$level/synth.v SDC=$(SDC_DIR)/$$level.sdc \
	    THREADS=$(STUDY_THREADS) $(PNR) scripts/check_floorplan.tcl > $$figures.floorplan.log 2>&1 || true; \
	  grep "^ok \|^MISS\|^check_floorplan" $$figures.floorplan.log > $$figures.floorplan.txt; \
	  grep -q "^check_floorplan" $$figures.floorplan.txt; \
	  $(OPENROAD) -python -exit -no_init -no_splash scripts/cut_demand.py --level $$level --def $$def \
	    --guides $$guides --csv $$figures.cuts.csv $(CELL_LEFS) > $$figures.cuts.txt 2> $$figures.cuts.log; \
	  $(PYTHON) scripts/draw_markers.py --report $$stage/congestion.rpt --def $$def \
	    --png $(BAND_PICTURES)/h$*_$${level}_congestion.png --title "$$level, band plan, $* steps, global route" \
	    > $$figures.congestion.txt; \
	  if [ -f $$stage/routed.odb ]; then \
	    $(PYTHON) $(ROUTE_ROUNDS) $$stage/route.log --csv $$figures.rounds.csv > $$figures.rounds.txt; \
	    $(PYTHON) scripts/draw_markers.py --report $$stage/route_drc.rpt --def $$def \
	      --png $(BAND_PICTURES)/h$*_$${level}_markers.png --title "$$level, band plan, $* steps, router markers" \
	      > $$figures.markers.txt; \
	  fi; \
	  LEVEL=$$level PNR_OUT=$$stage PNR_ROOT=$(BAND_ROOT)/h$*/$$level/pnr PLATFORM_DIR=$(PLATFORM_DIR) HEIGHT_STEPS=$* \
	    BAND_PLAN=1 DEF=$$def PICTURE=$(BAND_PICTURES)/h$*_$${level}_layout.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit flow/picture_routed.tcl > $$figures.picture.log 2>&1; \
	done
	@tail -n +1 $(BAND_ROOT)/h$*/figures/*.txt

# SMEM-T
# The derivative at the study's height, every level to GDS and signed off
# as make signoff does it for release 1.x, in build/smem_t. Its design
# descriptions and configurations are made from release 1.1's by
# scripts/smem_t_configs.py, and make smem-t-configs checks that the
# committed ones are up to date.
SMEM_T_STEPS ?= 18
SMEM_T_BUILD := build/smem_t
SMEM_T_MAKE = $(MAKE) BUILD=$(SMEM_T_BUILD) HEIGHT_STEPS=$(SMEM_T_STEPS) DERIVATIVE=smem_t BAND_PLAN=1 \
	ROUTE_HOOK=$(FULL_ROUTE_HOOK) REPAIR_HOOK=$(BAND_REPAIR_HOOK) PICTURES=$(PICTURES)/smem_t

.PHONY: smem-t-configs smem-t-layouts smem-t-signoff
smem-t-configs:
	$(PYTHON) scripts/smem_t_configs.py --steps $(SMEM_T_STEPS) --check

smem-t-layouts: smem-t-configs
	$(SMEM_T_MAKE) layouts

smem-t-signoff: smem-t-configs
	$(SMEM_T_MAKE) signoff

# both partitions to their views in one make, side by side under -j
.PHONY: smem-t-partitions
smem-t-partitions: smem-t-configs
	$(SMEM_T_MAKE) $(addprefix final-,$(PARTITIONS))

smem-t-%: smem-t-configs
	$(SMEM_T_MAKE) $*

# The derivative's RTL is the patched copy, made before anything reads it.
ifneq ($(DERIVATIVE),)
$(RTL): $(BUILD)/eco/src/.patched ;
$(patsubst %,$(STAMPS)/%.md5,$(RTL)): $(BUILD)/eco/src/.patched
endif
ifneq ($(DERIVATIVE),)
$(SYNTH_DIR)/smem_top/synth.v: $(call content,$(wildcard constraints/$(DERIVATIVE)_top.synth.sdc))
endif
