# BANBURY-SMEM top level, release 1.1: the configuration-after-reset change
# built into the released routed top. The partitions are those of release
# 1.0, and so are the limits.

include = ["signoff/smem_top.limits.toml", "signoff/smem_top.common.toml"]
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

# What the change may touch. The start is the released routed top; its
# pins, their order, the outline and the placement of every released cell
# stay. The change removes one gate of the old cones.
[frozen]
start = "build/pnr/smem_top/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_47402_", "u_config_core.stale_copy*"]
reason = "_47402_ fed only the old cones of the configuration registers and is removed with them; u_config_core.stale_copy is the change's new register, a new sink of the top core's clock tree"

# The change's bounds. Its timing is no worse than release 1.0's (setup
# -30.772 ps at SS, hold met), and its size stays that of a late fix: the
# 45 cells of the new cones, hold buffers for them, and only the nets that
# they touch routed again. No released cell moves or changes size.
[[goal]]
figure = "setup_slack_ns"
min = -0.030772
[[goal]]
figure = "hold_slack_ns"
min = 0
[[goal]]
figure = "cells_added"
max = 100
[[goal]]
figure = "cells_removed"
max = 5
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "nets_rerouted"
max = 500
