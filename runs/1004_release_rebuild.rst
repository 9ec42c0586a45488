1004 Releases 1.0 and 1.1 rebuilt on the band plan's flow
=========================================================

Run 1003 added the band plan to the flow's settings, placement, route, ECO
and hold stages, each change under ``BAND_PLAN = 1``. This run shows that
``make signoff`` still builds releases 1.0 and 1.1 as released, and runs the
two ``tool:`` items again (the sign-off command is still version 1.6d, as
in run 902).

A clean clone of commit 6d3ebdd, with ``build/`` a new, empty folder and
without ``RECORD``, ran::

    make -j 2 THREADS=6 signoff

from 08:54:26 to 10:48:15 (UTC, 2026-12-23), 1 h 53 min 49 s, alone on the
machine. It exited 0, and both summaries ended ``MAKE SIGNOFF OPEN: no
failure outside the pending list``.

Layouts
-------

============= ============================ ==========================
level         SHA-256 of final.def         as runs 902 and 1002
============= ============================ ==========================
bank group    5cbf8b0f8958...              yes
collector     e64f38959580...              yes
top, 1.0      492d2aa82777...              yes
top, 1.1      91807cb1c6cd...              yes
============= ============================ ==========================

Verdicts
--------

======================== ====== ========= ======= =====================================================
part                     exit   wall      peak    verdict
======================== ====== ========= ======= =====================================================
bank group, whole run    0      25:45     4.6 GB  SIGNOFF OPEN: 22 passed; open: routing, drc, lvs,
                                                  slack, electrical
collector, whole run     0      33:16     5.7 GB  SIGNOFF OPEN: 21 passed; open: routing, drc, lvs,
                                                  parasitics, slack, electrical
top, checks              0      24:56     7.4 GB  SIGNOFF PARTIAL: 24 passed; open: slack, electrical
top, DRC                 0      23:43     3.0 GB  SIGNOFF PARTIAL: open: drc
top, levels              0      0:06      0.3 GB  SIGNOFF PARTIAL: open: levels
top, LVS                 0      7:33      42.5 GB SIGNOFF PARTIAL: open: lvs (MemoryError at the cap)
1.1 top, checks          0      25:45     7.5 GB  SIGNOFF PARTIAL: 25 passed; open: slack, electrical
1.1 top, DRC             0      23:17     2.9 GB  SIGNOFF PARTIAL: open: drc
1.1 top, levels          0      0:06      0.3 GB  SIGNOFF PARTIAL: open: levels
1.1 top, LVS             0      6:35      42.5 GB SIGNOFF PARTIAL: open: lvs (MemoryError at the cap)
======================== ====== ========= ======= =====================================================

Each part passes one check fewer than in run 1002, the lock check, which
reads not applicable here: this clone stood in a folder with no locked
files beside it, where run 1002's clone had them. Every other verdict is
run 1002's. The own checks (scan shift, the four-state reset check, the IR
sum, the floorplan targets on the routed layouts, the budgets and the ports
at partition pins) pass, and flat timing fails as listed.

Figures equal run 1002's: top power 290.42 mW (1.1: 290.36 mW), setup at SS
-30.772 ps (1.1: -29.838 ps), hold +0.071 ps (1.1: +0.112 ps).

The ``tool:`` items
-------------------

- The top's LVS, alone at ``-j 1`` under the 43.2 GB cap, stopped again
  with a MemoryError after 7 min 33 s (1.1: 6 min 35 s) at 42.5 GB. The
  rows stay.
- The top's port-buffer item fails again on the same 2,101 ports that meet
  only a partition pin; ``make check-port-buffers`` passes. The rows stay.

Not checked here: the hand-off views (``make views``, ``make eco-views``),
which the run does not build.
