# Hand-off views of every level

# Each level's views are gathered in build/views/LEVEL. What the flow
# already builds in build/pnr is linked there, not copied, and the rest is
# written from the routed layout. `make views` builds the layouts first, so
# that the abstracts are those of the routed partitions.
VIEWS_DIR ?= $(BUILD)/views

view_files = $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1).gds $(VIEWS_DIR)/$(1)/$(1).lef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib $(VIEWS_DIR)/$(1)/$(1)_$(corner).spef) \
	$(foreach mode,$(SIGNOFF_MODES),$(VIEWS_DIR)/$(1)/$(1)_$(mode).sdc)

.PHONY: view-files $(addprefix views-,$(LEVELS))
view-files: $(addprefix views-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval views-$(level): $(call view_files,$(level))))

# links
# Hard links, so that a copy of the folder holds the files themselves.
link_view = mkdir -p $(@D) && ln -f $< $@

define view_link
$(VIEWS_DIR)/$(1): $(PNR_ROOT)/$(2)
	$$(link_view)
endef
$(foreach level,$(LEVELS),$(eval $(call view_link,$(level)/$(level).gds,$(level)/final.gds)))
$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call view_link,$(level)/$(level)_$(corner).spef,$(level)/$(level)_$(corner).spef))))

# A timing view is handed off only with every clock pin's min_clock_tree_path
# no larger than its max_clock_tree_path.
define timing_view_link
$(VIEWS_DIR)/$(1): $(PNR_ROOT)/$(1) scripts/check_clock_arcs.py
	$(PYTHON) scripts/check_clock_arcs.py $$<
	$$(link_view)
endef
$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view_link,$(level)/$(level)_$(corner).lib))))

# A partition's abstract in build/pnr is of its placed layout unless
# ABSTRACT_SOURCE is final, so the link is refused otherwise.
define abstract_link
$(VIEWS_DIR)/$(1)/$(1).lef: $(PNR_ROOT)/$(1)/$(1).lef
	@test "$(2)" = final || { echo "$$@: the abstract in build/pnr is of the $(2) layout; run make views"; exit 1; }
	$$(link_view)
endef
$(foreach partition,$(PARTITIONS),$(eval $(call abstract_link,$(partition),$(ABSTRACT_SOURCE))))
$(eval $(call abstract_link,smem_top,final))

# netlists of the routed layouts
$(foreach level,$(LEVELS),$(eval $(call netlist_rule,$(VIEWS_DIR)/$(level)/$(level).v,$(PNR_ROOT)/$(level)/final.odb,$(PNR_ROOT)/$(level)/netlist.log)))

# constraints by mode
# The SDC of each sign-off mode is read on the routed layout, so that the
# port budgets name the register nearest the mean clock arrival, and written
# out flat. The top's session reads the partitions' views of every corner.
define mode_sdc_rule
$(VIEWS_DIR)/$(1)/$(1)_$(2).sdc: $(PNR_ROOT)/$(1)/final.odb $(SDC_DIR)/$(1).sdc flow/mode_sdc.tcl flow/corners.tcl \
		$(if $(filter smem_top,$(1)),$(foreach partition,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),\
		$(PNR_ROOT)/$(partition)/$(partition)_$(corner).lib)))
	@mkdir -p $$(@D)
	LEVEL=$(1) PNR_OUT=$(PNR_ROOT)/$(1) PNR_ROOT=$(PNR_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  SDC=$(SDC_DIR)/$(1).sdc SIGNOFF_MODE=$(2) MODE_SDC=$$@.part $$(PNR) flow/mode_sdc.tcl \
	  > $(PNR_ROOT)/$(1)/sdc_$(2).log 2>&1 || { tail -n 20 $(PNR_ROOT)/$(1)/sdc_$(2).log; exit 1; }
	mv $$@.part $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(SIGNOFF_MODES),$(eval $(call mode_sdc_rule,$(level),$(mode)))))
