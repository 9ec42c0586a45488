# Release 1.1: the configuration-after-reset change, as a patch on the frozen RTL and testbench

ECO_PATCH := eco/config_after_reset.patch
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_TB := $(sort $(wildcard tb/*))

ECO_RUNS := test=reset_config_last_cycle,seed=1 test=reset_config_handover,seed=1 \
	test=reset_config_fabric_reset,seed=1 test=reset_config_back_to_back,seed=1 \
	test=reset_config_first_request,seed=1
ECO_FROZEN_RTL_RUNS := test=reset_config,seed=1 $(ECO_RUNS)

# patched copy
# Only a patch that applies exactly is taken. An offset or fuzz means that a
# frozen file has changed under it, so the patch must be made again.
$(ECO_SRC)/.patched: $(call content,$(RTL) $(ECO_TB) $(SIM_MODELS) $(ECO_PATCH))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb sim $(ECO_SRC)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(abspath $(ECO_PATCH)) \
	  > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; exit 1; }
	@if grep -E "offset|fuzz" $(ECO_DIR)/patch.log; then echo "$(ECO_PATCH) does not apply cleanly"; exit 1; fi
	@cat $(ECO_DIR)/patch.log
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/.patched

# file lists
# The bench's own list, with the RTL, testbench and SRAM models taken from
# the patched copy. The frozen RTL's list takes only the testbench from it.
eco_files = $(foreach file,$(BENCH_FILES),$(if $(filter $(1),$(file)),$(ECO_SRC)/$(file),$(file)))
ECO_FILES := $(call eco_files,rtl/% tb/% sim/%)
ECO_FROZEN_RTL_FILES := $(call eco_files,tb/%)

# testbench runs
# As bench-16 and bench-32: every run is printed, a run that is not listed as
# a miss must end with BENCH PASS, and a listed miss that passes fails the
# target. The patched copy has no miss.
#   $(call eco_bench,FOLDER,BANKS,FILES,RUNS,MISSES)
define eco_bench
	@mkdir -p $(1)
	@printf '%s\n' $(3) > $(1)/files.f
	@status=0; : > $(1)/summary.txt; \
	for run in $(4); do \
	  log=$(1)/$$run.log; \
	  plusargs=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  $(call bench_sim,$(1)/files.f,smem_tb,BANKS=$(2),SMEM_TB_PASS_BANKS,$$plusargs) > $$log 2>&1; \
	  if [ $$? -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	  case " $(5) " in \
	    *" $$run "*) if [ $$verdict = PASS ]; then verdict="PASS (listed as a miss)"; status=1; else verdict=MISS; fi;; \
	    *) [ $$verdict = PASS ] || status=1;; \
	  esac; \
	  cycles=$$(sed -n 's/^requests .* cycles \([0-9]*\)$$/\1/p' $$log); \
	  figures=$$(sed -n 's/^FIGURE //p' $$log | tr '\n' ' '); \
	  printf '%-40s %-4s %6s cycles %s\n' $$run "$$verdict" "$$cycles" "$$figures" | tee -a $(1)/summary.txt; \
	  [ "$$verdict" = PASS ] || grep -m 1 "^BENCH FAIL" $$log || tail -n 3 $$log; \
	done; exit $$status
endef

.PHONY: eco-bench-16 eco-bench-32 eco-bench-frozen-rtl-16 eco-bench-frozen-rtl-32
eco-bench-16 eco-bench-32: eco-bench-%: $(ECO_SRC)/.patched
	$(call eco_bench,$(ECO_DIR)/bench/$*,$*,$(ECO_FILES),$(BENCH_RUNS) $(ECO_RUNS),)

# The patched testbench on the frozen RTL, where reset_config and each new
# run must fail, which shows that the runs see the fault the patch removes.
eco-bench-frozen-rtl-16 eco-bench-frozen-rtl-32: eco-bench-frozen-rtl-%: $(ECO_SRC)/.patched
	$(call eco_bench,$(ECO_DIR)/frozen_rtl/$*,$*,$(ECO_FROZEN_RTL_FILES),$(ECO_FROZEN_RTL_RUNS),$(ECO_FROZEN_RTL_RUNS))
