# Bank group partition
# Port budgets are derived in "Partition budgets". The partition is tested where
# it stands, as dut.u_bank_group_1 in the top-level testbench.

include = "signoff/smem_bank_group.limits.toml"
design = "designs/smem_bank_group.json"

[files]
synth = "build/synth/smem_bank_group/synth.v"
def = "build/pnr/smem_bank_group/final.def"
gds = "build/pnr/smem_bank_group/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/smem_bank_group.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smem_bank_group.sdc"]

# bank SRAMs
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# SRAMs of the rest of the block, which the top-level testbench simulates
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the layout flow swaps in scan flops after the floorplan and stitches the four chains after placement"

# port budgets, functional mode
[[timing.port]]
name = ["pass_in"]
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["st_in"]
modes = ["func"]
input_ns = [-0.03, 0.40]

[[timing.port]]
name = ["pass_out"]
modes = ["func"]
output_ns = [0.0, 0.54]

[[timing.port]]
name = ["st_out"]
modes = ["func"]
output_ns = [0.03, 0.44]

[[timing.port]]
name = ["chain_in"]
modes = ["func"]
input_ns = [0.0, 0.02]

[[timing.port]]
name = ["ret_out"]
modes = ["func"]
output_ns = [0.0, 0.79]

[[timing.port]]
name = ["group_id"]
modes = ["func"]
input_ns = [0.0, 0.10]

[[timing.port]]
name = ["core_rst_n", "scan_en"]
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
