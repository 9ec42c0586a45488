# BANBURY-SMEM top level, release 1.1: the configuration-after-reset change
# built into the released routed top. The partitions are those of release
# 1.0, and so are the limits.

include = ["signoff/smem_top.limits.toml", "signoff/smem_top.common.toml", "signoff/smem_top_eco.bounds.toml"]
design = "designs/smem_top_eco.json"
patience = 4

# The hold stage reads this command's parasitics of the changed layout
# before its repair (-D layout=eco).
[vars]
layout = "final"

[files]
synth = "build/eco/synth/smem_top/synth.v"
def = "build/eco/pnr/smem_top/$layout.def"
gds = "build/eco/pnr/smem_top/final.gds"

# The change's own runs, beside the twelve sign-off runs: the run that
# release 1.0 missed, and one for each case of the review.
[[extra_bench]]
top = "smem_tb"
files = ["build/eco/src/tb/smem_ref_model.sv", "build/eco/src/tb/smem_stimulus.sv", "build/eco/src/tb/smem_tb.sv"]
plusargs = [
  "+test=reset_config +seed=1",
  "+test=reset_config_last_cycle +seed=1",
  "+test=reset_config_handover +seed=1",
  "+test=reset_config_fabric_reset +seed=1",
  "+test=reset_config_back_to_back +seed=1",
  "+test=reset_config_first_request +seed=1",
]

# error counters, core_clk to HCLK
[[crossing]]
scheme = "synchroniser"
from = ["u_fill_drops.gray*", "u_lane_errors.gray*"]
reason = "FILL_DROPS and LANE_ERRORS counted in the core and sent as Gray codes, one bit changing per core cycle while counting; a core reset clears every bit at one edge, so a read in the next fabric cycles can return a count never reached, a fault that release 1.2 mends"
