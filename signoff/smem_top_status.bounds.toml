# BANBURY-SMEM top level, release 1.2: what the change may touch and its
# bounds, in a part of their own, as for release 1.1.

# What the change may touch. The start is release 1.1's routed top; its
# pins, their order, the outline, its clock tree and the placement of every
# released cell stay. The change takes out the cells that fed only the old
# next-state logic of the changed registers (make status-layout lists them
# in build/status/pnr/smem_top/eco_cells.txt), and adds the registers of
# the clear sequence and the synchronizer stages of the clear level.
[frozen]
start = "build/eco/pnr/smem_top/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_fill_drops.clear_step*",
  "u_fill_drops.clearing*",
  "u_fill_drops.u_sync.stage_1*16*",
  "u_fill_drops.u_sync.stage_2*16*",
  "u_lane_errors.clear_step*",
  "u_lane_errors.clearing*",
  "u_lane_errors.u_sync.stage_1*16*",
  "u_lane_errors.u_sync.stage_2*16*",
]
reason = "the change's new registers, new sinks of the top core's clock tree"

# The change's bounds, set as those of a late fix: timing no worse than
# release 1.1's (setup -29.838 ps at SS, hold met); no released cell moved
# or resized.
[[goal]]
figure = "setup_slack_ns"
min = -0.029838
[[goal]]
figure = "hold_slack_ns"
min = 0
[[goal]]
figure = "cells_moved"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
