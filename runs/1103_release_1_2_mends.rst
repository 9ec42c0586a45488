1103 Release 1.2's changed top: hold, setup and scan mended
=========================================================

This run builds release 1.2 into release 1.1's routed top again with the
ECO stage of commit 91b3a63 and signs the changed top off in parts (``make -j 2 THREADS=6
status-layout``, ``make THREADS=6 status-picture``, then ``make THREADS=6
RECORD=--record status-signoff``, stopped after its checks, DRC and levels
parts) on 2026-12-24 (UTC), with ``make status-scan-sim`` as its own
check. The partitions and the tops of
releases 1.0 and 1.1 were built again by the same make from their
committed scripts and came out byte for byte as in runs 1101 and 1102
(final DEFs 5cbf8b0f8958, e64f38959580, 492d2aa82777 and 91807cb1c6cd);
they were not signed off again. Release 1.2's final DEF is 7a1ccd41bed9.
It is not one ``make signoff`` from a clean clone.

What run 1102 left, and why
---------------------------

- **Hold -0.452 ps at FF on u_collector/st_west[98] into
  u_bank_group_1/st_in[98].** The sign-off parasitics of runs 902 (release
  1.1) and 1102 give the same wire to that net and byte for byte the same
  trunk wires, but the trunk's nets lost coupling: ``trunk_core_net``, on
  the collector's clock only, 0.37 fF, ``trunk_west_1_net`` 0.31 fF and
  ``trunk_root_net`` 0.32 fF. Every net behind those figures had the pins of
  release 1.1 and was routed again by the router, not by the change: the
  router moves released wires to make room for new ones. The collector's
  clock came 0.5 ps earlier. The net joins two partition pins across a
  channel without rows, where no hold buffer can stand, and its margin was
  0.11 ps in release 1.1.
- **Setup -29.851 ps at SS against the bound of -29.838 ps.** The data
  path, release 1.0's from ``fill_valid`` into the fill queue's clock-gate
  enables, is as in release 1.1 to the tenth of a picosecond. Its port
  budget counts from the register whose clock arrives nearest the mean of
  all core_clk registers (the sign-off command's ``at_mean_arrival``), and
  the change's new clock sinks move that choice to another register, 0.4
  ps later in run 1102 and 1.3 ps later with the scan flops of this run.
- **Sixteen new registers and stale_copy on no scan chain.** The ECO stage
  added plain flops and never stitched them.

The mends
---------

- **Scan.** With ``ECO_SCAN=1`` every plain flop of the top becomes its
  scan twin under its own name and goes in front of the released scan flop
  of its own clock where it adds least wire, taking that flop's scan input
  and scan enable. Thirteen core_clk flops (twelve new ones and
  stale_copy) join chains 2 and 4, now of 461 and 458 flops, and the four
  new HCLK synchronizer stages chain 8, now of 117; the largest detour is
  2.7 um.
- **The trunk's neighbours held.** ``eco_keepout.py --neighbours 0.5``
  lists the 2,680 nets with a wire or via within 0.5 um of a trunk wire on
  the same layer or the next; the ECO stage and the hold stage mark them
  special while they route, so the router leaves them as released, but
  for those the change joins or cuts (40), those whose wires the global
  router took (a trial that held these left 16 nets without wires), and
  those with a wire on M1 to M3 within 50 nm of a pin of the change's
  cells (153). The route then fails on any rule violation and on any net
  without wires.
- **Hold detours.** A net between two partition pins with under 3 ps of
  hold slack at FF, in the hold stage's session with the sign-off
  parasitics, is drawn again with a hairpin on the channel's free upright
  tracks, ten tracks apart. Five nets of the collector's west store bus
  into group 1 take one, 4.9 to 17.3 um tall. The height is the slack
  wanted at 0.2 ps a micron: a trial measured 2.0 ps for 8.45 um. Setup on
  those nets has 569 ps at SS.
- **Pin swap.** The ``fill_valid`` path ends in ``_32619_`` (AND2x2), whose
  late input sat on A; B is about 1 ps faster for a falling input at SS,
  and the signal that moves to A has 33 ps of slack.
- **Released cells held in the hold stage.** A trial's hold repair resized
  three of release 1.0's hold buffers; on a change the stage now holds
  every released cell and only adds buffers.

Tried and dropped, each read in a session of the flow with the sign-off
command's fast parasitics of the ECO stage's layout, before hold repair:
holding the trunk's neighbours but routing again every one within a micron
of a new cell (732 nets) read st_in[98] at -0.04 ps; within 50 nm of a new
pin on M1 to M3 -0.33 ps; holding them all left two pins of a new flop
with no access. Coupling alone moves that margin by tenths of a
picosecond either way, so the detours carry it.

Results
-------

============== ===============================================================
part           verdict
============== ===============================================================
checks         25 passed; open: slack (setup on release 1.0's path), electrical
               (port_buffers, ``tool:``), goals
DRC            open: 9,288 markers in the 7 spacing rules, as in run 1102
levels         open: no run of the partitions' own had judged this GDS
scan           ``make status-scan-sim``: every flip-flop but the four reset
               synchronizer flops on a chain, ``SCAN PASS: 37 chains, 740 shifts``
LVS            not run (the ``tool:`` row of run 1102 stands)
============== ===============================================================

================================= ============= ============= ==============
figure                            run 1102      run 1103      bound
================================= ============= ============= ==============
setup at SS, func                 -29.851 ps    -29.514 ps    -29.838 ps
hold at FF                        -0.452 ps     +2.849 ps     0
flip-flops on no scan chain       17            0             0
cells added / removed             323 / 169     324 / 169     536 / 220
released cells moved / resized    0 / 0         1 / 1         0 / 0
nets routed again                 1,502         1,396         1,300
================================= ============= ============= ==============

Every check of function passes on the changed top again (bench, 24
gate-level runs, coverage, mutants, equivalence, rtl, crossings), and so do
frozen, parasitics, routing, IR, clocks and the constraint checks. Parts 1
to 3 of the mend are met: hold meets at every corner and mode, setup is
0.32 ps inside the change's bound, and the scan check, which failed on run
1102's netlist with the 17 registers named, passes with the shift
simulation through all 37 chains (chains 2, 4 and 8 now of 461, 458 and
117 flops). The one released cell moved and resized is stale_copy, which
part 3 makes a scan flop; nets routed again fell from 1,502 to 1,396, still
above the bound.

Weaknesses of this run, listed as such:

- The power check read 7.9 mW, as in runs 802 and 902 before the
  partitions' runs came first: the partitions' GDS had been written again
  (byte for byte the same DEFs, but new dates in the GDS), so their sign-off
  runs of run 1101 no longer judged the same GDS and the command counted
  the partitions as drawing nothing. The IR check passed on that power.
  Their runs were made again after the checks part (both SIGNOFF OPEN as
  before, their figures equal to ``runs/signoff.csv``), but the top's
  checks part was not run again after them, so run 1102's 290.4 mW stands
  as the last reading with the partitions.
- The levels check ran before those partition runs and found none for the
  new GDS.
- LVS was not run again; it stops at the machine's memory on this top.

The DRC markers lie inside the partitions, by the centres of the markers in
the deck's window reports; their count is that of run 1102.

``runs/signoff.csv`` holds the checks part's figures, written with
``--record``. ``runs/signoff_smem_top_status.txt`` is the excerpt of the
logs, and ``runs/pictures/smem_top_status_change.png`` the change's cells.
