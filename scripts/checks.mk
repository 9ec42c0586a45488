# Checks of our own beside the sign-off command

include tools/checks.mk

SIGNOFF_DIR ?= $(BUILD)/signoff
NETLIST_DIR ?= $(BUILD)/netlists
SCAN_DIR ?= $(BUILD)/scan
XCHECK_DIR ?= $(BUILD)/xcheck
FLAT_DIR ?= $(BUILD)/flat
CELL_MODEL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
PYTHON ?= python3

.PHONY: scan-sim xcheck flat-timing ir-total $(addprefix scan-sim-,$(LEVELS))

# netlists
# A level's netlist comes from its routed layout once there is one, else
# from its placed layout. The rule takes the netlist, the layout and the log.
layout_of = $(PNR_ROOT)/$(1)/$(if $(wildcard $(PNR_ROOT)/$(1)/final.odb),final,placed).odb

define netlist_rule
$(1): $(2) scripts/write_netlist.tcl
	@mkdir -p $$(@D)
	LAYOUT_ODB=$$< NETLIST=$$@ $$(PNR) scripts/write_netlist.tcl > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call netlist_rule,$(NETLIST_DIR)/$(level).v,$(call layout_of,$(level)),$(NETLIST_DIR)/$(level).log)))

# scan shift
# The kit's cell models are RVT only, and the other flavours behave the
# same, so the simulated copy names each cell by its RVT twin. Flops and
# clock gates come from scripts/scan_cells.v. The top's chains 9 to 36 run
# through the partitions, which take part with their own netlists.
SCAN_CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v empty.v) scripts/scan_cells.v
scan_levels = $(if $(filter smem_top,$(1)),$(LEVELS),$(1))
scan_netlists = $(foreach level,$(call scan_levels,$(1)),$(SCAN_DIR)/netlists/$(level).v)

scan-sim: $(addprefix scan-sim-,$(LEVELS))

$(SCAN_DIR)/netlists/%.v: $(NETLIST_DIR)/%.v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@

# Every flip-flop but the reset synchronizers' four at the top must lie on a
# chain of its own clock, of at most 800 flops.
SCAN_MAX_LENGTH := 800
scan_reset_sync = $(if $(filter smem_top,$(1)),--reset-sync '^u_(core|fabric)_reset/' 4)

# scan_check: target, level, folder, netlists (the level's first)
define scan_check
$(3)/chains.svh: $(4) scripts/scan_chains.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/scan_chains.py --top $(2) --facts $$@ $(call scan_reset_sync,$(2)) --max-length $(SCAN_MAX_LENGTH) $(4) \
	  | tee $$(@D)/chains.txt; test $$$${PIPESTATUS[0]} -eq 0

$(1): $(3)/chains.svh $(SCAN_CELL_MODELS) $(SIM_MODELS) scripts/scan_shift_tb.sv
	printf '%s\n' $(SCAN_CELL_MODELS) $(SIM_MODELS) $(4) scripts/scan_shift_tb.sv \
	  > $(3)/files.f
	$$(call check_sim,$(3)/files.f,scan_shift_tb,$(3),SCAN_LEVEL=$(2) \
	  $(if $(filter smem_top,$(2)),SCAN_TOP)) > $(3)/sim.log 2>&1; status=$$$$?; \
	  grep -E "wrong|SCAN|rror" $(3)/sim.log; \
	  test $$$$status -eq 0 && grep -q "^SCAN PASS" $(3)/sim.log
endef
$(foreach level,$(LEVELS),$(eval $(call scan_check,scan-sim-$(level),$(level),$(SCAN_DIR)/$(level),$(call scan_netlists,$(level)))))

# four-state reset check
# The RTL builds its clock gates and reset bypass from kit cells, whose
# models come from the kit.
XCHECK_CELL_MODELS := $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)

xcheck: $(RTL) $(SIM_MODELS) tests/smem_xcheck_tb.sv
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(RTL) $(SIM_MODELS) $(XCHECK_CELL_MODELS) tests/smem_xcheck_tb.sv > $(XCHECK_DIR)/files.f
	$(call check_sim,$(XCHECK_DIR)/files.f,smem_xcheck_tb) > $(XCHECK_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E "edge:|traffic|XCHECK|rror" $(XCHECK_DIR)/sim.log; \
	  test $$status -eq 0 && grep -q "^XCHECK PASS" $(XCHECK_DIR)/sim.log

# flat timing
# Once every level has been through the sign-off command, its final
# netlist and extracted parasitics are timed with propagated clocks. Before
# that the placed netlists are timed with ideal clocks and parasitics
# estimated from placement.
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_SDC ?= constraints/smem_top.sdc constraints/smem_flat.sdc
FLAT_FINAL := $(if $(filter $(words $(LEVELS)),$(words $(wildcard \
	$(foreach level,$(LEVELS),$(SIGNOFF_DIR)/$(level)/layout/final.v)))),yes)

ifeq ($(FLAT_FINAL),yes)
flat_netlist = $(SIGNOFF_DIR)/$(1)/layout/final.v
flat_spef = $(SIGNOFF_DIR)/$(1)/parasitics/$(if $(filter slow,$(2)),SS,FF).spef
FLAT_CLOCKS := propagated
FLAT_SOURCE := Final netlists and extracted parasitics of the sign-off runs, clocks propagated.
else
flat_netlist = $(NETLIST_DIR)/$(1).v
flat_spef = $(FLAT_DIR)/estimated/$(1).spef
FLAT_CLOCKS := ideal
FLAT_SOURCE := Netlists of the latest layouts, with parasitics estimated from placement and ideal clocks (not sign-off figures).
endif

define estimate_rule
$(FLAT_DIR)/estimated/$(1).spef: $(call layout_of,$(1)) scripts/placed_parasitics.tcl scripts/timing_libraries.tcl
	@mkdir -p $$(@D)
	PLACED_ODB=$$< SPEF=$$@ PLATFORM_DIR=$$(PLATFORM_DIR) $$(PNR) scripts/placed_parasitics.tcl \
	  > $$(@D)/$(1).log 2>&1 || { tail -n 20 $$(@D)/$(1).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call estimate_rule,$(level))))

define flat_rule
$(FLAT_DIR)/$(1)_$(2).rows: $(foreach level,$(LEVELS),$(call flat_netlist,$(level)) $(call flat_spef,$(level),$(2))) \
		$(FLAT_SDC) scripts/flat_timing.tcl scripts/timing_libraries.tcl
	@mkdir -p $$(@D)
	SIGNOFF_MODE=$(1) CORNER=$(2) CLOCKS=$(FLAT_CLOCKS) SDC="$(FLAT_SDC)" PLATFORM_DIR=$$(PLATFORM_DIR) \
	  NETLISTS="$(foreach level,$(LEVELS),$(call flat_netlist,$(level)))" \
	  SPEFS="$(foreach level,$(LEVELS),$(level) $(call flat_spef,$(level),$(2)))" \
	  ROWS=$$@.part PATHS=$(FLAT_DIR)/$(1)_$(2).paths $$(PNR) scripts/flat_timing.tcl \
	  > $(FLAT_DIR)/$(1)_$(2).log 2>&1 || { tail -n 20 $(FLAT_DIR)/$(1)_$(2).log; exit 1; }
	mv $$@.part $$@
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))

flat-timing: check-flat-derates $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).rows))
	$(PYTHON) scripts/flat_report.py --out $(FLAT_DIR)/REPORT.txt --source "$(FLAT_SOURCE)" $(filter %.rows,$^)

# Flat timing reads the top's SDC, which cannot name the partitions' SRAMs,
# so their derates come from an SDC of its own. This holds that file to the
# partitions' SDCs.
.PHONY: check-flat-derates
check-flat-derates: scripts/check_flat_derates.py
	$(PYTHON) scripts/check_flat_derates.py --flat $(FLAT_SDC) \
	  --partition $(foreach partition,$(PARTITIONS),$(SDC_DIR)/$(partition).sdc)

# hold at the top: the sign-off command against a session
# The hold stage repairs in a session with the fast corner alone on the
# command's parasitics. This reads the routed top in such a session at the
# command's 20 worst hold endpoints of the func mode and holds the two
# within 3 ps of each other.
HOLD_COMPARE_DIR := $(BUILD)/hold_compare
HOLD_COMPARE_STA := $(SIGNOFF_DIR)/smem_top/timing/func/FF/sta.tsv

.PHONY: hold-compare
hold-compare: scripts/hold_compare.py scripts/hold_compare.tcl
	@mkdir -p $(HOLD_COMPARE_DIR)
	$(PYTHON) scripts/hold_compare.py --sta $(HOLD_COMPARE_STA) --list $(HOLD_COMPARE_DIR)/endpoints.txt
	LEVEL=smem_top PNR_OUT=$(PNR_ROOT)/smem_top PNR_ROOT=$(PNR_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  NETLIST=$(SYNTH_DIR)/smem_top/synth.v SDC=$(SDC_DIR)/smem_top.sdc STAGE=final \
	  HOLD_SPEF=$(SIGNOFF_DIR)/smem_top/parasitics/FF.spef ENDPOINTS=$(HOLD_COMPARE_DIR)/endpoints.txt \
	  $(PNR) scripts/hold_compare.tcl > $(HOLD_COMPARE_DIR)/session.log 2>&1 \
	  || { tail -n 20 $(HOLD_COMPARE_DIR)/session.log; exit 1; }
	$(PYTHON) scripts/hold_compare.py --sta $(HOLD_COMPARE_STA) --session $(HOLD_COMPARE_DIR)/session.log \
	  | tee $(HOLD_COMPARE_DIR)/REPORT.txt; test $${PIPESTATUS[0]} -eq 0

# IR drop across the levels
# The drops of the top's grid and of a partition's add, so each rail is
# held to the specification's 3 % as a sum.
IR_LIMIT_PCT := 3.0

ir-total:
	$(PYTHON) scripts/ir_total.py --limit $(IR_LIMIT_PCT) --top $(SIGNOFF_DIR)/smem_top/report.json \
	  $(foreach partition,$(PARTITIONS),--partition $(partition)=$(SIGNOFF_DIR)/$(partition)/report.json)

# testbench runs in the simulator
# The sign-off command runs the twelve runs at the design point only. These
# run the same bench at BANKS = 16 or 32 and fail unless every run ends
# with BENCH PASS, or fails as a listed miss. Each target runs every time,
# so a failed run is never taken as done.
BENCH_DIR ?= $(BUILD)/bench
BENCH_FILES := $(RTL) $(SIM_MODELS) $(XCHECK_CELL_MODELS) $(addprefix tb/,smem_ref_model.sv smem_stimulus.sv smem_tb.sv)
# the sign-off command's twelve runs and the testbench's own, plusargs
# joined by commas
BENCH_RUNS := test=workload,seed=1 test=access,seed=1 test=conflicts,seed=1 test=stores,seed=1 \
	test=fills,seed=1 test=swizzle,seed=1 test=stall,seed=1 test=random,seed=1 \
	test=random,seed=2,wb_ready_pct=25 test=config,seed=1 test=core_reset,seed=1 test=fabric_reset,seed=1 \
	test=reset_config,seed=1
# Misses are still run and printed. A listed miss that passes fails the
# target, so the list is kept up to date.
BENCH_MISSES := test=reset_config,seed=1

.PHONY: bench-16 bench-32
bench-16 bench-32: bench-%:
	@mkdir -p $(BENCH_DIR)/$*
	@printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/$*/files.f
	@status=0; : > $(BENCH_DIR)/$*/summary.txt; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$*/$$run.log; \
	  plusargs=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  $(call bench_sim,$(BENCH_DIR)/$*/files.f,smem_tb,BANKS=$*,SMEM_TB_PASS_BANKS,$$plusargs) > $$log 2>&1; \
	  if [ $$? -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	  case " $(BENCH_MISSES) " in \
	    *" $$run "*) if [ $$verdict = PASS ]; then verdict="PASS (listed as a miss)"; status=1; else verdict=MISS; fi;; \
	    *) [ $$verdict = PASS ] || status=1;; \
	  esac; \
	  cycles=$$(sed -n 's/^requests .* cycles \([0-9]*\)$$/\1/p' $$log); \
	  figures=$$(sed -n 's/^FIGURE //p' $$log | tr '\n' ' '); \
	  printf '%-36s %-4s %6s cycles %s\n' $$run "$$verdict" "$$cycles" "$$figures" | tee -a $(BENCH_DIR)/$*/summary.txt; \
	  [ "$$verdict" = PASS ] || grep -m 1 "^BENCH FAIL" $$log || tail -n 3 $$log; \
	done; exit $$status

# partition budgets
# The port tables of the budgets document against both partitions' SDCs in
# both sign-off modes, and the minimums of each output against the input it
# drives at the top.
BUDGET_DOC := doc/budgets.rst
budget_args = --partition "$(2)" $(RESOLVED_SDC_DIR)/$(1)_func.sdc $(RESOLVED_SDC_DIR)/$(1)_shift.sdc
BUDGET_PAIRS := --pair "Collector ports:st_west" "Bank group ports:st_in" \
	--pair "Collector ports:st_east" "Bank group ports:st_in" \
	--pair "Bank group ports:st_out" "Bank group ports:st_in" \
	--pair "Bank group ports:pass_out" "Bank group ports:pass_in" \
	--pair "Bank group ports:ret_out" "Bank group ports:chain_in" \
	--pair "Bank group ports:ret_out" "Collector ports:ret_west" \
	--pair "Bank group ports:ret_out" "Collector ports:ret_east"

.PHONY: check-budgets
check-budgets: $(foreach partition,$(PARTITIONS),$(foreach mode,$(SIGNOFF_MODES),$(RESOLVED_SDC_DIR)/$(partition)_$(mode).sdc)) \
		scripts/check_budgets.py scripts/sdc_ports.py
	$(PYTHON) scripts/check_budgets.py $(BUDGET_DOC) $(call budget_args,smem_bank_group,Bank group ports) \
	  $(call budget_args,smem_collector,Collector ports) $(BUDGET_PAIRS)

# test controls
# scan_en and test_mode are held low in func mode and switch in shift mode,
# where every level times them on each of its clocks.
.PHONY: check-test-controls
check-test-controls: $(foreach level,$(LEVELS),$(foreach mode,$(SIGNOFF_MODES),$(RESOLVED_SDC_DIR)/$(level)_$(mode).sdc)) \
		scripts/check_test_controls.py scripts/sdc_ports.py
	$(PYTHON) scripts/check_test_controls.py $(foreach level,$(LEVELS),\
	  --level $(level) $(RESOLVED_SDC_DIR)/$(level)_func.sdc $(RESOLVED_SDC_DIR)/$(level)_shift.sdc)

# ports of the top at partition pins
# The sign-off command's electrical check sees a partition as a cell and
# cannot see the buffer behind each of its pins. This holds every top port
# that meets only a partition pin to one buffer right behind that pin, in
# the partition's routed netlist.
.PHONY: check-port-buffers
check-port-buffers: $(foreach level,$(LEVELS),$(NETLIST_DIR)/$(level).v) scripts/check_port_buffers.py
	$(PYTHON) scripts/check_port_buffers.py --top smem_top $(NETLIST_DIR)/smem_top.v \
	  $(foreach partition,$(PARTITIONS),--partition $(partition) $(NETLIST_DIR)/$(partition).v)

# spacing of M2 and M3 at every edge
# The kit's design rule manual sets 18 nm between any two edges of M2
# (M2.S.1) and of M3 (M3.S.1), whatever their lengths. The sign-off
# command's DRC deck reports no gap at a short edge, such as a wire's line
# end or a via pad, under these rules, and on a large die it reads only
# some windows. This measures every gap of the two layers on the whole die
# of a level's GDS; at the top, the gaps inside each partition's
# placements are counted apart from the top's own wiring.
SPACING_DIR ?= $(BUILD)/spacing
SPACING_RULES := --rule M2.S.1 20/0 18 --rule M3.S.1 30/0 18
spacing_blocks = $(if $(filter smem_top,$(1)),$(addprefix --block ,$(PARTITIONS)))

# spacing_check: target, cell, GDS, report
define spacing_check
.PHONY: $(1)
$(1): $(3) scripts/check_spacing.py
	@mkdir -p $(dir $(4))
	$(PYTHON) scripts/check_spacing.py --gds $(3) --top $(2) $(SPACING_RULES) $(call spacing_blocks,$(2)) \
	  --markers $(basename $(4)).markers > $(4) 2>&1; status=$$$$?; cat $(4); exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call spacing_check,check-spacing-$(level),$(level),$(PNR_ROOT)/$(level)/final.gds,$(SPACING_DIR)/$(level).txt)))

# Every level is measured, whatever an earlier one gave.
.PHONY: check-spacing check-spacing-selftest
check-spacing:
	@status=0; for level in $(LEVELS); do $(MAKE) --no-print-directory check-spacing-$$level || status=1; done; exit $$status

# The check against drawn layouts: one to the rules must pass, one with
# gaps at short edges must fail with the gaps drawn.
check-spacing-selftest: scripts/check_spacing.py tests/spacing_selftest.py
	$(PYTHON) tests/spacing_selftest.py --check scripts/check_spacing.py --out $(SPACING_DIR)/selftest

# Excerpt of the spacing reports of every level and release, for runs/:
# make spacing-excerpt RUN=N after make check-spacing, check-spacing-eco
# and check-spacing-status.
SPACING_REPORTS := $(foreach level,$(LEVELS),$(SPACING_DIR)/$(level).txt) $(BUILD)/eco/spacing/smem_top.txt \
	$(BUILD)/status/spacing/smem_top.txt
.PHONY: spacing-excerpt
spacing-excerpt:
	@test -n "$(RUN)" || { echo "spacing-excerpt needs RUN=N"; exit 1; }
	{ echo "Reports of make check-spacing (scripts/check_spacing.py), run $(RUN); written by make spacing-excerpt."; \
	  for report in $(SPACING_REPORTS); do test -s $$report || { echo "missing $$report" >&2; exit 1; }; \
	    echo; echo "== $$report"; cat $$report; done; } > runs/spacing.txt
