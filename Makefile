# BANBURY-SMEM build
#
# make synth        synthesized netlists of every level
# make place        every level through global and detailed placement
# make views        every level to GDS, and the hand-off views in build/views
# make signoff      every level to GDS, then the sign-off command and own checks,
#                   then the release 1.1 change on the routed top and its sign-off,
#                   then the release 1.2 change on that and its sign-off
# make model        protocol models (outside CI)
# make bench-16     the testbench's twelve runs at BANKS = 16 (bench-32 at 32)
# make eco-bench-16 the same with the release 1.1 patch and its own runs
# make status-bench-16 the same with the release 1.2 patches and their own runs
# make eco-views    the release 1.1 top's hand-off views in build/eco/views (after make signoff)
# make ci           what CI runs

SHELL := /bin/bash
BUILD ?= build
BANKS ?= 32
THREADS ?= 4
LEVELS := smem_bank_group smem_collector smem_top
PARTITIONS := smem_bank_group smem_collector

RTL_PKG := rtl/smem_pkg.sv
FROZEN_RTL := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv)))

# derivative
# The taller derivative SMEM-T builds with DERIVATIVE = smem_t in a build
# folder of its own (flow/smem_t.mk). It takes release 1.1's RTL, the frozen
# RTL with the change's patch, its own sign-off configurations
# (signoff/smem_t_*.toml), and keeps its sign-off runs in its build folder.
DERIVATIVE ?=
ifneq ($(DERIVATIVE),)
RTL := $(addprefix $(BUILD)/eco/src/,$(FROZEN_RTL))
else
RTL := $(FROZEN_RTL)
endif
config_of = signoff/$(if $(DERIVATIVE),$(patsubst smem_%,$(DERIVATIVE)_%,$(1)),$(1)).toml
out_of = $(if $(DERIVATIVE),--out $(SIGNOFF_DIR)/$(1))
SIM_MODELS := $(sort $(wildcard sim/*.sv))

.PHONY: all synth place layouts views signoff model ci clean
all: views

# content stamps
# A stage depends on its source files through stamps that change only when
# a file's content does, so a checkout that only touches dates redoes
# nothing, and an edited file redoes every stage after it.
STAMPS := $(BUILD)/stamps
content = $(patsubst %,$(STAMPS)/%.md5,$(1))
.PRECIOUS: $(STAMPS)/%.md5
.PHONY: FORCE
$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* > $@.new && { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

include tools/tools.mk
include tools/hooks.mk
include flow/flow.mk
include flow/backend.mk
include model/model.mk
include tools/equiv.mk
include scripts/checks.mk
include flow/handoff.mk
include tools/eco.mk
include eco/eco.mk
include tools/status.mk
include eco/status.mk
include flow/smem_t.mk

clean:
	rm -rf $(BUILD)/*

# placed-stage checks: constraints, macros, supplies
.PHONY: $(addprefix check-placed-,$(LEVELS))
$(addprefix check-placed-,$(LEVELS)): check-placed-%: $(PNR_ROOT)/%/placed.def flow/check_placed.tcl
	$(PNR_ENV) $(PNR) flow/check_placed.tcl > $(PNR_ROOT)/$*/check_placed.log 2>&1 || \
	  { grep -E "FAIL|Warning" $(PNR_ROOT)/$*/check_placed.log; exit 1; }
	@tail -n 1 $(PNR_ROOT)/$*/check_placed.log

# sign-off command
# A run empties its output folder, so every run here has one of its own.
SIGNOFF_OUT := $(BUILD)/signoff_runs
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

.PHONY: $(addprefix function-,$(LEVELS)) $(addprefix early-,$(LEVELS))
$(addprefix function-,$(LEVELS)): function-%:
	signoff run $(call config_of,$*) --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/$*.function

# The bank group is judged on its placed layout, the other levels on their
# synthesized netlists.
early-smem_bank_group: $(PNR_ROOT)/smem_bank_group/placed.def
	signoff run $(call config_of,smem_bank_group) --early $< -j $(THREADS) --out $(SIGNOFF_OUT)/smem_bank_group.early
early-smem_collector early-smem_top: early-%: $(SYNTH_DIR)/%/synth.v
	signoff run $(call config_of,$*) --early $< -j $(THREADS) --out $(SIGNOFF_OUT)/$*.early

# CI
.PHONY: ci ci-function ci-flow ci-early
ci: ci-function ci-flow ci-early check-budgets check-test-controls check-flat-derates check-spacing-selftest
ci-function: $(addprefix function-,$(LEVELS)) bench-16 eco-bench-16 status-bench-16 status-bench-unmended-16
ci-flow: place-smem_bank_group check-placed-smem_bank_group check-floorplan-smem_bank_group equiv-smem_bank_group \
	scan-sim-smem_bank_group xcheck
ci-early: $(addprefix early-,$(LEVELS))

# layouts
# Every level is built to GDS, partitions first, and the top is placed from
# their routed abstracts and timed with their views.
layouts:
	$(MAKE) ABSTRACT_SOURCE=final $(addprefix final-,$(PARTITIONS))
	$(MAKE) ABSTRACT_SOURCE=final final-smem_top

views: layouts
	$(MAKE) ABSTRACT_SOURCE=final view-files

# sign-off
# The partitions run whole, in their default folders, where the top's levels
# check reads their verdicts. The top's whole run does not fit in this
# machine's memory, so it runs in parts that together take every check but
# the record: its other checks in its default folder, where the own checks
# read them, DRC beside them, the levels check once the partitions are done,
# and LVS last, alone, on one thread and under a memory cap a few GB below
# the machine's size. Each part keeps its output in a log, and the summary
# prints every verdict line and own check.
SIGNOFF_LEVELS := smem_bank_group smem_collector smem_top
OWN_CHECKS := scan-sim xcheck flat-timing ir-total check-routed check-budgets check-port-buffers check-test-controls check-spacing
SIGNOFF_JOBS ?= 4
SIGNOFF_LOGS := $(BUILD)/signoff_logs
TOP_PARTS := checks drc levels lvs
TOP_CHECKS := lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,goals,faults
LVS_MEMORY_KB = $(shell awk '/^MemTotal/ {print $$2 - 4 * 1048576}' /proc/meminfo)
TIME_RUN = /usr/bin/time -v -o $(SIGNOFF_LOGS)/$@.time
# A release run records its figures in runs/signoff.csv (RECORD=--record),
# to be committed with it. Without it the record check holds a run to them.
RECORD ?=

.PHONY: signoff-runs signoff-summary $(addprefix signoff-,$(PARTITIONS)) $(addprefix signoff-top-,$(TOP_PARTS)) \
	$(addprefix own-,$(OWN_CHECKS))
signoff: layouts
	$(MAKE) ABSTRACT_SOURCE=final $(addprefix routed-picture-,$(LEVELS))
	$(MAKE) ABSTRACT_SOURCE=final signoff-runs
	$(if $(DERIVATIVE),,$(MAKE) ABSTRACT_SOURCE=final eco-picture)
	$(if $(DERIVATIVE),,$(MAKE) ABSTRACT_SOURCE=final eco-signoff)
	$(if $(DERIVATIVE),,$(MAKE) ABSTRACT_SOURCE=final status-picture)
	$(if $(DERIVATIVE),,$(MAKE) ABSTRACT_SOURCE=final status-signoff)

# The top's checks follow the partitions' runs, whose power their power and
# IR checks read: run beside them, they found no such run and counted the
# partitions as drawing nothing.
signoff-runs:
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) -j 3 ABSTRACT_SOURCE=final $(addprefix signoff-,$(PARTITIONS)) signoff-top-drc
	$(MAKE) ABSTRACT_SOURCE=final signoff-top-checks
	$(MAKE) ABSTRACT_SOURCE=final signoff-top-levels
	$(MAKE) ABSTRACT_SOURCE=final $(addprefix own-,$(OWN_CHECKS))
	$(MAKE) ABSTRACT_SOURCE=final signoff-top-lvs
	$(MAKE) signoff-summary

# Each part's exit status goes into its log folder, so that one failed part
# stops none of the others.
$(addprefix signoff-,$(PARTITIONS)): signoff-%:
	$(TIME_RUN) signoff run $(call config_of,$*) $(call out_of,$*) $(RECORD) -j $(SIGNOFF_JOBS) \
	  > $(SIGNOFF_LOGS)/$@.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$@.status

signoff-top-checks:
	$(TIME_RUN) signoff run $(call config_of,smem_top) --only $(TOP_CHECKS) $(call out_of,smem_top) $(RECORD) -j $(SIGNOFF_JOBS) \
	  > $(SIGNOFF_LOGS)/$@.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$@.status

signoff-top-drc signoff-top-levels: signoff-top-%:
	$(TIME_RUN) signoff run $(call config_of,smem_top) --only $* -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/smem_top.$* \
	  > $(SIGNOFF_LOGS)/$@.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$@.status

signoff-top-lvs:
	ulimit -v $(LVS_MEMORY_KB); $(TIME_RUN) signoff run $(call config_of,smem_top) --only lvs -j 1 --out $(SIGNOFF_OUT)/smem_top.lvs \
	  > $(SIGNOFF_LOGS)/$@.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$@.status

$(addprefix own-,$(OWN_CHECKS)): own-%:
	$(MAKE) ABSTRACT_SOURCE=final $* > $(SIGNOFF_LOGS)/$@.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$@.status

signoff-summary:
	$(PYTHON) scripts/signoff_summary.py --logs $(SIGNOFF_LOGS) --pending signoff/pending \
	  --runs $(addprefix signoff-,$(PARTITIONS)) $(addprefix signoff-top-,$(TOP_PARTS)) \
	  --own $(addprefix own-,$(OWN_CHECKS)) --own-prefix "$(if $(DERIVATIVE),$(DERIVATIVE):)"
