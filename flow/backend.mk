# Physical flow from the clock tree to GDS, abstracts and timing views

KLAYOUT ?= klayout
VIEW_CORNERS := slow typical fast
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

.PHONY: $(foreach stage,cts route gds final,$(addprefix $(stage)-,$(LEVELS)))

$(foreach level,$(LEVELS),$(eval cts-$(level): $(PNR_ROOT)/$(level)/cts.odb))
$(foreach level,$(LEVELS),$(eval route-$(level): $(PNR_ROOT)/$(level)/final.odb))
$(foreach level,$(LEVELS),$(eval gds-$(level): $(PNR_ROOT)/$(level)/final.gds))
$(foreach level,$(PARTITIONS),$(eval final-$(level): gds-$(level) $(PNR_ROOT)/$(level)/$(level).lef \
	$(foreach corner,$(VIEW_CORNERS),$(PNR_ROOT)/$(level)/$(level)_$(corner).lib)))
final-smem_top: gds-smem_top $(PIN_TABLES)

# stages
.PRECIOUS: $(PNR_ROOT)/%/cts.odb $(PNR_ROOT)/%/routed.odb $(PNR_ROOT)/%/eco.odb $(PNR_ROOT)/%/eco.def \
	$(PNR_ROOT)/%/final.odb $(PNR_ROOT)/%/final.def
$(PNR_ROOT)/%/cts.odb: $(PNR_ROOT)/%/placed.odb $(call content,flow/cts.tcl flow/corners.tcl)
	$(PNR_ENV) CTS_ARGS="$(CTS_ARGS)" $(PNR) flow/cts.tcl 2>&1 | tee $(@D)/cts.log; test $${PIPESTATUS[0]} -eq 0

# A route hook, where one is set, takes the partitions' detailed routes.
$(PNR_ROOT)/%/routed.odb: $(PNR_ROOT)/%/cts.odb $(call content,flow/route.tcl flow/corners.tcl $(ROUTE_HOOK) $(REPAIR_HOOK))
	$(PNR_ENV) ROUTE_HOOK=$(if $(filter $*,$(PARTITIONS)),$(ROUTE_HOOK)) $(PNR) flow/route.tcl 2>&1 | tee $(@D)/route.log; test $${PIPESTATUS[0]} -eq 0

# The ECO repairs the last timing misses on the routed database, and the
# hold stage then repairs hold at the fast corner alone, on the sign-off
# command's parasitics of the ECO's layout.
$(PNR_ROOT)/%/eco.odb $(PNR_ROOT)/%/eco.def: $(PNR_ROOT)/%/routed.odb $(call content,flow/eco.tcl flow/corners.tcl $(REPAIR_HOOK))
	$(PNR_ENV) $(PNR) flow/eco.tcl 2>&1 | tee $(@D)/eco.log; test $${PIPESTATUS[0]} -eq 0

$(PNR_ROOT)/%/final.odb $(PNR_ROOT)/%/final.def: $(PNR_ROOT)/%/eco.odb $(call content,flow/hold.tcl flow/corners.tcl)
	$(PNR_ENV) HOLD_SPEF=$(PNR_ROOT)/$*/eco_parasitics/parasitics/FF.spef $(PNR) flow/hold.tcl 2>&1 | tee $(@D)/hold.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The command extracts the layout that its configuration names, so the top's
# names its stage by a variable. Only the parasitics are taken from the run.
$(PNR_ROOT)/smem_top/eco_parasitics/parasitics/FF.spef: $(PNR_ROOT)/smem_top/eco.def $(call content,$(call config_of,smem_top))
	signoff run $(call config_of,smem_top) --only parasitics -D layout=eco -j $(THREADS) --out $(PNR_ROOT)/smem_top/eco_parasitics \
	  > $(PNR_ROOT)/smem_top/eco_parasitics.log 2>&1 || { tail -n 20 $(PNR_ROOT)/smem_top/eco_parasitics.log; rm -f $@; exit 1; }
	test -s $@
$(PNR_ROOT)/smem_top/final.odb: $(PNR_ROOT)/smem_top/eco_parasitics/parasitics/FF.spef

# Under the band plan the partitions' routes close, and they take the ECO's
# repair and the hold stage on the command's parasitics as the top does.
ifeq ($(BAND_PLAN),1)
define eco_spef_rule
$(PNR_ROOT)/$(1)/eco_parasitics/parasitics/FF.spef: $(PNR_ROOT)/$(1)/eco.def $(call content,$(call config_of,$(1)))
	signoff run $(call config_of,$(1)) --only parasitics -D layout=eco -j $(THREADS) --out $(PNR_ROOT)/$(1)/eco_parasitics \
	  > $(PNR_ROOT)/$(1)/eco_parasitics.log 2>&1 || { tail -n 20 $(PNR_ROOT)/$(1)/eco_parasitics.log; rm -f $$@; exit 1; }
	test -s $$@
$(PNR_ROOT)/$(1)/final.odb: $(PNR_ROOT)/$(1)/eco_parasitics/parasitics/FF.spef
endef
$(foreach partition,$(PARTITIONS),$(eval $(call eco_spef_rule,$(partition))))
endif

$(PNR_ROOT)/%/final.gds: $(PNR_ROOT)/%/final.def $(call content,flow/gds.py)
	$(KLAYOUT) -zz -rd design=$* -rd def=$< -rd out=$@ \
	  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS) $(BLOCK_LEFS)" \
	  -rd cells="$(CELL_GDS)" -rd blocks="$(BLOCK_GDS)" -r flow/gds.py > $(@D)/gds.log 2>&1 || \
	  { tail -n 20 $(@D)/gds.log; exit 1; }

# Routed timing, views and parasitics of a level, each corner in a session
# of its own. They are read from the DEF in OpenROAD, whose extraction takes
# the router's shorts (see corners.tcl). A partition's abstract comes from
# flow.mk's rule, with ABSTRACT_SOURCE = final. The top's views are timed
# with the partitions' views of the same corner.
define views_rule
$(PNR_ROOT)/$(1)/$(1)_%.lib $(PNR_ROOT)/$(1)/$(1)_%.spef: $(PNR_ROOT)/$(1)/final.def \
		$(call content,$(SDC_DIR)/$(1).sdc flow/views.tcl flow/corners.tcl) $(2)
	LEVEL=$(1) PNR_OUT=$(PNR_ROOT)/$(1) PNR_ROOT=$(PNR_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  SDC=$(SDC_DIR)/$(1).sdc VIEW=$$* $(OPENROAD) -exit -no_init flow/views.tcl 2>&1 | tee $(PNR_ROOT)/$(1)/view_$$*.log; \
	  test $$$${PIPESTATUS[0]} -eq 0
endef
$(foreach partition,$(PARTITIONS),$(eval $(call views_rule,$(partition))))
$(eval $(call views_rule,smem_top,$(foreach partition,$(PARTITIONS),$(PNR_ROOT)/$(partition)/$(partition)_%.lib)))

# The top's own abstract is only handed off, and always from its routed
# layout.
$(eval $(call abstract_rule,smem_top,final))

# The top is timed with the partitions' views at every stage from the tree
# on, and its GDS takes in theirs.
$(PNR_ROOT)/smem_top/cts.odb $(PNR_ROOT)/smem_top/routed.odb $(PNR_ROOT)/smem_top/eco.odb $(PNR_ROOT)/smem_top/final.odb: \
	$(foreach partition,$(PARTITIONS),$(foreach corner,slow fast,$(PNR_ROOT)/$(partition)/$(partition)_$(corner).lib))
$(PNR_ROOT)/smem_top/cts.odb: $(call content,$(wildcard flow/cts_smem_top.tcl))
$(PNR_ROOT)/smem_top/routed.odb: $(call content,$(wildcard flow/route_smem_top.tcl))
# The stream reader looks for a LEF that is not absolute beside the DEF, and
# puts an empty stand-in where it finds none, so the partitions' views are
# named by absolute paths.
$(PNR_ROOT)/smem_top/final.gds: private BLOCK_GDS = $(foreach partition,$(PARTITIONS),$(abspath $(PNR_ROOT)/$(partition)/final.gds))
$(PNR_ROOT)/smem_top/final.gds: private BLOCK_LEFS = $(foreach partition,$(PARTITIONS),$(abspath $(PNR_ROOT)/$(partition)/$(partition).lef))
$(PNR_ROOT)/smem_top/final.gds: $(foreach partition,$(PARTITIONS),$(PNR_ROOT)/$(partition)/final.gds)

# pictures
.PHONY: $(addprefix routed-picture-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval routed-picture-$(level): $(PICTURES)/$(level)_routed.png))
$(PICTURES)/%_routed.png: $(PNR_ROOT)/%/final.def flow/picture_routed.tcl
	@mkdir -p $(@D)
	$(PNR_ENV) QT_QPA_PLATFORM=offscreen PICTURE=$@ $(OPENROAD) -exit flow/picture_routed.tcl > $(PNR_ROOT)/$*/picture_routed.log 2>&1
