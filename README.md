# BANBURY-SMEM

BANBURY-SMEM is the shared-memory and load-return datapath of one GPU
streaming multiprocessor, in ASAP7 at 1.0 GHz. It holds 32 KB in 32 bank
SRAMs, shared between the L1 data array and the scratchpad by a programmable
carve-out boundary. A conflict resolver splits each 32-lane warp request into
replay passes, four identical bank-group partitions read and write the banks,
and a collector partition gathers load data in sixteen fragment SRAMs and
writes whole 1,024-bit register rows back to the register file. An AHB-Lite
slave on the asynchronous 500 MHz fabric clock sets the boundary and the bank
swizzle. The outline is a long, narrow 4.5:1 strip between the register file
to the north and the L1 tag and miss unit to the south.

![Placed top level](runs/pictures/smem_top_placed.png)

## Status

**Not signed off.** The RTL, testbench, protocol models, constraints and the
flow through placement are in for every level, and every level is placed
within 5% of the period at the slow corner. Both partitions were carried to
a routed GDS and through a whole sign-off run (runs 401 and 402): the bank
group passes 22 checks, among them bench, gate-level simulation, mutants,
coverage, equivalence, crossings, clocks, power and IR drop, and fails
routing, DRC, LVS, slack and electrical. Those misses all come from one
cause: the feedthroughs across the bank row need more tracks than M2 to M6
give there, so the router cannot finish (design review row 20). The top is
placed but not routed. Every miss stands in `signoff/pending`.

Placement figures come from commit d0e0260 (run 501), sign-off figures from
commit 647868b (runs 401 and 402), function figures from CI on the same RTL.

| target | required | measured | run |
| --- | --- | --- | --- |
| peak load bandwidth | 128 B/cycle | 128 B/cycle | testbench `+test=workload` |
| conflict-free load latency, first beat | at most 12 cycles | 11 (16-byte), 8 (single pass) | testbench `+test=workload` |
| core clock 1.0 GHz, bank group placed | WNS no worse than -50 ps | -12 ps | run 501 |
| core clock 1.0 GHz, collector placed | WNS no worse than -50 ps | +17 ps | run 501 |
| core clock 1.0 GHz, top placed | WNS no worse than -50 ps | +42 ps; grant loop +196 ps | runs 501, 206 |
| outline | about 4.5 to 1 | 613.9 x 136.5 um, 4.50 to 1 | run 501 |
| starting utilization | bank groups 48%, collector 52% | 48.0%, 52.0% | floorplan check, run 501 |
| channels between partitions | at most 12 um | 9.1 um widest | floorplan check, run 501 |
| scan chains | at most 800 flops | 453 (top), 387 (bank group), 610 (collector) | floorplan check, run 501 |
| SLVT share | at most 35% of cells | 21% (bank group), 14% (collector), 3% (top) | floorplan check, run 501 |
| testbench on RTL | BENCH PASS on every run | 12 of 12 | sign-off command, function checks |
| mutants | 26 of 30, 14 of 20 control | passed, survivors listed below | sign-off command, function checks |
| cells at BANKS = 32 (synthesis) | about 126,000 | 135,028 | `make synth` |
| routed timing, both modes and corners | no negative slack | bank group -175 ps, collector -451 ps setup at SS, on unfinished routes; top not routed | runs 401, 402 |
| static IR drop | 3% per rail (1% partition, 2% top) | bank group 0.28%, collector 0.69%; top not measured | runs 401, 402 |
| DRC, LVS | clean | bank group 8,622 DRC markers and 44 LVS shorts from the unfinished route | run 401 |
| antennas | clean | not applicable: the kit has no antenna rules | run 401 |

## Size and the BANKS choice

Cells of each level's synthesized netlist (`make synth` and
`make synth BANKS=16`, slow corner, buffers included, on commit d0e0260):

| level | BANKS = 32 | BANKS = 16 |
| --- | --- | --- |
| bank group (each of four) | 22,961 (1,963 flops) | 15,396 (1,863 flops) |
| collector | 23,583 (7,311 flops) | 23,583 |
| top logic | 19,601 (3,737 flops) | 19,470 |
| whole block | 135,028 | 104,637 |

32 comes nearest the planned 126,000, so `BANKS` is 32; at 16 a
conflict-free 16-byte load would also miss the 12-cycle first beat. The
block is 7% over the plan. The collector (23,600 against 18,000) holds four
store beats and the writeback and skid registers, the top (19,600 against
12,000) a 1,070-flop lane-group register with the blocker matrix, and the
bank group's word-level write crossbar with the read-modify-write merge
costs 418 flops over the first version (run 105). Placement adds repair and
port buffers: 30,993 cells in a placed bank group and 33,042 in the
collector (run 105).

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
- Specification, interface, budgets, review table, protocol models
  (`make model`, outside CI).
- RTL of every level at full size; testbench with twelve runs passing in the
  sign-off command and in the four-state simulator; mutants passing in CI.
- Constraints by mode for every level, partition port budgets, sign-off
  configurations; early checks pass on every level.
- Floorplan, pins, power grid, scan, placement of every level within 5% of
  the period; the bank group's placed netlist proved equal to its RTL.
- Own checks: scan shift simulation through every chain (passes on the
  placed netlists), the four-state reset check (passes), flat timing and the
  IR sum across levels (written, open on routed data).
- First whole sign-off runs of both partitions on routed GDS (runs 401,
  402), with bench, gate-level simulation, coverage, mutants, equivalence,
  crossings, power and IR drop passing at the bank group.

Open:
- Routing of the partitions: the feedthrough congestion across the bank row
  and at the collector's side edges (review row 20) needs an architecture
  change and its review; until then routing, DRC, LVS, routed slack and
  electrical fail at both partitions (runs 401, 402, `signoff/pending`).
- The top: clock trunk, routing, GDS merge, and its sign-off run; flat timing
  on extracted parasitics (on placed netlists it reads -371 ps, a shift path
  timed in func mode, and -212 ps on the pass into group 0); the IR sum
  across the levels.
- Coverage in CI (it passes in the partitions' whole sign-off runs), RTL
  freeze and the outline figures at freeze.
- The top's placed-stage check fails on the 1,133 partition pins, which have
  no timing views until the partitions are routed; CI places only the bank
  group.
- `BANKS` = 16 elaborates and synthesizes, but the testbench runs at 32 only.

Mutant survivors of the last CI run (13 min 22 s for all of `make ci`),
each with no effect at the ports in functional mode, or only in test mode:
- `smem_bank_group.sv:89` the pass op compare in the return's load check:
  store and fill passes never reach the read crossbar's valid bits anyway.
- `smem_pass_status.sv:31` the reset of the status register, which the
  output gate already covers.
- `smem_reset_sync.sv:34` the test-mode bypass, reached only in scan modes.
- `smem_group_return.sv:64` the return register's clock-gate enable.
- `smem_config_core.sv:69` the swizzle register loaded before the apply: no
  request or fill is accepted between capture and apply, and banks are
  computed at acceptance.
The capture condition of the configuration handshake, a survivor of an
earlier draw, is caught by the config run since commit 5ca8c3b.
