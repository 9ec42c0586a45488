# Collector partition
# Port budgets are derived in "Partition budgets". The partition is tested where
# it stands, as dut.u_collector in the top-level testbench.

include = "signoff/smem_collector.limits.toml"
design = "designs/smem_collector.json"

[files]
synth = "build/synth/smem_collector/synth.v"
def = "build/pnr/smem_collector/final.def"
gds = "build/pnr/smem_collector/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/smem_collector.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smem_collector.sdc"]

# fragment SRAMs
# The kit's model of this macro has other ports than its LEF.
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# SRAMs of the rest of the block, which the top-level testbench simulates
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the layout flow swaps in scan flops after the floorplan and stitches the twelve chains after placement"

# port budgets, functional mode
[[timing.port]]
name = ["st_valid", "st_data"]
modes = ["func"]
input_ns = [-0.04, 0.55]

[[timing.port]]
name = ["st_ready"]
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["wb_ready"]
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["wb_valid", "wb_tag", "wb_beat", "wb_last", "wb_mask", "wb_data"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["st_west", "st_east"]
modes = ["func"]
output_ns = [0.03, 0.72]

[[timing.port]]
name = ["ret_west", "ret_east"]
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["meta", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["st_pushed", "slot_free"]
modes = ["func"]
output_ns = [0.0, 0.67]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.85]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.82]

# port budgets, shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
