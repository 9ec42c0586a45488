# Synthesis of the release 1.1 change
# The patched copy of the RTL (eco/eco.mk) against the released partitions'
# views, for the change's cones and the sign-off command's equivalence. It
# stands in a file of its own, so that the released levels' synthesis,
# which follows tools/tools.mk, is not redone.
ECO_SYNTH := $(BUILD)/eco/synth/smem_top/synth.v
$(ECO_SYNTH): $(BUILD)/eco/src/.patched $(BLOCK_LIBS) $(call content,constraints/smem_top.sdc $(SYNTH_SCRIPT) tools/eco.mk)
	@mkdir -p $(@D) $(SYNTH_CACHE)
	GATESYN_CACHE=$(SYNTH_CACHE) BLOCK_LIBS="$(BLOCK_LIBS)" \
	  $(SYNTH) $(SYNTH_SCRIPT) smem_top $(@D) $(BANKS) $(THREADS) constraints/smem_top.sdc \
	  $(addprefix $(BUILD)/eco/src/,$(RTL)) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
