1002 Releases 1.0 and 1.1 rebuilt on the study's flow
=====================================================

The height study changed shared parts of the flow: the settings and the
floorplan (height steps, widths from the outline's own height), the route
stage (a route hook and its guides), the sign-off rules (derivative
configurations) and the top's outline. This run shows that, with no
height step and no hook, ``make signoff`` still builds releases 1.0 and
1.1 as released. It is also the first whole ``make signoff`` with the
order of commit 2102c05, in which the top's checks follow the partitions'
runs.

A clean clone of commit 8088bd4, with ``build/`` a new, empty folder and
without ``RECORD``, ran::

    make -j 2 THREADS=6 signoff

from 01:49:02 to 03:46:40 (UTC, 2026-12-23), 1 h 57 min 38 s, beside the
last points of run 1001 and two CI runs. It exited 0, and both summaries
ended ``MAKE SIGNOFF OPEN: no failure outside the pending list``. Memory
over the whole machine peaked at 42 GB, at the two LVS parts.

Layouts
-------

The final DEFs are byte for byte those of runs 802 and 902:

============= ============================ ==========================
level         SHA-256 of final.def         as run 902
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
bank group, whole run    0      27:00     4.5 GB  SIGNOFF OPEN: 23 passed; open: routing, drc, lvs,
                                                  slack, electrical
collector, whole run     0      32:05     5.7 GB  SIGNOFF OPEN: 22 passed; open: routing, drc, lvs,
                                                  parasitics, slack, electrical
top, checks              0      24:49     7.4 GB  SIGNOFF PARTIAL: 25 passed; open: slack, electrical
top, DRC                 0      26:05     3.0 GB  SIGNOFF PARTIAL: open: drc
top, levels              0      0:06      0.3 GB  SIGNOFF PARTIAL: open: levels
top, LVS                 0      6:30      42.4 GB SIGNOFF PARTIAL: open: lvs (the memory cap)
1.1 top, checks          0      31:07     7.5 GB  SIGNOFF PARTIAL: 26 passed; open: slack, electrical
1.1 top, DRC             0      22:57     3.0 GB  SIGNOFF PARTIAL: open: drc
1.1 top, levels          0      0:07      0.3 GB  SIGNOFF PARTIAL: open: levels
1.1 top, LVS             0      7:35      42.5 GB SIGNOFF PARTIAL: open: lvs (the memory cap)
======================== ====== ========= ======= =====================================================

Each partition passes one check more than in run 902, the record check,
which holds a run without ``RECORD`` to the figures of ``signoff.csv``.
Every open item is on the pending list with run 802's or 902's figure.
Scan shift, the four-state reset check, the IR sum, the floorplan targets on
the routed layouts, the budgets and the ports at partition pins pass, and
flat timing fails as listed.

The top's power and IR, now read after the partitions' runs inside the
whole run, are those that the separate rerun of run 902 gave:

=================== ========== ========== ===============================
figure              1.0 top    1.1 top    run 902 (parts run again)
=================== ========== ========== ===============================
power               290.42 mW  290.36 mW  290.42 mW, 290.36 mW
IR drop, VSS        1.031%     1.031%     1.03%
IR sum, VDD         1.46%      n/r        1.46%
IR sum, VSS         1.71%      n/r        1.71%
setup at SS         -30.772 ps -29.838 ps -30.772 ps, -29.838 ps
hold                +0.071 ps  +0.112 ps  +0.071 ps, +0.112 ps
=================== ========== ========== ===============================

The IR sum is run for the 1.0 top only (``make ir-total``). Not checked here: the hand-off views (``make views``, ``make eco-views``),
which the run does not build.
