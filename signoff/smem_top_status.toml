# BANBURY-SMEM top level, release 1.2: the status copies change built into
# release 1.1's routed top. The partitions are those of release 1.0, and so
# are the limits.

include = ["signoff/smem_top.limits.toml", "signoff/smem_top.common.toml", "signoff/smem_top_status.bounds.toml"]
design = "designs/smem_top_status.json"
patience = 4

# The hold stage reads this command's parasitics of the changed layout
# before its repair (-D layout=eco).
[vars]
layout = "final"

[files]
synth = "build/status/synth/smem_top/synth.v"
def = "build/status/pnr/smem_top/$layout.def"
gds = "build/status/pnr/smem_top/final.gds"

# Release 1.1's runs and the change's own two, beside the twelve sign-off
# runs.
[[extra_bench]]
top = "smem_tb"
files = ["build/status/src/tb/smem_ref_model.sv", "build/status/src/tb/smem_stimulus.sv", "build/status/src/tb/smem_tb.sv"]
plusargs = [
  "+test=reset_config +seed=1",
  "+test=reset_config_last_cycle +seed=1",
  "+test=reset_config_handover +seed=1",
  "+test=reset_config_fabric_reset +seed=1",
  "+test=reset_config_back_to_back +seed=1",
  "+test=reset_config_first_request +seed=1",
  "+test=fabric_reset_reads +seed=1",
  "+test=core_reset_counts +seed=1",
]

# error counters, core_clk to HCLK
[[crossing]]
scheme = "synchroniser"
from = ["u_fill_drops.gray*", "u_lane_errors.gray*"]
reason = "FILL_DROPS and LANE_ERRORS counted in the core and sent as Gray codes, one bit changing per core cycle at most, also at a core reset, which clears them one bit an edge (the assertion one_bit_per_edge holds it in every testbench run)"

[[crossing]]
scheme = "synchroniser"
from = ["u_fill_drops.clearing*", "u_lane_errors.clearing*"]
reason = "level that holds the counters' reads at 0 while a core reset clears their Gray registers; it rises four core cycles or more before the first Gray bit falls and falls four after the last, so its synchronizer, as deep as the Gray code's, sees it first and last"
