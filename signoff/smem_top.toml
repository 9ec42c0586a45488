# BANBURY-SMEM top level
# The bank groups and the collector are hardened partitions, each signed off
# at its own level first.

include = ["signoff/smem_top.limits.toml", "signoff/smem_top.common.toml"]
design = "designs/smem_top.json"

# The top's layout holds the five partitions flat, so its decks and timing
# take several times a partition's run.
patience = 4

# The layout's stage: the hold repair reads this command's parasitics of the
# stage before it (-D layout=eco).
[vars]
layout = "final"

[files]
synth = "build/synth/smem_top/synth.v"
def = "build/pnr/smem_top/$layout.def"
gds = "build/pnr/smem_top/final.gds"

# error counters, core_clk to HCLK
[[crossing]]
scheme = "synchroniser"
from = ["u_fill_drops.gray*", "u_lane_errors.gray*"]
reason = "FILL_DROPS and LANE_ERRORS counted in the core and sent as Gray codes, one bit changing per core cycle while counting; a core reset clears every bit at one edge, so a read in the next fabric cycles can return a count never reached, a fault that release 1.2 mends"
