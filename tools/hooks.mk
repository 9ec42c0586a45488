# Hooks of the router for the derivative
# The router's repair settings for the band plan's partitions (REPAIR_HOOK),
# read on the global routes and in the ECO stage (flow/smem_t.mk). Kept out
# of tools.mk, whose content the synthesis stamps follow.
BAND_REPAIR_HOOK := tools/repair_band.tcl
