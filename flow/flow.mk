# Physical flow through placement

PNR ?= openroad -exit -no_init
OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_DIR ?= $(BUILD)/synth
SDC_DIR ?= constraints
PNR_ROOT ?= $(BUILD)/pnr
PICTURES ?= runs/pictures

PNR_ENV = LEVEL=$* PNR_OUT=$(PNR_ROOT)/$* PNR_ROOT=$(PNR_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) \
	THREADS=$(THREADS) NETLIST=$(SYNTH_DIR)/$*/synth.v SDC=$(SDC_DIR)/$*.sdc

.PHONY: place floorplan pictures check-floorplan
.PHONY: $(addprefix floorplan-,$(LEVELS)) $(addprefix place-,$(LEVELS))
.PHONY: $(addprefix picture-,$(LEVELS)) $(addprefix check-floorplan-,$(LEVELS))

floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
pictures: $(addprefix picture-,$(LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(PNR_ROOT)/$(level)/pdn.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(PNR_ROOT)/$(level)/placed.def))
$(foreach level,$(LEVELS),$(eval picture-$(level): $(PICTURES)/$(level)_placed.png))

# stages
.PRECIOUS: $(PNR_ROOT)/%/floorplan.odb $(PNR_ROOT)/%/pins.odb $(PNR_ROOT)/%/pdn.odb $(PNR_ROOT)/%/scan.odb
$(PNR_ROOT)/%/floorplan.odb: $(SYNTH_DIR)/%/synth.v \
		$(call content,$(SDC_DIR)/%.sdc flow/settings.tcl flow/kit.tcl flow/nets.tcl flow/floorplan.tcl flow/macros_%.tcl)
	@mkdir -p $(@D)
	$(PNR_ENV) $(PNR) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(PNR_ROOT)/%/pins.odb: $(PNR_ROOT)/%/floorplan.odb $(call content,flow/pins.tcl flow/pins_%.tcl)
	$(PNR_ENV) $(PNR) flow/pins.tcl 2>&1 | tee $(@D)/pins.log; test $${PIPESTATUS[0]} -eq 0

$(PNR_ROOT)/%/pdn.odb: $(PNR_ROOT)/%/pins.odb $(call content,flow/pdn.tcl)
	$(PNR_ENV) $(PNR) flow/pdn.tcl 2>&1 | tee $(@D)/pdn.log; test $${PIPESTATUS[0]} -eq 0

$(PNR_ROOT)/%/scan.odb: $(PNR_ROOT)/%/pdn.odb $(call content,flow/scan.tcl flow/chains.tcl)
	$(PNR_ENV) $(PNR) flow/scan.tcl 2>&1 | tee $(@D)/scan.log; test $${PIPESTATUS[0]} -eq 0

$(PNR_ROOT)/%/placed.odb $(PNR_ROOT)/%/placed.def: $(PNR_ROOT)/%/scan.odb \
		$(call content,flow/place.tcl flow/chains.tcl flow/cones.tcl)
	$(PNR_ENV) $(PNR) flow/place.tcl 2>&1 | tee $(@D)/place.log; test $${PIPESTATUS[0]} -eq 0
$(PNR_ROOT)/smem_top/placed.odb $(PNR_ROOT)/smem_top/placed.def: $(call content,flow/place_smem_top.tcl flow/ports_smem_top.tcl)

# The top places each partition from the abstract of its placed layout.
ABSTRACT_SOURCE ?= placed

define abstract_rule
$(PNR_ROOT)/$(1)/$(1).lef: $(PNR_ROOT)/$(1)/$(2).odb $(call content,flow/abstract.tcl)
	LEVEL=$(1) PNR_OUT=$(PNR_ROOT)/$(1) PNR_ROOT=$(PNR_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
		ABSTRACT_SOURCE=$(2) \
		$(PNR) flow/abstract.tcl 2>&1 | tee $(PNR_ROOT)/$(1)/abstract.log; test $$$${PIPESTATUS[0]} -eq 0
endef
$(foreach partition,$(PARTITIONS),$(eval $(call abstract_rule,$(partition),$(ABSTRACT_SOURCE))))

$(PNR_ROOT)/smem_top/floorplan.odb: $(foreach partition,$(PARTITIONS),$(PNR_ROOT)/$(partition)/$(partition).lef) \
	$(call content,flow/outline_smem_top.tcl)
$(PNR_ROOT)/smem_top/pdn.odb: $(call content,flow/pdn_smem_top.tcl)

# constraints port by port
# Each level's SDC in each sign-off mode, read on its synthesized netlist
# and written out again with every port's delays of its own.
RESOLVED_SDC_DIR ?= $(BUILD)/sdc
SIGNOFF_MODES := func shift

define resolved_sdc_rule
$(RESOLVED_SDC_DIR)/$(1)_$(2).sdc: $(SYNTH_DIR)/$(1)/synth.v $(SDC_DIR)/$(1).sdc scripts/resolve_sdc.tcl \
		scripts/timing_libraries.tcl
	@mkdir -p $$(@D)
	SIGNOFF_MODE=$(2) LEVEL=$(1) NETLIST=$$< SDC=$(SDC_DIR)/$(1).sdc RESOLVED_SDC=$$@.part PLATFORM_DIR=$(PLATFORM_DIR) \
	  $$(PNR) scripts/resolve_sdc.tcl > $(RESOLVED_SDC_DIR)/$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(RESOLVED_SDC_DIR)/$(1)_$(2).log; exit 1; }
	mv $$@.part $$@
endef
$(foreach level,$(LEVELS),$(foreach mode,$(SIGNOFF_MODES),$(eval $(call resolved_sdc_rule,$(level),$(mode)))))

# pin orders for the teams beside the block
# Cut from the top's pin order as soon as the pin stage has written it, with
# each port's functional budget. They are committed under runs/ and held to
# these by the sign-off command's rebuilt check.
PIN_TABLES := $(foreach edge,north south west,$(PNR_ROOT)/smem_top/pin_order_$(edge).csv)

.PHONY: pin-tables
pin-tables: $(PIN_TABLES)

$(PIN_TABLES) &: $(PNR_ROOT)/smem_top/pins.odb $(RESOLVED_SDC_DIR)/smem_top_func.sdc scripts/pin_tables.py \
		scripts/sdc_ports.py
	$(PYTHON) scripts/pin_tables.py --order $(PNR_ROOT)/smem_top/pin_order.csv --sdc $(RESOLVED_SDC_DIR)/smem_top_func.sdc \
	  --out $(PNR_ROOT)/smem_top --source "the top's pin stage (flow/pins.tcl) and constraints/smem_top.sdc in func mode"
$(PNR_ROOT)/smem_top/pdn.odb: | $(PIN_TABLES)

# pictures
$(PICTURES)/%_placed.png: $(PNR_ROOT)/%/placed.def flow/picture.tcl
	@mkdir -p $(@D)
	$(PNR_ENV) QT_QPA_PLATFORM=offscreen PICTURE=$@ $(OPENROAD) -exit flow/picture.tcl > $(PNR_ROOT)/$*/picture.log 2>&1

# floorplan and scan targets on the placed layout
$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: $(PNR_ROOT)/%/placed.def scripts/check_floorplan.tcl
	$(PNR_ENV) $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(PNR_ROOT)/$*/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

# the same targets on the routed layout, where filler and decap cells count
# as free room
.PHONY: check-routed $(addprefix check-routed-,$(LEVELS))
check-routed: $(addprefix check-routed-,$(LEVELS))
$(addprefix check-routed-,$(LEVELS)): check-routed-%: $(PNR_ROOT)/%/final.def scripts/check_floorplan.tcl
	$(PNR_ENV) DEF=$< $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(PNR_ROOT)/$*/check_routed.log; test $${PIPESTATUS[0]} -eq 0
