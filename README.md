# BANBURY-SMEM

BANBURY-SMEM is the shared-memory and load-return datapath of one GPU
streaming multiprocessor, in ASAP7 at 1.0 GHz. It holds 32 KB in 32 bank
SRAMs, shared between the L1 data array and the scratchpad by a programmable
carve-out boundary. A conflict resolver splits each 32-lane warp request into
replay passes, four identical bank-group partitions read and write the banks,
and a collector partition gathers load data in sixteen fragment SRAMs and
writes whole 1,024-bit register rows back to the register file. An AHB-Lite
slave on the asynchronous 500 MHz fabric clock sets the boundary and the bank
swizzle. The outline is a long, narrow 4.2:1 strip between the register file
to the north and the L1 tag and miss unit to the south.

![Placed top level](runs/pictures/smem_top_placed.png)

## Status

**Not signed off.** The RTL, testbench, protocol models, constraints and the
flow through placement are in for every level. Routing, the full sign-off
runs and flat timing are open (see below).

| target | required | measured | run, commit |
| --- | --- | --- | --- |
| peak load bandwidth | 128 B/cycle | 128 B/cycle | testbench `+test=workload`, 79eec41 |
| conflict-free load latency, first beat | at most 12 cycles | 11 (16-byte), 8 (single pass) | testbench `+test=workload`, 79eec41 |
| core clock, slow corner, placed | 1.0 GHz, WNS no worse than -50 ps | see runs/README.rst | |
| testbench on RTL | BENCH PASS on every run | 12 of 12 | sign-off command, function checks, 79eec41 |
| mutants | 26 of 30, 14 of 20 control | passed, 6 survivors listed | sign-off command, 79eec41 |
| cells at BANKS = 32 (synthesis) | about 126,000 | 124,362 | `make synth`, 8a65900 |

## Size and the BANKS choice

Cells counted at the first synthesis of each level (`make synth` and
`make synth BANKS=16`, slow corner, logic cells without buffers and ties):

| level | BANKS = 32 | BANKS = 16 |
| --- | --- | --- |
| bank group (each of four) | 18,736 | 11,623 |
| collector | 22,423 | 22,423 |
| top logic | 19,688 | 18,314 |
| whole block | 117,055 | 87,229 |

With buffers the block at 32 comes to 124,362 cells, the nearest to the
planned 126,000, so `BANKS` is 32. At 16 a conflict-free 16-byte load also
misses the 12-cycle first beat. The collector (22,400 against 18,000) and the
top (19,700 against 12,000) are over their estimates, because of the store
queue and writeback registers and the 1,070-flop lane-group register.

## Build and test

The test command is `make ci` (`.ci/run` calls it). It runs the sign-off
command's function checks (lock, design, bench, mutants) on every level, the
bank group's flow through placement with the placed-stage check, the
floorplan and scan check and the equivalence proof of its placed netlist, and
the early sign-off checks of every level.

Other targets: `make synth`, `make place`, `make check-floorplan`,
`make model` (protocol models, outside CI), `make signoff`.

Required tools: the sign-off command `signoff`, and the synthesis, router,
simulator and equivalence tools named in `tools/` (`tools/README.rst` gives
their versions and which runs each step), with OpenROAD, KLayout and
Verilator for pictures, streaming and the sign-off command's own runs. The
protocol models need Debian's `rumur`. `build/` is a link to a folder under
`/var/cache` on development machines.

## Documents

- `doc/spec.rst`: the specification, with the pipeline, floorplan and clocking.
- `doc/interface.rst`: ports, registers and the buses between partitions.
- `doc/budgets.rst`: partition port budgets and their derivation.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `tb/README.rst`, `model/README.rst`: testbench runs and protocol models.
- `runs/README.rst`: the table of runs and the records of each decisive run.

## Closed and open

Closed:
- Specification, interface, review table, protocol models (`make model`).
- RTL of every level at full size, testbench with twelve runs passing, mutants
  passing in CI.

Open:
- Placed timing within 5% of the period at every level.
- Clock trees, routing, GDS, abstracts and timing views; `make signoff`.
- Flat timing across both levels, scan shift simulation, IR drop per rail.
- Coverage in CI, RTL freeze and the outline figures.
- Mutant survivors: see the list below.

Mutant survivors of the last run (each has no effect at the ports in
functional mode, or only in test mode):
- `smem_bank_group.sv:104` pass op compare in the return's load check.
- `smem_pass_status.sv:31` reset of the status register, which the output
  gate already covers.
- `smem_reset_sync.sv:34` the test-mode bypass, reached only in scan modes.
- `smem_config_core.sv:40` the capture condition of the configuration
  handshake (a directed test is being added).
- `smem_fragment_write.sv:187` a write enable whose mask is empty.
- `smem_group_return.sv:64` the return register's clock-gate enable.
