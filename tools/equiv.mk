# Equivalence of the placed bank group with the RTL

EQUIV_LEVEL := smem_bank_group
EQUIV_DIR := $(BUILD)/equiv/$(EQUIV_LEVEL)
EQUIV_WALL_S ?= 240

# SS libraries of all three flavours and the bank SRAM, as in synthesis
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach flavour,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
	$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
	$(EQUIV_LIB_DIR)/fakeram7_256x32.lib

.PHONY: equiv-smem_bank_group

# reference
$(EQUIV_DIR)/in/ref.v: $(RTL) tools/equiv.mk
	@mkdir -p $(@D)
	$(SYNTH) ref --top $(EQUIV_LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/findings.txt -o $@ $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }

# placed netlist
$(EQUIV_DIR)/in/net.v: $(BUILD)/pnr/$(EQUIV_LEVEL)/placed.odb tools/equiv_netlist.tcl
	@mkdir -p $(@D)
	PLACED_ODB=$< NETLIST=$(EQUIV_DIR)/placed.v CHECKED_NETLIST=$@ \
	  $(PNR) tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/netlist.log; exit 1; }

# job
# The stages that synthesis wrote beside its netlist guide the search.
$(EQUIV_DIR)/in/job.yaml: $(BUILD)/synth/$(EQUIV_LEVEL)/synth.v tools/equiv_job.sh tools/equiv.mk
	@mkdir -p $(@D)
	bash tools/equiv_job.sh $@ $(EQUIV_LEVEL) core_clk $(BUILD)/synth/$(EQUIV_LEVEL)/stages \
	  $(EQUIV_WALL_S) $(THREADS) $(EQUIV_LIBS)

# check
# The checker runs in the real folder behind the build link. Only exit 0 is
# a pass, because a fault can also end as 2 (no answer within the budget).
equiv-smem_bank_group: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/job.yaml
	cd -P $(EQUIV_DIR) && $(EQUIV_RUN) in/job.yaml
