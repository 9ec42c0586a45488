# Release 1.2: the status copies change, as patches on release 1.1's patched copy

# The checks patch adds the change's testbench runs and the Gray register's
# assertion, and the copies patch then mends the RTL. Release 1.1 with the
# checks alone must fail every new run.
STATUS_CHECKS_PATCH := eco/status_checks.patch
STATUS_PATCH := eco/status_copies.patch
STATUS_DIR := $(BUILD)/status
STATUS_SRC := $(STATUS_DIR)/src
STATUS_CHECKED_SRC := $(STATUS_DIR)/checked_src
STATUS_RUNS := test=fabric_reset_reads,seed=1 test=core_reset_counts,seed=1

# patched copies
# As for release 1.1, only patches that apply exactly are taken.
define status_patch
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1) -i $(abspath $(2)) \
	  > $(1).log 2>&1 || { cat $(1).log; exit 1; }
	@if grep -E "offset|fuzz" $(1).log; then echo "$(2) does not apply cleanly"; exit 1; fi
	@cat $(1).log
endef

$(STATUS_CHECKED_SRC)/.patched: $(ECO_SRC)/.patched $(call content,$(STATUS_CHECKS_PATCH))
	rm -rf $(STATUS_CHECKED_SRC)
	mkdir -p $(STATUS_CHECKED_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/sim $(STATUS_CHECKED_SRC)/
	$(call status_patch,$(STATUS_CHECKED_SRC),$(STATUS_CHECKS_PATCH))
	touch $@

$(STATUS_SRC)/.patched: $(STATUS_CHECKED_SRC)/.patched $(call content,$(STATUS_PATCH))
	rm -rf $(STATUS_SRC)
	mkdir -p $(STATUS_SRC)
	cp -r $(STATUS_CHECKED_SRC)/rtl $(STATUS_CHECKED_SRC)/tb $(STATUS_CHECKED_SRC)/sim $(STATUS_SRC)/
	$(call status_patch,$(STATUS_SRC),$(STATUS_PATCH))
	touch $@

.PHONY: status-src
status-src: $(STATUS_SRC)/.patched

# testbench runs
status_files = $(foreach file,$(BENCH_FILES),$(if $(filter rtl/% tb/% sim/%,$(file)),$(1)/$(file),$(file)))
STATUS_FILES := $(call status_files,$(STATUS_SRC))
STATUS_CHECKED_FILES := $(call status_files,$(STATUS_CHECKED_SRC))

.PHONY: status-bench-16 status-bench-32 status-bench-unmended-16 status-bench-unmended-32
status-bench-16 status-bench-32: status-bench-%: $(STATUS_SRC)/.patched
	$(call eco_bench,$(STATUS_DIR)/bench/$*,$*,$(STATUS_FILES),$(BENCH_RUNS) $(ECO_RUNS) $(STATUS_RUNS),)

# Release 1.1 with the new runs and the assertion, where each new run must
# fail, which shows that they see the faults that the mend removes.
status-bench-unmended-16 status-bench-unmended-32: status-bench-unmended-%: $(STATUS_CHECKED_SRC)/.patched
	$(call eco_bench,$(STATUS_DIR)/unmended/$*,$*,$(STATUS_CHECKED_FILES),$(STATUS_RUNS),$(STATUS_RUNS))

# layout of the change
# The changed registers' cones go into release 1.1's routed top, as the
# release 1.1 change went into release 1.0's.
STATUS_PNR := $(STATUS_DIR)/pnr/smem_top
# The clock trunk and the released nets beside it are held while the change
# and its hold buffers are routed (flow/held_route.tcl).
STATUS_HELD = ECO_KEEPOUT=$(STATUS_DIR)/keepout.tcl ECO_TRUNK_HELD=1 ECO_NEIGHBOURS_HELD=1
STATUS_ENV = LEVEL=smem_top PNR_OUT=$(STATUS_PNR) PNR_ROOT=$(PNR_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	NETLIST=$(STATUS_SYNTH) SDC=$(SDC_DIR)/smem_top.sdc

.PHONY: status-layout status-signoff
status-layout: $(STATUS_PNR)/final.gds

# Release 1.1's routed netlist, and its sign-off run's slowest paths. The
# change reads the counters through a new term at two register addresses,
# which random values hardly ever select, so cones and cuts are also told
# apart by what they depend on.
$(eval $(call netlist_rule,$(STATUS_DIR)/released.v,$(ECO_PNR)/final.odb,$(STATUS_DIR)/released.log))
STATUS_CRITICAL := $(ECO_SIGNOFF_OUT)/checks/timing/func/SS/setup.rpt

$(STATUS_DIR)/cones.tcl: $(ECO_SYNTH) $(STATUS_SYNTH) $(STATUS_DIR)/released.v $(STATUS_CRITICAL) \
		$(call content,scripts/eco_cones.py eco/status.mk)
	$(PYTHON) scripts/eco_cones.py --top smem_top --old $(ECO_SYNTH) --new $(STATUS_SYNTH) $(addprefix --prefix ,$(ECO_PREFIXES)) --support \
	  --cell-prefix status_cell_ \
	  --released $(STATUS_DIR)/released.v --critical $(STATUS_CRITICAL) --liberty $(ECO_LIBERTY) --tcl $@.part \
	  --summary $(STATUS_DIR)/cones.json
	cmp -s $@.part $@ && rm $@.part || mv $@.part $@

# The clock trunk's free neighbour tracks, closed to the change's routes, and
# the nets within half a micron of its wires, which the change's routes
# leave as released unless the change joins or cuts them.
STATUS_NEIGHBOUR_REACH := 0.5
$(STATUS_DIR)/keepout.tcl: $(ECO_PNR)/final.def $(call content,scripts/eco_keepout.py eco/status.mk)
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_keepout.py --def $< --tcl $@.part --summary $(STATUS_DIR)/keepout.json --layers M4,M5,M6,M7 \
	  --neighbours $(STATUS_NEIGHBOUR_REACH)
	cmp -s $@.part $@ && rm $@.part || mv $@.part $@

# The worst path of the changed top, release 1.0's from fill_valid into
# the fill queue's clock-gate enables, is mended by hand-written edits of
# the enables' cones (eco/status_timing.tcl), sourced after the changed
# cones, so that fill_valid meets each enable in one gate.
STATUS_EDITS := $(STATUS_DIR)/cones.tcl eco/status_timing.tcl
$(STATUS_PNR)/eco.odb $(STATUS_PNR)/eco.def: $(ECO_PNR)/final.odb $(STATUS_DIR)/cones.tcl $(STATUS_DIR)/keepout.tcl \
		$(call content,flow/eco_change.tcl flow/held_route.tcl flow/nets.tcl flow/corners.tcl eco/status.mk eco/status_timing.tcl)
	@mkdir -p $(STATUS_PNR)
	$(STATUS_ENV) ECO_NAME=status $(STATUS_HELD) ECO_CUT_COPIES=nearest ECO_START=centroid ECO_ROUTED_REPAIR=1 ECO_SCAN=1 \
	  RELEASED_ODB=$< ECO_EDITS="$(STATUS_EDITS)" \
	  $(PNR) flow/eco_change.tcl 2>&1 | tee $(STATUS_PNR)/change.log; test $${PIPESTATUS[0]} -eq 0

$(STATUS_PNR)/eco_parasitics/parasitics/FF.spef: $(STATUS_PNR)/eco.def $(call content,signoff/smem_top_status.toml)
	signoff run signoff/smem_top_status.toml --only parasitics -D layout=eco -j $(THREADS) --out $(STATUS_PNR)/eco_parasitics \
	  > $(STATUS_PNR)/eco_parasitics.log 2>&1 || { tail -n 20 $(STATUS_PNR)/eco_parasitics.log; rm -f $@; exit 1; }
	test -s $@

# Nets between partition pins with under 3 ps of hold slack at the fast
# corner get a hairpin in their channel (flow/hold_detour.tcl); 0.2 ps a
# micron of its height, as a trial on this layout measured 2.0 ps for
# 8.45 um.
STATUS_HOLD_DETOUR = HOLD_DETOUR_MARGIN=3 HOLD_DETOUR_PS_UM=0.2
$(STATUS_PNR)/final.odb $(STATUS_PNR)/final.def: $(STATUS_PNR)/eco.odb $(STATUS_PNR)/eco_parasitics/parasitics/FF.spef \
		$(STATUS_DIR)/keepout.tcl $(call content,flow/hold.tcl flow/held_route.tcl flow/hold_detour.tcl flow/corners.tcl eco/status.mk)
	$(STATUS_ENV) $(STATUS_HELD) $(STATUS_HOLD_DETOUR) HOLD_SPEF=$(STATUS_PNR)/eco_parasitics/parasitics/FF.spef $(PNR) flow/hold.tcl 2>&1 | tee $(STATUS_PNR)/hold.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(STATUS_PNR)/final.gds: $(STATUS_PNR)/final.def $(foreach partition,$(PARTITIONS),$(PNR_ROOT)/$(partition)/final.gds) \
		$(call content,flow/gds.py)
	$(KLAYOUT) -zz -rd design=smem_top -rd def=$< -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(CELL_LEFS) $(foreach partition,$(PARTITIONS),$(abspath $(PNR_ROOT)/$(partition)/$(partition).lef))" \
	  -rd cells="$(CELL_GDS)" -rd blocks="$(foreach partition,$(PARTITIONS),$(abspath $(PNR_ROOT)/$(partition)/final.gds))" \
	  -r flow/gds.py > $(STATUS_PNR)/gds.log 2>&1 || { tail -n 20 $(STATUS_PNR)/gds.log; exit 1; }

# picture of the change, as for release 1.1
STATUS_PICTURE := $(PICTURES)/smem_top_status_change.png
.PHONY: status-picture
status-picture: $(STATUS_PICTURE)
$(STATUS_PICTURE): $(STATUS_PNR)/final.def flow/picture_eco.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -rd layout_def=$< -rd cells=$(STATUS_PNR)/eco_cells.txt \
	  -rd lefs="$(CELL_LEFS) $(foreach partition,$(PARTITIONS),$(PNR_ROOT)/$(partition)/$(partition).lef)" \
	  -rd out=$@ -r flow/picture_eco.py

# hand-off views of the changed top
# As make eco-views gathers release 1.1's, in build/status/views/smem_top.
STATUS_VIEWS_DIR := $(STATUS_DIR)/views/smem_top
STATUS_VIEW_FILES := $(STATUS_VIEWS_DIR)/smem_top.v $(STATUS_VIEWS_DIR)/smem_top.gds $(STATUS_VIEWS_DIR)/smem_top.lef \
	$(foreach corner,$(VIEW_CORNERS),$(STATUS_VIEWS_DIR)/smem_top_$(corner).lib $(STATUS_VIEWS_DIR)/smem_top_$(corner).spef) \
	$(foreach mode,$(SIGNOFF_MODES),$(STATUS_VIEWS_DIR)/smem_top_$(mode).sdc)

.PHONY: status-views
status-views: $(STATUS_VIEW_FILES)

.PRECIOUS: $(STATUS_PNR)/smem_top_%.lib $(STATUS_PNR)/smem_top_%.spef
$(STATUS_PNR)/smem_top_%.lib $(STATUS_PNR)/smem_top_%.spef: $(STATUS_PNR)/final.def \
		$(call content,$(SDC_DIR)/smem_top.sdc flow/views.tcl flow/corners.tcl) \
		$(foreach partition,$(PARTITIONS),$(PNR_ROOT)/$(partition)/$(partition)_%.lib)
	$(STATUS_ENV) VIEW=$* $(OPENROAD) -exit -no_init flow/views.tcl 2>&1 | tee $(STATUS_PNR)/view_$*.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(STATUS_PNR)/smem_top.lef: $(STATUS_PNR)/final.odb $(call content,flow/abstract.tcl)
	$(STATUS_ENV) ABSTRACT_SOURCE=final $(PNR) flow/abstract.tcl 2>&1 | tee $(STATUS_PNR)/abstract.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(eval $(call netlist_rule,$(STATUS_VIEWS_DIR)/smem_top.v,$(STATUS_PNR)/final.odb,$(STATUS_PNR)/netlist.log))

$(STATUS_VIEWS_DIR)/smem_top.gds: $(STATUS_PNR)/final.gds
	$(link_view)
$(STATUS_VIEWS_DIR)/smem_top.lef: $(STATUS_PNR)/smem_top.lef
	$(link_view)
$(STATUS_VIEWS_DIR)/smem_top_%.spef: $(STATUS_PNR)/smem_top_%.spef
	$(link_view)
$(STATUS_VIEWS_DIR)/smem_top_%.lib: $(STATUS_PNR)/smem_top_%.lib scripts/check_clock_arcs.py
	$(PYTHON) scripts/check_clock_arcs.py $<
	$(link_view)

$(foreach mode,$(SIGNOFF_MODES),$(eval $(STATUS_VIEWS_DIR)/smem_top_$(mode).sdc: $(STATUS_PNR)/final.odb $(SDC_DIR)/smem_top.sdc \
	flow/mode_sdc.tcl flow/corners.tcl $(foreach partition,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),\
	$(PNR_ROOT)/$(partition)/$(partition)_$(corner).lib))))
$(STATUS_VIEWS_DIR)/smem_top_%.sdc:
	@mkdir -p $(@D)
	$(STATUS_ENV) SIGNOFF_MODE=$* MODE_SDC=$@.part $(PNR) flow/mode_sdc.tcl > $(STATUS_PNR)/sdc_$*.log 2>&1 || \
	  { tail -n 20 $(STATUS_PNR)/sdc_$*.log; exit 1; }
	mv $@.part $@

# scan shift through the changed top's chains, with the partitions' own
# netlists, as make scan-sim-smem_top does for release 1.0; it fails if any
# flip-flop of the top but the reset synchronizers' is off a chain
STATUS_SCAN_DIR := $(STATUS_DIR)/scan
STATUS_SCAN_NETLISTS := $(STATUS_SCAN_DIR)/netlists/smem_top.v $(foreach partition,$(PARTITIONS),$(SCAN_DIR)/netlists/$(partition).v)
.PHONY: status-scan-sim
$(STATUS_SCAN_DIR)/netlists/smem_top.v: $(STATUS_VIEWS_DIR)/smem_top.v
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@
$(eval $(call scan_check,status-scan-sim,smem_top,$(STATUS_SCAN_DIR)/smem_top,$(STATUS_SCAN_NETLISTS)))

# sign-off of the change, after release 1.1's
# In parts, as release 1.1's, LVS last and alone under the memory cap.
STATUS_SIGNOFF_OUT := $(STATUS_DIR)/signoff_runs
STATUS_SIGNOFF_LOGS := $(STATUS_DIR)/signoff_logs
STATUS_TIME_RUN = /usr/bin/time -v -o $(STATUS_SIGNOFF_LOGS)/$@.time
STATUS_PARTS := checks drc levels lvs

.PHONY: $(addprefix status-signoff-,$(STATUS_PARTS))
status-signoff: status-layout
	rm -rf $(STATUS_SIGNOFF_LOGS) && mkdir -p $(STATUS_SIGNOFF_LOGS)
	$(MAKE) -j 2 ABSTRACT_SOURCE=final status-signoff-checks status-signoff-drc
	$(MAKE) ABSTRACT_SOURCE=final status-signoff-levels
	$(MAKE) ABSTRACT_SOURCE=final status-own-scan-sim
	$(MAKE) ABSTRACT_SOURCE=final own-check-spacing-status
	$(MAKE) ABSTRACT_SOURCE=final status-signoff-lvs
	$(PYTHON) scripts/signoff_summary.py --logs $(STATUS_SIGNOFF_LOGS) --pending signoff/pending \
	  --runs $(addprefix status-signoff-,$(STATUS_PARTS)) --own status-own-scan-sim own-check-spacing-status

status-signoff-checks:
	$(STATUS_TIME_RUN) signoff run signoff/smem_top_status.toml --only $(TOP_CHECKS) $(RECORD) -j $(SIGNOFF_JOBS) \
	  --out $(STATUS_SIGNOFF_OUT)/checks > $(STATUS_SIGNOFF_LOGS)/$@.log 2>&1; echo $$? > $(STATUS_SIGNOFF_LOGS)/$@.status

status-signoff-drc status-signoff-levels: status-signoff-%:
	$(STATUS_TIME_RUN) signoff run signoff/smem_top_status.toml --only $* -j $(SIGNOFF_JOBS) --out $(STATUS_SIGNOFF_OUT)/$* \
	  > $(STATUS_SIGNOFF_LOGS)/$@.log 2>&1; echo $$? > $(STATUS_SIGNOFF_LOGS)/$@.status

# the changed top's scan chains, the project's own check
.PHONY: status-own-scan-sim
status-own-scan-sim:
	$(MAKE) ABSTRACT_SOURCE=final status-scan-sim > $(STATUS_SIGNOFF_LOGS)/$@.log 2>&1; echo $$? > $(STATUS_SIGNOFF_LOGS)/$@.status

# the changed top's M2 and M3 spacing at every edge, the project's own check
$(eval $(call spacing_check,check-spacing-status,smem_top,$(STATUS_PNR)/final.gds,$(STATUS_DIR)/spacing/smem_top.txt))
.PHONY: own-check-spacing-status
own-check-spacing-status:
	$(MAKE) ABSTRACT_SOURCE=final check-spacing-status > $(STATUS_SIGNOFF_LOGS)/$@.log 2>&1; echo $$? > $(STATUS_SIGNOFF_LOGS)/$@.status

status-signoff-lvs:
	ulimit -v $(LVS_MEMORY_KB); $(STATUS_TIME_RUN) signoff run signoff/smem_top_status.toml --only lvs -j 1 \
	  --out $(STATUS_SIGNOFF_OUT)/lvs > $(STATUS_SIGNOFF_LOGS)/$@.log 2>&1; echo $$? > $(STATUS_SIGNOFF_LOGS)/$@.status
