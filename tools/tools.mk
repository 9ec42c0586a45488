# Tool commands and synthesis rules

SYNTH ?= gatesyn
ROUTER ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# tool invocations for other makefiles
# PNR runs a Tcl script in the router, SIM_RUN compiles and runs a testbench
# in the four-state simulator, EQUIV_RUN runs an equivalence job file.
PNR = $(ROUTER) -exit -no_init -threads $(THREADS)
SIM_RUN = $(SIM) sim
EQUIV_RUN = $(EQUIV) --config

# synthesis
# The design point writes to build/synth, other bank counts to a folder of
# their own (build/synth16), so trial netlists never replace the real ones.
SYNTH_DIR := $(BUILD)/synth$(filter-out 32,$(BANKS))
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CACHE := $(BUILD)/synth_cache

# Timing views of the hardened partitions, used by the top once they exist.
# Their netlists are for BANKS = 32 only.
BLOCK_LIBS = $(if $(filter 32,$(BANKS)),$(wildcard $(foreach level,$(PARTITIONS),$(BUILD)/pnr/$(level)/$(level)_slow.lib)))

.PHONY: $(addprefix synth-,$(LEVELS))

synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: $(SYNTH_DIR)/%/synth.v

# Placement of the top reads the partitions' netlists; keep them.
.PRECIOUS: $(SYNTH_DIR)/%/synth.v

$(SYNTH_DIR)/smem_top/synth.v: $(BLOCK_LIBS)

# A derivative may give a level constraints of its own for synthesis alone
# (constraints/DERIVATIVE_LEVEL.synth.sdc), which read the level's SDC.
synth_sdc = $(or $(and $(DERIVATIVE),$(wildcard constraints/$(DERIVATIVE)_$(patsubst smem_%,%,$(1)).synth.sdc)),constraints/$(1).sdc)

$(SYNTH_DIR)/%/synth.v: $(call content,$(RTL) constraints/%.sdc $(SYNTH_SCRIPT) tools/tools.mk)
	@mkdir -p $(@D) $(SYNTH_CACHE)
	GATESYN_CACHE=$(SYNTH_CACHE) BLOCK_LIBS="$(BLOCK_LIBS)" \
	  $(SYNTH) $(SYNTH_SCRIPT) $* $(@D) $(BANKS) $(THREADS) $(call synth_sdc,$*) $(RTL) \
	  > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# clock tree
# The tree builder spends skew on timing unless it is bounded.
CTS_ARGS ?= -max_skew 25

# The router's own means for a detailed route that does not close at once,
# taken by the height study and the derivative (flow/smem_t.mk).
FULL_ROUTE_HOOK := tools/route_full.tcl
ROUTE_ROUNDS := tools/route_rounds.py
ROUTE_GLOBAL := tools/route_global.py
