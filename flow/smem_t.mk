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
ROUTE_TIME_LIMIT ?= 2700

HEIGHT_STEPS ?= 0
ROUTE_HOOK ?=
export HEIGHT_STEPS ROUTE_HOOK ROUTE_TIME_LIMIT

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
