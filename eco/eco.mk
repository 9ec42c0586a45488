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
$(ECO_SRC)/.patched: $(call content,$(FROZEN_RTL) $(ECO_TB) $(SIM_MODELS) $(ECO_PATCH))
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

# layout of the change
# The changed registers' cones go into the released top's routed database,
# and the partitions, their GDS and their views stay as released. Hold is
# then repaired as in the released flow, on the sign-off command's
# parasitics of the changed layout.
ECO_PNR := $(ECO_DIR)/pnr/smem_top
# Every register of the top is compared but those of the reset
# synchronizers, whose asynchronous cells the cone reader does not model;
# the change does not reach them, and the sign-off command's equivalence
# check covers every register.
ECO_PREFIXES := u_admission. u_ahb. u_config_core. u_config_fabric. u_fill_drops. u_fill_queue. \
	u_lane_errors. u_lane_group. u_order. u_request_queue. u_resolver. u_status.
ECO_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE INVBUF SEQ, \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)))
ECO_ENV = LEVEL=smem_top PNR_OUT=$(ECO_PNR) PNR_ROOT=$(PNR_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	NETLIST=$(ECO_SYNTH) SDC=$(SDC_DIR)/smem_top.sdc

.PHONY: eco-layout eco-signoff
eco-layout: $(ECO_PNR)/final.gds

# The edits are written again whenever the script or its settings change,
# and replace the last ones only where they differ, so that the layout is
# redone only for a different change.
# The released top's sign-off run (make signoff) names its slowest paths,
# whose nets the change leaves alone.
ECO_CRITICAL := $(SIGNOFF_DIR)/smem_top/timing/func/SS/setup.rpt
$(ECO_DIR)/cones.tcl: $(SYNTH_DIR)/smem_top/synth.v $(ECO_SYNTH) $(NETLIST_DIR)/smem_top.v $(ECO_CRITICAL) \
		$(call content,scripts/eco_cones.py eco/eco.mk)
	$(PYTHON) scripts/eco_cones.py --top smem_top --old $< --new $(ECO_SYNTH) $(addprefix --prefix ,$(ECO_PREFIXES)) \
	  --released $(NETLIST_DIR)/smem_top.v --critical $(ECO_CRITICAL) --liberty $(ECO_LIBERTY) --tcl $@.part --summary $(ECO_DIR)/cones.json
	cmp -s $@.part $@ && rm $@.part || mv $@.part $@

# The free tracks beside the released clock trunk, closed to the change's
# routes.
$(ECO_DIR)/keepout.tcl: $(PNR_ROOT)/smem_top/final.def $(call content,scripts/eco_keepout.py)
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_keepout.py --def $< --tcl $@.part --summary $(ECO_DIR)/keepout.json
	cmp -s $@.part $@ && rm $@.part || mv $@.part $@

$(ECO_PNR)/eco.odb $(ECO_PNR)/eco.def: $(PNR_ROOT)/smem_top/final.odb $(ECO_DIR)/cones.tcl $(ECO_DIR)/keepout.tcl \
		$(call content,flow/eco_change.tcl flow/held_route.tcl flow/nets.tcl flow/corners.tcl)
	@mkdir -p $(ECO_PNR)
	$(ECO_ENV) RELEASED_ODB=$< ECO_EDITS=$(ECO_DIR)/cones.tcl ECO_KEEPOUT=$(ECO_DIR)/keepout.tcl \
	  $(PNR) flow/eco_change.tcl 2>&1 | tee $(ECO_PNR)/change.log; test $${PIPESTATUS[0]} -eq 0

$(ECO_PNR)/eco_parasitics/parasitics/FF.spef: $(ECO_PNR)/eco.def $(call content,signoff/smem_top_eco.toml)
	signoff run signoff/smem_top_eco.toml --only parasitics -D layout=eco -j $(THREADS) --out $(ECO_PNR)/eco_parasitics \
	  > $(ECO_PNR)/eco_parasitics.log 2>&1 || { tail -n 20 $(ECO_PNR)/eco_parasitics.log; rm -f $@; exit 1; }
	test -s $@

$(ECO_PNR)/final.odb $(ECO_PNR)/final.def: $(ECO_PNR)/eco.odb $(ECO_PNR)/eco_parasitics/parasitics/FF.spef \
		$(call content,flow/hold.tcl flow/corners.tcl)
	$(ECO_ENV) HOLD_SPEF=$(ECO_PNR)/eco_parasitics/parasitics/FF.spef $(PNR) flow/hold.tcl 2>&1 | tee $(ECO_PNR)/hold.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(ECO_PNR)/final.gds: $(ECO_PNR)/final.def $(foreach partition,$(PARTITIONS),$(PNR_ROOT)/$(partition)/final.gds) \
		$(call content,flow/gds.py)
	$(KLAYOUT) -zz -rd design=smem_top -rd def=$< -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(CELL_LEFS) $(foreach partition,$(PARTITIONS),$(abspath $(PNR_ROOT)/$(partition)/$(partition).lef))" \
	  -rd cells="$(CELL_GDS)" -rd blocks="$(foreach partition,$(PARTITIONS),$(abspath $(PNR_ROOT)/$(partition)/final.gds))" \
	  -r flow/gds.py > $(ECO_PNR)/gds.log 2>&1 || { tail -n 20 $(ECO_PNR)/gds.log; exit 1; }

# sign-off of the change, after the released levels
# As the released top: in parts, each with its own output folder, LVS last
# and alone under the memory cap, then the summary of every part. The
# levels check reads the released partitions' runs in their default folders.
ECO_SIGNOFF_OUT := $(ECO_DIR)/signoff_runs
ECO_SIGNOFF_LOGS := $(ECO_DIR)/signoff_logs
ECO_TIME_RUN = /usr/bin/time -v -o $(ECO_SIGNOFF_LOGS)/$@.time
ECO_PARTS := checks drc levels lvs

.PHONY: eco-signoff-runs $(addprefix eco-signoff-,$(ECO_PARTS))
eco-signoff: eco-layout
	rm -rf $(ECO_SIGNOFF_LOGS) && mkdir -p $(ECO_SIGNOFF_LOGS)
	$(MAKE) -j 2 ABSTRACT_SOURCE=final eco-signoff-checks eco-signoff-drc
	$(MAKE) ABSTRACT_SOURCE=final eco-signoff-levels
	$(MAKE) ABSTRACT_SOURCE=final own-check-spacing-eco
	$(MAKE) ABSTRACT_SOURCE=final eco-signoff-lvs
	$(PYTHON) scripts/signoff_summary.py --logs $(ECO_SIGNOFF_LOGS) --pending signoff/pending \
	  --runs $(addprefix eco-signoff-,$(ECO_PARTS)) --own own-check-spacing-eco

eco-signoff-checks:
	$(ECO_TIME_RUN) signoff run signoff/smem_top_eco.toml --only $(TOP_CHECKS) $(RECORD) -j $(SIGNOFF_JOBS) \
	  --out $(ECO_SIGNOFF_OUT)/checks > $(ECO_SIGNOFF_LOGS)/$@.log 2>&1; echo $$? > $(ECO_SIGNOFF_LOGS)/$@.status

eco-signoff-drc eco-signoff-levels: eco-signoff-%:
	$(ECO_TIME_RUN) signoff run signoff/smem_top_eco.toml --only $* -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT)/$* \
	  > $(ECO_SIGNOFF_LOGS)/$@.log 2>&1; echo $$? > $(ECO_SIGNOFF_LOGS)/$@.status

eco-signoff-lvs:
	ulimit -v $(LVS_MEMORY_KB); $(ECO_TIME_RUN) signoff run signoff/smem_top_eco.toml --only lvs -j 1 \
	  --out $(ECO_SIGNOFF_OUT)/lvs > $(ECO_SIGNOFF_LOGS)/$@.log 2>&1; echo $$? > $(ECO_SIGNOFF_LOGS)/$@.status

# the changed top's M2 and M3 spacing at every edge, the project's own check
$(eval $(call spacing_check,check-spacing-eco,smem_top,$(ECO_PNR)/final.gds,$(ECO_DIR)/spacing/smem_top.txt))
.PHONY: own-check-spacing-eco
own-check-spacing-eco:
	$(MAKE) ABSTRACT_SOURCE=final check-spacing-eco > $(ECO_SIGNOFF_LOGS)/$@.log 2>&1; echo $$? > $(ECO_SIGNOFF_LOGS)/$@.status

# picture of the change: the cells around it, the new ones in red
ECO_PICTURE := $(PICTURES)/smem_top_eco_change.png
.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)
$(ECO_PICTURE): $(ECO_PNR)/final.def flow/picture_eco.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -rd layout_def=$< -rd cells=$(ECO_PNR)/eco_cells.txt \
	  -rd lefs="$(CELL_LEFS) $(foreach partition,$(PARTITIONS),$(PNR_ROOT)/$(partition)/$(partition).lef)" \
	  -rd out=$@ -r flow/picture_eco.py

# hand-off views of the changed top
# As make views gathers them for release 1.0, in build/eco/views/smem_top,
# from the changed top's routed layout: netlist, GDS, abstract, timing view
# and SPEF per corner (each corner in a session of its own), and the SDC of
# each sign-off mode. The partitions' views are those of release 1.0, in
# build/views.
ECO_VIEWS_DIR := $(ECO_DIR)/views/smem_top
ECO_VIEW_FILES := $(ECO_VIEWS_DIR)/smem_top.v $(ECO_VIEWS_DIR)/smem_top.gds $(ECO_VIEWS_DIR)/smem_top.lef \
	$(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/smem_top_$(corner).lib $(ECO_VIEWS_DIR)/smem_top_$(corner).spef) \
	$(foreach mode,$(SIGNOFF_MODES),$(ECO_VIEWS_DIR)/smem_top_$(mode).sdc)

.PHONY: eco-views
eco-views: $(ECO_VIEW_FILES)

.PRECIOUS: $(ECO_PNR)/smem_top_%.lib $(ECO_PNR)/smem_top_%.spef
$(ECO_PNR)/smem_top_%.lib $(ECO_PNR)/smem_top_%.spef: $(ECO_PNR)/final.def \
		$(call content,$(SDC_DIR)/smem_top.sdc flow/views.tcl flow/corners.tcl) \
		$(foreach partition,$(PARTITIONS),$(PNR_ROOT)/$(partition)/$(partition)_%.lib)
	$(ECO_ENV) VIEW=$* $(OPENROAD) -exit -no_init flow/views.tcl 2>&1 | tee $(ECO_PNR)/view_$*.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(ECO_PNR)/smem_top.lef: $(ECO_PNR)/final.odb $(call content,flow/abstract.tcl)
	$(ECO_ENV) ABSTRACT_SOURCE=final $(PNR) flow/abstract.tcl 2>&1 | tee $(ECO_PNR)/abstract.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(eval $(call netlist_rule,$(ECO_VIEWS_DIR)/smem_top.v,$(ECO_PNR)/final.odb,$(ECO_PNR)/netlist.log))

$(ECO_VIEWS_DIR)/smem_top.gds: $(ECO_PNR)/final.gds
	$(link_view)
$(ECO_VIEWS_DIR)/smem_top.lef: $(ECO_PNR)/smem_top.lef
	$(link_view)
$(ECO_VIEWS_DIR)/smem_top_%.spef: $(ECO_PNR)/smem_top_%.spef
	$(link_view)
$(ECO_VIEWS_DIR)/smem_top_%.lib: $(ECO_PNR)/smem_top_%.lib scripts/check_clock_arcs.py
	$(PYTHON) scripts/check_clock_arcs.py $<
	$(link_view)

$(foreach mode,$(SIGNOFF_MODES),$(eval $(ECO_VIEWS_DIR)/smem_top_$(mode).sdc: $(ECO_PNR)/final.odb $(SDC_DIR)/smem_top.sdc \
	flow/mode_sdc.tcl flow/corners.tcl $(foreach partition,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),\
	$(PNR_ROOT)/$(partition)/$(partition)_$(corner).lib))))
$(ECO_VIEWS_DIR)/smem_top_%.sdc:
	@mkdir -p $(@D)
	$(ECO_ENV) SIGNOFF_MODE=$* MODE_SDC=$@.part $(PNR) flow/mode_sdc.tcl > $(ECO_PNR)/sdc_$*.log 2>&1 || \
	  { tail -n 20 $(ECO_PNR)/sdc_$*.log; exit 1; }
	mv $@.part $@
