# BANBURY-SMEM top level, release 1.2: what the change may touch and its
# bounds, in a part of their own, as for release 1.1.

# What the change may touch. The start is release 1.1's routed top; its
# pins, their order, the outline, its clock tree and the placement of every
# released cell stay. The change takes out the cells that fed only the old
# next-state logic of the changed registers (make status-layout lists them
# in build/status/pnr/smem_top/eco_cells.txt), and adds the registers of
# the clear sequence and the synchronizer stages of the clear level. These
# and release 1.1's stale_copy are scan flops on the chains of their clocks.
# It also rewrites the cones of the fill queue's two clock-gate enables,
# release 1.0's worst path.
[frozen]
start = "build/eco/pnr/smem_top/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_31771_",
  "_31773_",
  "_31775_",
  "_31776_",
  "_31777_",
  "_31779_",
  "_31780_",
  "_32829_",
  "_38053_",
  "_38056_",
  "_38057_",
  "_38079_",
  "_38082_",
  "_38083_",
  "_38088_",
  "_38089_",
  "_38090_",
  "_38091_",
  "_38096_",
  "_38100_",
  "_38104_",
  "_38108_",
  "_38109_",
  "_38110_",
  "_38111_",
  "_38112_",
  "_38113_",
  "_38114_",
  "_38115_",
  "_38116_",
  "_38117_",
  "_38118_",
  "_46391_",
  "_46392_",
  "_46393_",
  "_46394_",
  "_46395_",
  "_46396_",
  "_46397_",
  "_46398_",
  "_46399_",
  "_46400_",
  "_46401_",
  "_46402_",
  "_46403_",
  "_46404_",
  "_46405_",
  "_46406_",
  "_46407_",
  "_46408_",
  "_46409_",
  "_46410_",
  "_46411_",
  "_46412_",
  "_46413_",
  "_46414_",
  "eco_cell_13",
  "eco_cell_14",
  "eco_cell_15",
  "max_length8216",
  "max_length8479",
  "max_length8500",
  "max_length8575",
  "rebuffer3330",
  "rebuffer3332",
  "rebuffer3334",
  "rebuffer3336",
  "rebuffer3338",
  "rebuffer3340",
  "rebuffer3341",
  "rebuffer3342",
  "rebuffer3344",
  "rebuffer3345",
  "rebuffer3346",
  "rebuffer3347",
  "rebuffer3348",
  "rebuffer3350",
  "rebuffer3352",
  "rebuffer3354",
  "rebuffer3359",
  "rebuffer3360",
  "rebuffer3361",
  "rebuffer3362",
  "rebuffer3363",
  "rebuffer3367",
  "rebuffer3369",
  "rebuffer3370",
  "rebuffer3371",
  "rebuffer3375",
  "rebuffer3376",
  "rebuffer3377",
  "rebuffer3378",
  "rebuffer3379",
  "rebuffer3381",
  "rebuffer3383",
  "rebuffer3385",
  "rebuffer3387",
  "rebuffer3391",
  "rebuffer3393",
  "rebuffer3409",
  "rebuffer3410",
  "rebuffer3794",
  "rebuffer6359",
  "u_ahb.u_idle_sync/_08_",
  "u_ahb.u_idle_sync/_09_",
  "u_fill_drops.u_sync/_082_",
  "u_fill_drops.u_sync/_083_",
  "u_fill_drops.u_sync/_084_",
  "u_fill_drops.u_sync/_085_",
  "u_fill_drops.u_sync/_086_",
  "u_fill_drops.u_sync/_087_",
  "u_fill_drops.u_sync/_088_",
  "u_fill_drops.u_sync/_089_",
  "u_fill_drops.u_sync/_090_",
  "u_fill_drops.u_sync/_091_",
  "u_fill_drops.u_sync/_092_",
  "u_fill_drops.u_sync/_093_",
  "u_fill_drops.u_sync/_094_",
  "u_fill_drops.u_sync/_095_",
  "u_fill_drops.u_sync/_096_",
  "u_fill_drops.u_sync/_097_",
  "u_fill_drops.u_sync/_099_",
  "u_fill_drops.u_sync/_100_",
  "u_fill_drops.u_sync/_101_",
  "u_fill_drops.u_sync/_102_",
  "u_fill_drops.u_sync/_103_",
  "u_fill_drops.u_sync/_104_",
  "u_fill_drops.u_sync/_105_",
  "u_fill_drops.u_sync/_106_",
  "u_fill_drops.u_sync/_107_",
  "u_fill_drops.u_sync/_108_",
  "u_fill_drops.u_sync/_109_",
  "u_fill_drops.u_sync/_110_",
  "u_fill_drops.u_sync/_111_",
  "u_fill_drops.u_sync/_112_",
  "u_fill_drops.u_sync/_113_",
  "u_fill_drops.u_sync/_114_",
  "u_lane_errors.u_sync/_082_",
  "u_lane_errors.u_sync/_083_",
  "u_lane_errors.u_sync/_084_",
  "u_lane_errors.u_sync/_085_",
  "u_lane_errors.u_sync/_086_",
  "u_lane_errors.u_sync/_087_",
  "u_lane_errors.u_sync/_088_",
  "u_lane_errors.u_sync/_089_",
  "u_lane_errors.u_sync/_090_",
  "u_lane_errors.u_sync/_091_",
  "u_lane_errors.u_sync/_092_",
  "u_lane_errors.u_sync/_093_",
  "u_lane_errors.u_sync/_094_",
  "u_lane_errors.u_sync/_095_",
  "u_lane_errors.u_sync/_096_",
  "u_lane_errors.u_sync/_097_",
  "u_lane_errors.u_sync/_099_",
  "u_lane_errors.u_sync/_100_",
  "u_lane_errors.u_sync/_101_",
  "u_lane_errors.u_sync/_102_",
  "u_lane_errors.u_sync/_103_",
  "u_lane_errors.u_sync/_104_",
  "u_lane_errors.u_sync/_105_",
  "u_lane_errors.u_sync/_106_",
  "u_lane_errors.u_sync/_107_",
  "u_lane_errors.u_sync/_108_",
  "u_lane_errors.u_sync/_109_",
  "u_lane_errors.u_sync/_110_",
  "u_lane_errors.u_sync/_111_",
  "u_lane_errors.u_sync/_112_",
  "u_lane_errors.u_sync/_113_",
  "u_lane_errors.u_sync/_114_",
  "u_fill_drops.clear_step*",
  "u_fill_drops.clearing*",
  "u_fill_drops.u_sync/stage_1*16*",
  "u_fill_drops.u_sync/stage_2*16*",
  "u_lane_errors.clear_step*",
  "u_lane_errors.clearing*",
  "u_lane_errors.u_sync/stage_1*16*",
  "u_lane_errors.u_sync/stage_2*16*",
  "u_config_core.stale_copy*",
  "_32606_",
  "_32619_",
  "rebuffer3822",
  "rebuffer3823",
]
reason = "the 169 cells listed by name fed only the old next-state logic of the changed registers and are removed with it; _32606_, _32619_, rebuffer3822 and rebuffer3823 drove only the fill queue's two clock-gate enables, whose cones the change rewrites so that fill_valid meets each enable in one gate (eco/status_timing.tcl), and are removed with them; the patterns are the change's new registers, new sinks of the top core's clock tree, and release 1.1's register stale_copy, which the ECO stage makes a scan flop like them, in its place, so that every flip-flop but the reset synchronizers' is on a scan chain"

# The change's bounds, set as those of a late fix: timing no worse than
# release 1.1's (setup -29.838 ps at SS, hold met); no released cell moved
# or resized; at most 536 cells added, twice the change's 268 structural
# cells when it was first built (220 gates, 16 registers and 32 taps, run
# 1101); at most 220 taken out, above the 171 cells of the changed
# registers' old cones that only they used then; at most 1,300 nets routed
# again, twice the 606 nets that the change's cells touched then. The
# bounds stay as they were set.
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
[[goal]]
figure = "cells_added"
max = 536
[[goal]]
figure = "cells_removed"
max = 220
[[goal]]
figure = "nets_rerouted"
max = 1300
