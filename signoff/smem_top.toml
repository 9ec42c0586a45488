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
