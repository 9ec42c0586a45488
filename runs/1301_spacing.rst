1301 M2 and M3 spacing at short edges, measured on the whole die
================================================================

The kit's design rule manual sets the minimum spacing between two edges of
M2 (M2.S.1) and of M3 (M3.S.1) at 18 nm, whatever the edges' lengths. The
sign-off command's DRC check had reported no marker under either rule on
any level. This run measures both rules on the whole die of every level
with an own check, on 2026-12-25 (UTC), on commit 05733f1 (the check) with
the layouts of every release rebuilt from the committed flow.

The check
---------

``make check-spacing`` runs ``scripts/check_spacing.py`` on each level's
GDS. It flattens M2 (20/0) and M3 (30/0) of the level's cell, merges each
layer, and takes every gap under 18 nm between two edges, between polygons
and inside one, by the Euclidean measure, so a line end, a via pad or a
corner counts as a long edge does. A gap between two corners counts once.
At a top, each gap is also counted by the partition placement that holds
its centre, or outside all of them. It prints each rule's count, smallest
gap and first locations, and ends ``SPACING PASS`` or ``SPACING FAIL``;
an unreadable GDS, a missing cell, an empty layer or a named partition
that the top does not place fails. ``make eco-signoff`` and ``make
status-signoff`` run it on the changed tops (``check-spacing-eco``,
``check-spacing-status``).

``make check-spacing-selftest``, in CI, runs it on two drawn layouts. The
legal one (wires, line ends and corners at 18 nm, in a top and in a
placed block) passes. The faulty one places a block twice, with two via
pads 8 nm apart on one M2 track, two M2 stubs whose edges are all 36 nm or
shorter 14 nm apart, a 10 nm notch in one M3 polygon and two M3 corners
2.83 nm apart, and one 8 nm gap in the top's own wiring; the check must
fail with 5 gaps on M2 (4 in the block, 1 outside, smallest 8.00 nm) and
4 on M3 (all in the block, smallest 2.83 nm). A missing GDS must fail.
Two weakened copies of the check were run against the self-test, and it
failed on both: one that measures the gap by projection alone (it finds
neither M3 corner gap: 2 M3 gaps, smallest 10 nm), and one that leaves out polygons with an edge
of 36 nm or less (every drawn wire has such a line end, so it judges
nothing and reports empty layers).

Layouts
-------

``make layouts``, ``make eco-layout`` and ``make status-layout`` on an
empty build folder (THREADS = 6 for the partitions, 8 for the tops) gave
every level's final DEF byte for byte as before (release 1.2's GDS too,
214fa76248c9...):

============= ==================================
level         SHA-256 of final.def
============= ==================================
bank group    5cbf8b0f8958...
collector     e64f38959580...
top, 1.0      492d2aa82777...
top, 1.1      91807cb1c6cd...
top, 1.2      ccee8b257e51...
============= ==================================

The changed tops' ECO stages read the worst setup paths of the previous
release's sign-off run; here these came from ``signoff run --only
parasitics,slack`` on release 1.0's and 1.1's tops, which read the
recorded setup slacks (-30.772 and -29.838 ps), and the stages then built
the same DEFs as the whole runs' paths had.

Results
-------

=============== ====================== ====================== ==========================
level           M2.S.1 gaps under 18   M3.S.1 gaps under 18   where
=============== ====================== ====================== ==========================
bank group      1,747 (7 to 17 nm)     1,717 (2 to 17 nm)     the unfinished route
collector       1,190 (8 to 17 nm)     1,339 (2 to 17 nm)     the unfinished route
top, 1.0        8,178                  8,207                  all inside partitions
top, 1.1        8,178                  8,207                  all inside partitions
top, 1.2        8,178                  8,207                  all inside partitions
=============== ====================== ====================== ==========================

At each top the four bank-group placements hold 6,988 and 6,868 gaps (four
times the bank group's) and the collector 1,190 and 1,339; the tops' own
wiring, the changes of releases 1.1 and 1.2 included, holds none. The bank group's check took 32 s, a top's 3 min 27 s.

Gaps by size, in nm:

=============== ==================================================================
bank group M2   7: 1, 8: 1,519, 13: 2, 15: 9, 17: 216
bank group M3   2: 61, 5: 6, 8: 1,186, 11: 6, 13: 1, 14: 450, 17: 7
collector M2    8: 995, 11: 1, 17: 194
collector M3    2: 68, 4: 1, 5: 9, 8: 797, 11: 10, 14: 430, 17: 24
=============== ==================================================================

What they are. At (6.417, 103.779) in the bank group two M3 wires on one
track end 18 nm apart, and the pads of the via to M2 at each end reach
5 nm past the wire's end, which leaves 8 nm: the most common case on both
layers. At (58.581, 56.004) the M3 pads of two vias to M4 on one track
stand 14 nm apart. At (0.225, 78.666) an M3 pad of a via to M4 and one of
a via to M2 stand 2 nm apart. At (6.935, 32.013), one of the 17 nm gaps
on M2, a wire's end and a via pad stand 17 nm apart on one track.

Cause. Every gap, on both partitions, lies within 30 nm of a marker of the
router's own report of the partition's route (``route_drc.rpt``), always a
metal spacing fault between two nets, with an end-of-line fault at most of
them. The router leaves 172,995 faults in the bank group and 211,179 in
the collector when it rests after its first pass (among them 1,943 and
1,775 metal spacing faults on M2 and M3 in the bank group), so these gaps
are part of the unfinished routes that the routing rows of the pending
list give as a miss: the partitions' global-route capacity at the
requirements' outline is short of their crossing bits and crossbars
(design review row 20; runs 701, 1001 and 1003). The router's full means
left 88,444 and 151,243 markers at this outline (run 1001), so no repair
of these gaps alone was tried. They stand as a miss, with their figures,
in the pending rows ``check_spacing``, ``check_spacing_eco`` and
``check_spacing_status``.

The sign-off command's DRC check
--------------------------------

``signoff run --only drc`` was run on the bank group with ``--seed 2`` and
on the collector with ``--seed 1``, in folders of their own:

============ ====================== ============================================
level        windows of the deck    markers (judged rules)
============ ====================== ============================================
bank group   36 of 130              5,822: V5.S.1-2-3 2,270, M5.S.2 1,314,
                                    M4.S.2 992, V4.S.1-2-3 780, M6.S.2 388,
                                    M2.S.6 76, M3.S.6 2
collector    36 of 170              6,437: V5.S.1-2-3 2,282, M4.S.2 1,434,
                                    M5.S.2 1,294, V4.S.1-2-3 1,093,
                                    M6.S.2 290, M2.S.6 39, M3.S.6 5
============ ====================== ============================================

Neither run's marker file holds any marker under M2.S.1 or M3.S.1, while
the own check finds the gaps above on the same GDS. The pending row
``drc:short_edges`` is a ``tool:`` row for that, and ``make
check-spacing`` stands in for the two rules on every level.

Not run
-------

No whole ``make signoff``: the layouts are byte for byte those of runs
1202 and 1004, so the sign-off command's figures in ``signoff.csv`` stand.
The own check was run by its make targets: ``make check-spacing`` (every
level of release 1.0), ``make check-spacing-eco`` and ``make
check-spacing-status``, not through ``make eco-signoff`` or ``make
status-signoff``. Excerpts of its reports are in ``spacing.txt``.
