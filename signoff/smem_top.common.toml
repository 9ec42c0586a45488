# BANBURY-SMEM top level, the part that the released top and its ECO share:
# modes, partitions, scan, exceptions to the structure checks, crossings,
# the supply model and the hand-off pin orders

# modes
[[mode]]
name = "func"
sdc = ["constraints/smem_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smem_top.sdc"]

# hardened partitions
[[macro]]
name = "smem_bank_group"
lef = "build/pnr/smem_bank_group/smem_bank_group.lef"
gds = "build/pnr/smem_bank_group/final.gds"
lib = { slow = "build/pnr/smem_bank_group/smem_bank_group_slow.lib", typical = "build/pnr/smem_bank_group/smem_bank_group_typical.lib", fast = "build/pnr/smem_bank_group/smem_bank_group_fast.lib" }

[[macro]]
name = "smem_collector"
lef = "build/pnr/smem_collector/smem_collector.lef"
gds = "build/pnr/smem_collector/final.gds"
lib = { slow = "build/pnr/smem_collector/smem_collector_slow.lib", typical = "build/pnr/smem_collector/smem_collector_typical.lib", fast = "build/pnr/smem_collector/smem_collector_fast.lib" }

# SRAMs inside the partitions
# The kit's model of the fragment SRAM has other ports than its LEF.
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, "smem_bank_group/scan_in" = 0, "smem_collector/scan_in" = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the layout flow swaps in scan flops after the floorplan, stitches the nine top-level chains after placement, and adds a retiming scan flop and a pin buffer beside each port of the 28 partition chains, which then feed the partitions' scan inputs; with scan_en at 0 those inputs reach no partition output, as each partition's own equivalence run shows"

# AHB-Lite bits that no register uses
[[allow]]
what = "constant_output"
names = ["HRDATA[16]", "HRDATA[17]", "HRDATA[18]", "HRDATA[19]", "HRDATA[20]", "HRDATA[21]", "HRDATA[22]", "HRDATA[23]", "HRDATA[24]", "HRDATA[25]", "HRDATA[26]", "HRDATA[27]", "HRDATA[28]", "HRDATA[29]", "HRDATA[30]", "HRDATA[31]"]
reason = "no register is wider than 16 bits, and the register map reads every unlisted bit as zero"

[[allow]]
what = "unread_input"
names = ["HTRANS[0]", "HWDATA[6]", "HWDATA[7]", "HWDATA[8]", "HWDATA[9]", "HWDATA[10]", "HWDATA[11]", "HWDATA[12]", "HWDATA[13]", "HWDATA[14]", "HWDATA[15]", "HWDATA[16]", "HWDATA[17]", "HWDATA[18]", "HWDATA[19]", "HWDATA[20]", "HWDATA[21]", "HWDATA[22]", "HWDATA[23]", "HWDATA[24]", "HWDATA[25]", "HWDATA[26]", "HWDATA[27]", "HWDATA[28]", "HWDATA[29]", "HWDATA[30]", "HWDATA[31]"]
reason = "HTRANS[1] alone tells a NONSEQ or SEQ transfer from IDLE and BUSY, and no writable register has a bit above 5"

# configuration crossing, HCLK to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config_fabric.transfer_request*"]
reason = "request of the four-phase configuration handshake, a level held until acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_config_fabric.transfer_copy*"]
reason = "transfer copy of CARVE and SWIZZLE, which changes only while no transfer is outstanding and is captured under the synchronized request"

# configuration crossing and status, core_clk to HCLK
[[crossing]]
scheme = "synchroniser"
from = ["u_config_core.acknowledge*", "u_config_core.reload*", "u_config_core.busy*"]
reason = "acknowledge and reload request of the configuration handshake and the core's busy level, each held for many cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_admission.core_idle*"]
reason = "idle level for STATUS.CORE_IDLE"

# The error counters' Gray registers are entered by each release, as
# releases 1.0 and 1.1 clear them in one step at a core reset.

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "HRESETn"]
modes = ["func"]
reason = "asserted at any time, released through each domain's two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "HRESETn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives both resets as ordinary inputs"

# supply bumps
# The block is fed from a modelled bump array on M9. Each rail has a bump
# over every one of its M9 straps (43.2 um apart) in three rows 45.5 um
# apart, and each bump is one feed point on the strap under it.
[power]
sources.VDD = [
  ["M9", 33.48, 22.74], ["M9", 76.68, 22.74], ["M9", 119.88, 22.74], ["M9", 163.08, 22.74],
  ["M9", 206.28, 22.74], ["M9", 249.48, 22.74], ["M9", 292.68, 22.74], ["M9", 335.88, 22.74],
  ["M9", 379.08, 22.74], ["M9", 422.28, 22.74], ["M9", 465.48, 22.74], ["M9", 508.68, 22.74],
  ["M9", 551.88, 22.74], ["M9", 595.08, 22.74], ["M9", 33.48, 68.23], ["M9", 76.68, 68.23],
  ["M9", 119.88, 68.23], ["M9", 163.08, 68.23], ["M9", 206.28, 68.23], ["M9", 249.48, 68.23],
  ["M9", 292.68, 68.23], ["M9", 335.88, 68.23], ["M9", 379.08, 68.23], ["M9", 422.28, 68.23],
  ["M9", 465.48, 68.23], ["M9", 508.68, 68.23], ["M9", 551.88, 68.23], ["M9", 595.08, 68.23],
  ["M9", 33.48, 113.72], ["M9", 76.68, 113.72], ["M9", 119.88, 113.72], ["M9", 163.08, 113.72],
  ["M9", 206.28, 113.72], ["M9", 249.48, 113.72], ["M9", 292.68, 113.72], ["M9", 335.88, 113.72],
  ["M9", 379.08, 113.72], ["M9", 422.28, 113.72], ["M9", 465.48, 113.72], ["M9", 508.68, 113.72],
  ["M9", 551.88, 113.72], ["M9", 595.08, 113.72],
]
sources.VSS = [
  ["M9", 11.88, 22.74], ["M9", 55.08, 22.74], ["M9", 98.28, 22.74], ["M9", 141.48, 22.74],
  ["M9", 184.68, 22.74], ["M9", 227.88, 22.74], ["M9", 271.08, 22.74], ["M9", 314.28, 22.74],
  ["M9", 357.48, 22.74], ["M9", 400.68, 22.74], ["M9", 443.88, 22.74], ["M9", 487.08, 22.74],
  ["M9", 530.28, 22.74], ["M9", 573.48, 22.74], ["M9", 11.88, 68.23], ["M9", 55.08, 68.23],
  ["M9", 98.28, 68.23], ["M9", 141.48, 68.23], ["M9", 184.68, 68.23], ["M9", 227.88, 68.23],
  ["M9", 271.08, 68.23], ["M9", 314.28, 68.23], ["M9", 357.48, 68.23], ["M9", 400.68, 68.23],
  ["M9", 443.88, 68.23], ["M9", 487.08, 68.23], ["M9", 530.28, 68.23], ["M9", 573.48, 68.23],
  ["M9", 11.88, 113.72], ["M9", 55.08, 113.72], ["M9", 98.28, 113.72], ["M9", 141.48, 113.72],
  ["M9", 184.68, 113.72], ["M9", 227.88, 113.72], ["M9", 271.08, 113.72], ["M9", 314.28, 113.72],
  ["M9", 357.48, 113.72], ["M9", 400.68, 113.72], ["M9", 443.88, 113.72], ["M9", 487.08, 113.72],
  ["M9", 530.28, 113.72], ["M9", 573.48, 113.72],
]

# hand-off pin orders, generated by the pin stage: the whole order, and the
# tables of the north, south and west edges with each port's budget
[[rebuilt]]
committed = "runs/pin_order_top.csv"
built = "build/pnr/smem_top/pin_order.csv"

[[rebuilt]]
committed = "runs/pin_order_top_north.csv"
built = "build/pnr/smem_top/pin_order_north.csv"

[[rebuilt]]
committed = "runs/pin_order_top_south.csv"
built = "build/pnr/smem_top/pin_order_south.csv"

[[rebuilt]]
committed = "runs/pin_order_top_west.csv"
built = "build/pnr/smem_top/pin_order_west.csv"
