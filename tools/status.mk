# Synthesis of the release 1.2 change
# The patched copy of release 1.1's RTL (eco/status.mk) against the
# released partitions' views, for the change's cones and the sign-off
# command's equivalence. As tools/eco.mk, in a file of its own, so that no
# released level's synthesis is redone.
STATUS_SYNTH := $(BUILD)/status/synth/smem_top/synth.v
$(STATUS_SYNTH): $(BUILD)/status/src/.patched $(BLOCK_LIBS) $(call content,constraints/smem_top.sdc $(SYNTH_SCRIPT) tools/status.mk)
	@mkdir -p $(@D) $(SYNTH_CACHE)
	GATESYN_CACHE=$(SYNTH_CACHE) BLOCK_LIBS="$(BLOCK_LIBS)" \
	  $(SYNTH) $(SYNTH_SCRIPT) smem_top $(@D) $(BANKS) $(THREADS) constraints/smem_top.sdc \
	  $(addprefix $(BUILD)/status/src/,$(RTL)) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
