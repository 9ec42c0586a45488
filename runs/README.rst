Runs
====

Each row is a run that decided something, with its record beside this page.
Timing is at the slow corner (SS, 0.63 V, 100 C) with scan flops, clock
gates, 5% derates and 30 ps of setup uncertainty; before the clock tree it
is with ideal clocks. Overflow is the placer's density overflow at placement,
or the global router's overflow where marked. Area is the
placed standard-cell area. "n/r" means not run at that stage.

===== ================ ================== ========= ========= ========= =============== =========== =========
run   level            stage reached      WNS (ps)  TNS (ns)  hold (ps) overflow        DRC         area um2
===== ================ ================== ========= ========= ========= =============== =========== =========
first bank group       placement          -360      -296      n/r       0.099           n/r         6,028
first collector        placement          -167      -80.8     n/r       0.100           n/r         8,786
first top              placement          -1018     -1198     n/r       0.098           n/r         n/r
101   bank group       placement          -148      -142      n/r       n/r             n/r         6,209
102   collector        placement          -24       -0.04     n/r       n/r             n/r         9,058
103   bank group       placement          -82       -44.6     n/r       n/r             n/r         6,741
104   bank group       placement          -19       -1.9      n/r       n/r             n/r         6,770
105   bank group       placement          -12       -0.29     +16       0.099           n/r         6,864
105   collector        placement          +13       0         +15       0.099           n/r         9,131
201   top              placement          -726      -880      -5.1      n/r             n/r         n/r
202   top              placement          +43.5     0         -9.6      n/r             n/r         n/r
203   top              placement          +34.1     0         -9.6      n/r             n/r         n/r
204   top              placement          +56.5     0         -9.6      n/r             n/r         n/r
205   top              placement          +66.0     0         -11.3     42,617 to 1 GR  n/r         n/r
206   top              placement          +72.1     0         -9.6      267 GR          n/r         3,513
301   collector        clock tree         -90.4     -0.7      +9.6 FF   not routed      n/r         n/r
302   bank group       detailed route     -314 GR   n/r       -21 FF GR 1,437 edges GR  29,317 DRT  n/r
303   collector        global route       -348 GR   n/r       -37 FF GR 109,778 GR      n/r         n/r
304   top              global route       -573 GR   -787      -332 FF   163,994 GR      n/r         65,575
501   bank group       placement          -12.0     -0.99     +14.5     0.099           n/r         6,938
501   collector        placement          +16.6     0         +15.0     0.098           n/r         9,050
501   top              placement          +41.9     0         -12.4     0.098           n/r         2,937
401   bank group       sign-off, routed   -175      n/r       +1.7 FF   capped route    83,335 DRT  3,844
402   collector        sign-off, routed   -451      -64.1     -7.0 FF   capped route    86,076 DRT  n/r
502   bank group       global route       -109 GR   n/r       +14 GR    48,301 edges GR n/r         n/r
503   collector        global route       -98 GR    n/r       +13 GR    54,102 edges GR n/r         n/r
504   bank group       global route       -369 GR   n/r       +15 GR    34,217 edges GR n/r         n/r
601   top              global route       -183 GR   -19.8     -24.9 FF  0 edges GR      stopped     3,883
602   bank group       sign-off, routed   -132      -23.3     -4.8 FF   capped route    83,574 DRT  3,850
602   collector        sign-off, routed   -197      -13.6     -19.5 FF  capped route    86,170 DRT  5,534
602   top              sign-off, parts    -214      -6.9      -27.5 FF  69 edges GR     5,656 DRT   n/r
701   bank group       global route       -226 GR   n/r       +15.6 GR  6,244 edges GR  n/r         n/r
701   collector        global route       -101 GR   n/r       +12.3 GR  17,879 edges GR n/r         n/r
702   bank group       sign-off, routed   -190      -39.8     -5.0 FF   capped route    64,780 DRT  3,608
702   collector        sign-off, routed   -106      -8.9      +1.6 FF   capped route    73,631 DRT  5,703
702   top              sign-off, parts    +14.0     0         -20.7 FF  0 edges GR      0 DRT       3,946
703   top              sign-off, parts    +0        0         -13.3 FF  0 edges GR      0 DRT       n/r
802   bank group       release sign-off   -135.5    -27.4     -4.4 FF   capped route    65,888 DRT  3,694
802   collector        release sign-off   -127.9    -7.3      -2.8 FF   capped route    74,616 DRT  5,723
802   top              release, parts     -30.8     -0.04     +0.07 FF  0 edges GR      0 DRT       4,234
902   top, 1.1         release ECO, parts -29.8     -0.04     +0.11 FF  34 incr. GR     0 DRT       4,237
1001  group, +30.8%    height study       -848.8 GR n/r       n/r       56 edges GR     884 DRT     n/r
1001  coll., +30.8%    height study       -335.6 GR n/r       n/r       29 edges GR     0 DRT       n/r
1003  group, +30.8%    band plan, routed  -71.5     -16.8     +9.8 FF   0 edges GR      0 DRT       n/r
1003  coll., +30.8%    band plan, routed  -66.0     -0.73     +7.3 FF   0 edges GR      0 DRT       n/r
1101  top, 1.2         ECO, parts         -75.2     -0.30     -3.4 FF   n/r             0 DRT       4,258
1102  top, 1.2         ECO, parts         -29.9     -0.04     -0.45 FF  n/r             0 DRT       4,252
1103  top, 1.2         ECO, parts         -29.5     -0.04     +2.8 FF   n/r             0 DRT       4,254
1201  top, 1.2         sign-off, parts    -29.5     -0.04     +2.8 FF   n/r             0 DRT       4,254
1202  top, 1.2         ECO, parts         +15.8     0         +3.1 FF   n/r             0 DRT       4,254
===== ================ ================== ========= ========= ========= =============== =========== =========

"GR" marks a figure read at global route and "FF" one at the fast corner;
hold is otherwise at the slow corner. DRT counts the detailed router's
violations when it was stopped. The top's area before run 206 is not in its
records, and run 304's area counts the partitions' abstracts.

Run 1001 routes the partitions with the router's full means, at the
requirements' outline and grown by +5.1 to +30.8% of the die's height at
the same width. Its rows are the tallest point. No point routes both
partitions, and its record tabulates every point.

Run 1003 takes the derivative's partitions to a band plan (banks facing
their logic, the bank group's cones on their sides of the bank row, the
store and return pins above the macros), judges it at global route, and
takes both partitions at +30.8% through the full flow to the sign-off
command's slack and electrical checks. Both route with no marker there and
pass electrical; both miss setup, first on their scan chain heads under the
release's ``scan_in`` budget, so the study stops at +30.8%. Its rows are the
final builds; its record tabulates every trial and build, and point 0.

Run 1301 measures M2.S.1 and M3.S.1 (18 nm between any two edges) on the
whole die of every level with the own check ``make check-spacing``, on
layouts rebuilt byte for byte: the bank group has 1,747 and 1,717 gaps
under 18 nm, the collector 1,190 and 1,339, each at a metal spacing fault
of the router's unfinished route, and the tops of all three releases hold
the same inside their partitions and none in their own wiring. The sign-off
command's DRC check, drawn on windows of both partitions, showed none of
them. It changed no layout, so it has no row; ``spacing.txt`` holds
excerpts of the check's reports.

Run 1202 rewrites the cones of the fill queue's two clock-gate enables on
release 1.2's changed top, so that ``fill_valid`` meets each in one gate:
setup +15.8 ps at SS and hold +3.1 ps at FF, the first routed top of this
block whose slack check passes. Its row is the changed top, and
``signoff_smem_top_status.txt`` is its excerpt. Beside it, ``make signoff``
from a clean clone rebuilt every level byte for byte and passed release
1.0's and 1.1's parts with the recorded figures; its release 1.2 part was
stopped.

Run 1201 signs release 1.2's changed top of run 1103 off again after the
partitions' own runs, once the GDS stream writes the same bytes for the
same layout: the power and IR checks now count the partitions (290.4 mW,
0.84% and 1.03% drop), the levels check reads both partitions' runs as
OPEN, and the ``tool:`` rows were tried again. Its row is the changed top;
its excerpt is in git history.

Run 1103 builds release 1.2 again with its 17 plain flops made scan flops
on chains of their clocks, the nets beside the clock trunk held while the
change is routed, hold detours on five nets between partition pins and a
pin swap on release 1.0's ``fill_valid`` path: hold +2.8 ps at FF, setup
-29.5 ps at SS inside the change's bound, every flip-flop but the reset
synchronizers' on a chain. Its row is the changed top.

Run 1102 builds release 1.2 into release 1.1's routed top again, with the
ECO stage's fixes: escaped names for the new registers (run 1101's 30 nets
without parasitics), the nearest copy of each cut net, the clock trunk held
while the change is routed, and a repair on the routed change. Every check
of function, frozen, parasitics, power and IR pass; setup misses by 0.013 ps
past the change's bound on release 1.0's path, hold by 0.45 ps on a net
between partition pins, and 1,502 nets were routed again against 1,300. Its
row is the changed top.

Run 1101 signs every level off again after shift mode came to time
``scan_en`` and flat timing to read the SRAM derates, and builds release
1.2, the status copies change, into release 1.1's routed top. The change's
function and equivalence pass, but its layout has 30 nets without
parasitics and misses its bounds, so release 1.2 was not built. Its row is
the changed top as it was then.

Run 1004 is ``make signoff`` again from a clean clone of commit 6d3ebdd,
on the band plan's flow: the same final DEFs and figures as run 1002, and
both ``tool:`` items fail again at version 1.6d, so it has no row.

Run 1002 is ``make signoff`` again on the flow of run 1001, from a clean
clone. It rebuilt both releases byte for byte and read the same figures,
so it has no row.

Run 902 is the release run of 1.1: ``make signoff`` from a clean clone,
which built the three levels of 1.0 again, byte for byte those of run 802
with the same sign-off figures, then built the configuration-after-reset
change into the routed top by the ECO stage and signed the changed top off
in parts. Its row is the changed top; its record gives the change's
bounds and how they follow from the patch, and the attempts before it.
Its overflow is that of the incremental global route of the change's 113
nets (34), which the detailed router resolved with no violation. Run 901 was the same command on an earlier commit, whose changed top
missed hold by 0.012 ps at FF; it has no row, and its record is part of
run 902's. ``signoff_smem_top_eco.txt`` is the changed top's excerpt from
run 902.

Run 802 is the release run of 1.0: ``make signoff`` from a clean clone and
an empty build folder, every level built again from the RTL and judged by
the sign-off command, the partitions whole and the top in four parts, with
the own checks. Its figures are those of ``signoff.csv``, and its record
gives its verdicts, excerpts and the top's LVS measurement. The report
excerpts beside this page (``signoff_smem_*.txt``) are those of run 802,
written from its logs by ``scripts/signoff_excerpt.py``.

Run 701 is the attempt at routability within the architecture, judged at
global route, and runs 702 and 703 sign every level off again on its
layouts, the top in parts. Runs 502 to 504 are trials of the wiring, outside the flow but with its
scripts, and run 601 is the first top with its own clock trunk, on the
partitions of runs 401 and 402. Run 602 is the first pass of every level
from a clean build folder through the whole sign-off command, with flat
timing across the levels.

Run 603 built the hand-off views of every level from the layouts of run
602 and changed no layout, so it has no row above.

Runs 401 and 402 are the first whole sign-off runs of the partitions. The
bank group's static IR drop was 0.28% of the supply against its 1% share,
at 41.6 mW, and the collector's 0.69%.

The figures of the sign-off command's function checks come from CI on
every landing: twelve testbench runs pass, and mutants pass. The README
lists the survivors and why each has no effect at the ports.
