# BANBURY-SMEM build
#
# make synth        synthesized netlists of every level
# make place        every level through global and detailed placement
# make views        every level to GDS, and the hand-off views in build/views
# make signoff      every level to GDS, then the sign-off command and own checks
# make model        protocol models (outside CI)
# make bench-16     the testbench's twelve runs at BANKS = 16 (bench-32 at 32)
# make eco-bench-16 the same with the release 1.1 patch and its own runs
# make ci           what CI runs

SHELL := /bin/bash
BUILD ?= build
BANKS ?= 32
THREADS ?= 4
LEVELS := smem_bank_group smem_collector smem_top
PARTITIONS := smem_bank_group smem_collector

RTL_PKG := rtl/smem_pkg.sv
RTL := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv)))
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
include flow/flow.mk
include flow/backend.mk
include model/model.mk
include tools/equiv.mk
include scripts/checks.mk
include flow/handoff.mk
include eco/eco.mk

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
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(SIGNOFF_OUT)/$*.function

# The bank group is judged on its placed layout, the other levels on their
# synthesized netlists.
early-smem_bank_group: $(PNR_ROOT)/smem_bank_group/placed.def
	signoff run signoff/smem_bank_group.toml --early $< -j $(THREADS) --out $(SIGNOFF_OUT)/smem_bank_group.early
early-smem_collector early-smem_top: early-%: $(SYNTH_DIR)/%/synth.v
	signoff run signoff/$*.toml --early $< -j $(THREADS) --out $(SIGNOFF_OUT)/$*.early

# CI
.PHONY: ci ci-function ci-flow ci-early
ci: ci-function ci-flow ci-early check-budgets
ci-function: $(addprefix function-,$(LEVELS)) bench-16 eco-bench-16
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
# The sign-off runs go one at a time, the top last, and then the project's
# own checks.
SIGNOFF_LEVELS := smem_bank_group smem_collector smem_top
OWN_CHECKS := scan-sim xcheck flat-timing ir-total check-routed check-budgets check-port-buffers

.PHONY: signoff-runs
signoff: layouts
	$(MAKE) ABSTRACT_SOURCE=final signoff-runs

signoff-runs:
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) || status=1; \
	done; \
	$(MAKE) -k ABSTRACT_SOURCE=final $(OWN_CHECKS) || status=1; \
	exit $$status
