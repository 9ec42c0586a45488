1201 Release 1.2's changed top signed off again after its partitions' runs
=========================================================================

This run signs off release 1.2's changed top again, on the layout of run
1103, once the partitions' own runs judge the GDS that the top reads. It
ran on 2026-12-24 (UTC), on commit 512aeaf, in a kept build folder:

1. ``make THREADS=8 status-layout``, which wrote the partitions' and the
   changed top's GDS again with the GDS stream of commit 512aeaf, which
   leaves the dates out of the library and structure headers. Two streams
   of the bank group's routed DEF had differed in 428 bytes, all of them
   dates; with the dates left out they are equal. The DEFs did not change:
   5cbf8b0f8958 (bank group), e64f38959580 (collector) and 7a1ccd41bed9
   (release 1.2's top). The GDS are e2236343923f, afb1df17c583 and
   ba99890fdeef.
2. ``make -j 2 SIGNOFF_JOBS=4 signoff-smem_bank_group
   signoff-smem_collector``: both whole runs end SIGNOFF OPEN, as in run
   802 (bank group 23 checks passed, open routing, DRC, LVS, slack and
   electrical; collector 22 passed, open also parasitics), with the
   figures of ``runs/signoff.csv`` (28 min 54 s and 40 min 37 s).
3. ``make THREADS=6 RECORD=--record status-signoff``: the checks part and
   DRC side by side, then levels, the scan shift simulation and LVS alone.

It is not one ``make signoff`` from a clean clone, and the tops of releases
1.0 and 1.1 were not built or signed off again.

Results
-------

============== ===============================================================
part           verdict
============== ===============================================================
checks         25 passed; open: slack (setup on release 1.0's path), electrical
               (port_buffers, ``tool:``), goals
DRC            open: 9,288 markers in the 7 spacing rules, as in runs 1102 and
               1103
levels         open: both partitions' runs judge this GDS and say OPEN
scan           ``make status-scan-sim``: ``SCAN PASS: 37 chains, 740 shifts``
LVS            open: MemoryError at the cap (``tool:``), the other five items pass
============== ===============================================================

================================= ============= ============= ==============
figure                            run 1103      run 1201      bound
================================= ============= ============= ==============
setup at SS, func                 -29.514 ps    -29.514 ps    -29.838 ps
hold at FF                        +2.849 ps     +2.849 ps     0
power, TT, workload               7.9 mW        290.4 mW
IR drop, VDD / VSS                top's alone   0.84% / 1.03% 2% each
cells added / removed             324 / 169     324 / 169     536 / 220
released cells moved / resized    1 / 1         1 / 1         0 / 0
nets routed again                 1,396         1,396         1,300
================================= ============= ============= ==============

The power and IR checks now count the partitions with their own runs'
power (282.5 mW of the 290.4 mW; run 1102 read 290.4 mW as well), so the
figures that run 1103 left as a weakness are read again. Every other
figure is that of run 1103, as the layout is.

The ``tool:`` rows tried again
------------------------------

- **port_buffers.** The electrical check of the changed top fails the same
  2,101 ports at partition pins. ``signoff run --only electrical`` on the
  tops of releases 1.0 and 1.1 fails the same 2,101 ports each (run 1201,
  separate output folders, command version 1.6d). The three
  ``port_buffers`` rows stay ``tool:`` rows, with ``make
  check-port-buffers`` standing in.
- **LVS** of the changed top, alone at ``-j 1`` under the memory cap of
  43.2 GB: the command's own process reached 42.4 GB in 8 min 06 s and
  stopped with the same MemoryError as in runs 802, 902 and 1102, while
  the other five items of the check passed. On the tops of releases 1.0
  and 1.1, their GDS streamed again as above, ``signoff run --only lvs``
  alone under the same cap stopped the same way: 42.5 GB in 7 min 00 s and
  in 7 min 09 s. The three ``lvs`` rows stay ``tool:`` rows.

Nets routed again: two trials
-----------------------------

Both trials built the change again in a scratch folder from the same
inputs, with a wider set of released nets held special while the change
and its hold buffers were routed, and were judged by the sign-off command's
frozen, parasitics, slack and goals checks:

- the nets within 5 um of the trunk's wires (8,979) in place of 0.5 um
  (2,680): 1,380 nets routed again, setup -29.572 ps, hold +2.918 ps;
- every routed net of release 1.1's top (45,018): 1,401.

Neither meets the bound, so neither was taken. Of run 1103's 1,396, 324 are
the change's new nets and 169 its removed ones, 319 keep their name but
gain or lose pins, and 591 keep their pins and have some wires drawn again.
Holding more nets does not lower that last share, because the global
router's incremental pass takes out the wires of the nets it routes again
before the held set is marked (2,440 in the hold stage of the second
trial), and the nets with a wire within 50 nm of a pin of the change's
cells must stay free for the pins to be reached (483 in the second trial).

``runs/signoff.csv`` holds the checks part's figures, written with
``--record``; against run 1103 only power changed. ``runs/signoff_smem_top_status.txt``
is the excerpt of the logs.
