1102 Release 1.2's ECO layout finished
=====================================

This run builds release 1.2, the status copies change, into release 1.1's
routed top again with the ECO stage's fixes of commits 12d9e83 to aaffe3c,
and signs the changed top off in its four parts (``make THREADS=6
status-layout status-picture``, then ``make THREADS=6 RECORD=--record
status-signoff``) on 2026-12-24 (UTC). The partitions and the release 1.0
and 1.1 tops are the builds of run 1101 and were not signed off again;
release 1.1's final DEF, which the ECO stage starts from, was rebuilt three
times by the changed stage and is byte for byte that of runs 902 and 1101
(SHA-256 91807cb1c6cd...). It is not one ``make signoff`` from a clean
clone.

What run 1101 left open, and why
--------------------------------

- **30 nets without parasitics.** The stage created the 16 new registers
  under their netlist names with bare brackets, where the database holds
  every cell that it read from a DEF with its brackets escaped. The DEF
  carried the bare names and the parasitics the escaped ones, so the pins
  of the new registers matched nothing in the sign-off command's timing
  session. The wires were complete (the router's check found no open). New
  cells now take escaped names.
- **Setup -75.2 ps into ``fill_open``.** The change's port hold took the
  config hold from its cut net, the far end of a 230 um repeater chain that
  runs from ``u_config_core.reload`` to the fabric side, through a tap
  buffer and a hold buffer and back. With ``ECO_CUT_COPIES=nearest`` a new
  cell's input takes the net of the cut net's repeater and inverter tree
  whose driver stands nearest to its register (84 inputs), through a new
  inverter where the polarity differs; the hold now starts beside
  ``reload``.
- **Hold -3.4 ps on ``st_in[98]``.** The router had moved a piece of
  ``trunk_branch_net``, which times both partitions' clocks. With
  ``ECO_TRUNK_HELD=1`` the nine trunk nets are special while the change is
  routed, and a rule check of the whole layout must then find nothing; the
  keep-out beside the trunk now also covers M6 and M7, where most of it
  runs. The trunk's wires come out byte for byte as release 1.1's.
- **DRC markers "in the top's own wiring".** Run 1101's reading was wrong:
  the markers lie at the same places as release 1.1's, inside the
  partitions.

Two faults showed on the way. Moved to their nets' centroids, or left at
their anchor, a register of the other clock, the counters' two new
synchronizer stages drew 333 and then 561 ps of clock slew at SS; new
registers now start at the leaf buffer of the clock net they join. And the
placement's estimate read the path from ``u_config_fabric.transfer_copy``
through the port hold into ``request_open`` 81 ps inside its 1 ns bound,
where the sign-off parasitics put it 21 to 23 ps outside. With
``ECO_ROUTED_REPAIR=1`` the stage times the routed change with the router's
extraction, repairs setup once more with released cells and nets held, and
routes again. Ends whose worst path holds none of the change's cells (four,
release 1.0's ``fill_valid`` path) are left out of that repair's session,
since the repair goes by the worst end and stopped on them; four threshold
swaps then closed the path.

Two further ways to keep hold on ``st_in[98]`` were tried on scratch
copies and dropped, each read with the sign-off command's fast parasitics
in a timing session of the flow, where the build of that moment read
-0.01 ps: holding every routed net that has no shape within 1 um of a new
cell (-0.11 ps, 721 released nets routed again in place of 855), and
keeping two tracks clear on each side of the trunk (-0.37 ps). Holding
every routed net left 54 pins of the new cells with no way in.

The change
----------

================================== ======================================
registers changed / added          118 / 16
cone cells, cuts                   221 new gates, 140 released nets
cells added / removed              307 in the ECO stage and 16 hold
                                   buffers / 169
nets the change's cells touch      609
clock trunk                        9 nets held, byte for byte release 1.1's
router's check of the whole layout 0 violations after each route
================================== ======================================

Results
-------

========================== ==============================================================
part                       verdict
========================== ==============================================================
checks                     24 passed; failed: frozen (its pending row only, under which
                           nothing failed); open: slack, electrical (port_buffers,
                           ``tool:``), goals
frozen, again              PASS, with the row removed
DRC                        open: 9,288 markers in 7 spacing rules, all inside partitions
levels                     open: the partitions' own runs end SIGNOFF OPEN
LVS                        open: ``MemoryError`` at 42.5 GB (``tool:`` row)
========================== ==============================================================

Every check of function passes on the changed top: bench (16 runs and 24
gate-level runs), coverage, mutants, equivalence, rtl and crossings. So do
frozen (pins, pin order, outline, the placement of every released cell and
the clock tree, with the 169 removed cells and the 16 new registers
excepted), parasitics, power and IR, which run 1101 failed.

================================= ============= ==============
figure                            release 1.2   bound
================================= ============= ==============
cells added / removed             323 / 169     536 / 220
cells moved / resized             0 / 0         0 / 0
nets routed again                 1,502         1,300
setup at SS, func                 -29.851 ps    -29.838 ps
hold at FF                        -0.452 ps     0
loaded nets without parasitics    0             0
================================= ============= ==============

Setup misses only on release 1.0's path from ``fill_valid`` into the fill
queue's clock-gate enables, whose cells the change does not touch, by
0.013 ps more than in release 1.1. Every path through the change's cells
meets: the path from the fabric side into ``request_open`` has +29.2 ps
of its 1 ns bound and ``fill_open`` +78.7 ps. Hold misses by 0.45 ps on
``u_collector/st_west[98]`` into ``u_bank_group_1/st_in[98]`` (three
endpoints), a net between partition pins that no stage may buffer, whose
margin was +0.11 ps in release 1.1: the trunk's wires are held, and the
partitions' clock arrivals move by under 1 ps with the coupling of the new
and rerouted wires beside it. 1,502 nets were routed again against the
bound of 1,300, twice the 606 nets the change touched when the bound was
set: the repair on the routed change and the hold stage route their
neighbours again. All three stand on the pending list
(``smem_top_status:slack`` and ``:goals``); release 1.2 is therefore not
signed off, and its bounds are as written before it was first built.

The deck ran on 174 of the die's 868 windows. Its 9,288 markers in the
seven spacing rules lie inside the partitions (collector 2,899, group 3
2,325, group 1 1,501, group 0 1,340, group 2 1,223), the unfinished routes
of release 1.0's partitions; none lies in the top's own wiring.

``port_buffers`` fails the same 2,101 ports at partition pins at the
command's version 1.6d, and stays a ``tool:`` row.

LVS ran again, alone at ``-j 1`` under the cap of 43.2 GB, at the
command's version 1.6d: its own process reached 42.5 GB in 8 min 13 s and
stopped with the same ``MemoryError``, while the other five items of the
check (the database's wires and cells in the GDS, wells, devices, port
labels) pass. It stays a ``tool:`` row. The top LVS of releases 1.0 and
1.1 ran again after it in the same way (``make signoff-top-lvs``, ``make
eco-signoff-lvs``) and stopped with the same error at 42.5 GB, in 8 min
53 s and 7 min 38 s.

``runs/signoff.csv`` holds the figures of the checks part, written with
``--record`` (power 290.387 mW). ``runs/signoff_smem_top_status.txt`` is
the excerpt of the five logs, and
``runs/pictures/smem_top_status_change.png`` the change's cells.
