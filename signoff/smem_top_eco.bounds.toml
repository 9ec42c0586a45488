# BANBURY-SMEM top level, release 1.1: what the change may touch and its
# bounds, in a part of their own, since they follow the change and not the
# layout's inputs.

# What the change may touch. The start is the released routed top; its
# pins, their order, the outline, its clock tree and the placement of every
# released cell stay. The change takes out the cells that fed only the old
# next-state logic of the four changed registers (make eco-layout lists
# them in build/eco/pnr/smem_top/eco_cells.txt), and adds one register.
[frozen]
start = "build/pnr/smem_top/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_47389_",
  "_47390_",
  "_47391_",
  "_47392_",
  "_47393_",
  "_47394_",
  "_47395_",
  "_47396_",
  "_47397_",
  "_47398_",
  "_47399_",
  "_47400_",
  "_47402_",
  "_47403_",
  "rebuffer217",
  "rebuffer222",
  "rebuffer229",
  "rebuffer234",
  "rebuffer237",
  "rebuffer244",
  "rebuffer246",
  "rebuffer254",
  "rebuffer255",
  "rebuffer260",
  "rebuffer264",
  "rebuffer3830",
  "u_config_core.stale_copy*",
]
reason = "the 26 cells listed fed only the old next-state logic of u_config_core.busy, u_config_core.waiting, u_admission.fill_open and u_admission.request_open, and are removed with it; u_config_core.stale_copy is the change's new register, a new sink of the top core's clock tree"

# The change's bounds, set as those of a late fix: timing no worse than
# release 1.0's (setup -30.772 ps at SS, hold met); at most 100 cells added,
# twice the change's 47 structural cells (18 gates, one register, 28 taps)
# and 0.3% of the top's 32,650 placed cells; at most 40 taken out, above the
# 27 cells of the four changed registers' fanout-free cones in the released
# netlist; no released cell moved or resized; at most 500 nets routed again,
# the change's own nets and the neighbours that the router moves.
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
max = 40
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "nets_rerouted"
max = 500
