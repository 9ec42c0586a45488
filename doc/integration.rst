BANBURY-SMEM integration notes
==============================

BANBURY-SMEM is delivered as one hard block, ``smem_top``, that sits in the
SM floorplan between the register file to the north and the L1 tag and miss
unit to the south. Inside it, four placements of the bank-group partition and
one collector partition are hardened on their own and placed by the top. The
ports are defined in the BANBURY-SMEM interface description, and the
partitions' budgets in Partition budgets.

The figures come from run 802, the release run of 1.0, which built every
level from the RTL and ran the sign-off command on it with ``make signoff``,
unless the text names another run. The block is not signed off, so every figure here
will move when the partitions route cleanly.

Placement
---------

The block is placed as drawn, in orientation N, with its north edge toward
the register file. Pins lie on the north, south and west edges only.

============================ ==================================================
item                         value
============================ ==================================================
outline                      613.872 x 136.458 um (83,768 um2, 4.50 to 1)
north edge, register file    2,103 pins: ``st_*``, ``wb_*``, on M3 and M5,
                             x 236.6 to 397.7 um
south edge, L1 tag and miss  806 pins: ``req_*``, ``fill_*``, ``core_clk``,
                             ``core_rst_n``, on M3 and M5, x 236.7 to 397.4 um
west edge                    220 pins: ``stat_*`` (warp scheduler), ``H*``
                             (AHB-Lite fabric), ``scan_*``, ``scan_en``,
                             ``test_mode`` (tester), on M4 and M6,
                             y 9.9 to 133.4 um
east edge                    no pins
supply pins                  VDD and VSS straps on M9, 2.0 um wide
pin size                     0.24 um deep from the edge, 0.018 um wide on
                             M3, 0.024 um on M4 and M5, 0.032 um on M6
============================ ==================================================

The block routes its signals on M2 to M7 and its grid's straps on M7 to M9
over the whole outline, and its abstract closes every layer from M1 to M9
there. The SM can therefore route nothing across the block, and its bumps
must land on the block's M9 straps (see below). Apart from the pins and the
wires that reach them, the block's rows and cells stay 1.08 um inside its
edge and its grid at least 1.02 um, where the M7 and M9 straps end on the
last M8 strap below the north edge. Wires to the pins must arrive on the
pin's layer, at right angles to the edge. North and south pins are spread
over the free M3 and M5 tracks above and below the collector and the top
core, and the north pins stand straight above the collector's own pins. A
mirrored or turned placement moves the pins to other edges, and the pin
tables below no longer hold.

Supplies and bumps
------------------

The block has one supply, VDD at 0.7 V, and one ground, VSS, with no power
domains. The partitions have their grids on M1 to M6 with supply pins on
M6. The top builds its grid on M7 to M9 and joins the partitions' M6 pins
from M7. Its M9 straps are the block's supply pins: 14 for each rail, 2.0 um
wide and 43.2 um apart, VDD at x = 33.48 um and every 43.2 um after, VSS at
x = 11.88 um and every 43.2 um after.

The static IR drop is judged with a model of the bumps, one bump of each
rail over every M9 strap of that rail in three rows at y = 22.74, 68.23 and
113.72 um, 42 points a rail, each a single feed point on its strap. The SM's
bump map must give each rail at least that density over the block, or the
drop must be computed again with the real map. The budget is 3% per rail,
shared as 1% inside each partition and 2% in the top grid:

================ ========= ================ ================ ===============
level            share     VDD              VSS              power at TT
================ ========= ================ ================ ===============
bank group       1%        0.34%            0.34%            41.4 mW each
collector        1%        0.62%            0.68%            116.9 mW
top grid         2%        0.84%            1.03%            7.9 mW
whole rail       3%        1.46%            1.71%            290.4 mW
================ ========= ================ ================ ===============

A rail's whole drop is the top's plus the worst partition's (the
collector's), as ``make ir-total`` sums them from the unrounded figures.
The top's drop counts the partitions' currents through its grid, each
partition with the power of its own run; its worst point lies at the
collector's supply pins. The top's figures come from run 902, whose top
checks ran again once the partitions' runs were done; the release 1.1 top
reads the same (0.84% and 1.03%). Run 802's top read 0.31% and 0.32%
because its checks ran beside the partitions' runs and counted their power
as nothing. The
top's grid runs M7 straps 0.544 um wide at the partitions' strap pitch of
5.4 um, M8 straps at the same pitch, 1.7 um wide, with VDD over the
partitions' VDD pins, and the M9 straps, 2.0 um wide, that the bumps land
on. The partitions' abstracts give each supply strap in pieces one strap
pitch long, centred on their M5 straps, because the sign-off command draws a
partition's current at the middle of each pin shape: with one shape per
strap, the collector's whole 117 mW was drawn on one column, and with M8
only every 21.6 um the top dropped 19.9% on VDD in run 602 (run 703 gives
the analysis). The SRAM power in these figures is 1.5 mW per bank SRAM and
1.0 mW per fragment SRAM, as the specification's limits give it.

Clocks
------

``core_clk`` (1.0 GHz) enters on the south edge at x = 343.45 um on M5 and
runs as a trunk in the 8.64 um south margin to a clock pin on each
partition, which builds its own tree. The trunk gives the four bank groups
equal runs and clocks the collector's pin earlier by the difference of the
two partitions' insertion delays, so that the registers of all five are
clocked together with the top's own (run 601). ``HCLK`` (500 MHz, asynchronous to
``core_clk``) enters on the west edge at y = 128.03 um on M4 and clocks only
the west end. In scan shift both clocks run at 100 MHz.

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. The SM's clock must therefore reach the
block's pin one insertion delay ahead of the edge that its own registers
see. For example, ``req_valid`` has 450 ps at the slow corner, counted from
244 ps after the edge at ``core_clk``, so the SM must deliver it at the pin
by 694 ps after that edge. The insertion delays of the routed top, from the
sessions that write its timing views (``make views`` on the layouts of run
802):

=========== ========= ========== ========== ========== ========== ==========
clock       corner    mean (ps)  min rise   min fall   max rise   max fall
=========== ========= ========== ========== ========== ========== ==========
core_clk    slow      244.3      216.3      248.1      319.0      361.5
core_clk    typical   178.8      159.6      171.3      233.9      249.9
core_clk    fast      141.9      127.5      130.7      185.2      190.3
HCLK        slow      68.4       63.4       73.2       71.2       80.3
HCLK        typical   50.6       47.1       50.8       52.4       55.8
HCLK        fast      40.6       38.1       39.2       41.8       42.9
=========== ========= ========== ========== ========== ========== ==========

The mean is over the top's own registers, which are the reference of the
top's port budgets. The min and max columns are the view's
``min_clock_tree_path`` and ``max_clock_tree_path`` in ps, the earliest and
latest sink over the whole block, the partitions' registers included
through their own views' clock tree arcs. For ``core_clk`` the earliest
sink is a flop of the resolver's pass register, and the latest lies inside
the collector. Like every arc of the view, these carry no on-chip
variation derate, so the constraints' 5% derates widen the spread further.
The SM should balance its tree to the means and take the arcs for the
spread.

The views of run 603 gave ``core_clk`` a ``min_clock_tree_path`` larger
than its ``max_clock_tree_path`` (196.9 and 100.5 ps at the slow corner).
The model writer picks the latest sink by its whole latency but writes only
the delay up to that sink's pin, which at the top is the collector's clock
pin, without the collector's own tree. The view script now writes the whole
latency into both arcs, and ``make views`` refuses a view whose minimum is
larger than its maximum.

The block takes 30 ps of setup and 10 ps of hold uncertainty on both clocks
in its constraints. Jitter or skew at the pins beyond that is not covered
by the budgets.

Resets
------

================ ======= ============ ================================================
port             edge    domain       meaning
================ ======= ============ ================================================
``core_rst_n``   south   ``core_clk`` core reset, asserted low
``HRESETn``      west    ``HCLK``     fabric reset, asserted low
================ ======= ============ ================================================

Both resets are asserted asynchronously and released through a two-stage
synchronizer in the block, so neither needs to be timed to its clock. Each
must be held low for at least three cycles of its domain's clock, with the
clock running, because the domain's registers clear at the edges that follow
the assertion. The domain leaves reset at its second clock edge after the
release. In the constraints each reset has one core period (1,000 ps) from
its pin to its synchronizer.

No order is needed between the two. Either domain may be reset alone at any
time, and the BANBURY-SMEM specification (Resets) says what each keeps. At
power-up, ``st_ready`` rises at the third rising edge of ``core_clk`` after
``core_rst_n`` is released. ``req_ready`` and ``fill_ready`` stay low until
the core has received the configuration from the fabric side, which waits
for ``HRESETn`` to be released too. An SM that releases ``core_rst_n`` first
therefore sees only ``st_ready`` until ``HRESETn`` follows.

With ``test_mode`` high the synchronizers are bypassed and the tester drives
both resets as ordinary inputs.

Scan
----

Every flip-flop but the four of the reset synchronizers is on a scan chain.
The 37 chains have their ports on the west edge and shift at 100 MHz with
``scan_en`` and ``test_mode`` high. ``scan_en`` opens every clock gate and
``test_mode`` bypasses the reset synchronizers. In functional mode both
must be held low, and the block's functional constraints hold them so. In
shift mode ``scan_en`` is timed as it switches, on each clock, against the
2,000 ps of every port there, which covers its tree to every scan flop and
clock gate. ``test_mode`` must stay high through a test. No sign-off mode
times it as it switches, so its paths into the reset bypasses are not
checked (a listed miss).

=========== =============== ============ ===========================================
chains      clock           flops        where
=========== =============== ============ ===========================================
0 to 7      ``core_clk``    449 to 453   top core
8           ``HCLK``        113          west end
9 to 24     ``core_clk``    492 to 493   bank groups 0 to 3, four each, group 0 first
25 to 36    ``core_clk``    603 to 612   collector
=========== =============== ============ ===========================================

The lengths are those of the run 802 layouts, as the scan shift simulation
counted them through the routed netlists. A partition chain holds its
partition's flops and two retiming scan flops of the top, one beside each of
its ports. Some chains invert, because the kit's scan flop has only an
inverting output. ``make scan-sim-smem_top`` writes the length and polarity
of every chain to ``build/scan/smem_top/chains.txt``, and its simulation
shifts through all 37 chains of the routed netlists (``SCAN PASS: 37
chains``, run 802). The check fails on any flip-flop but the four of the
reset synchronizers that is on no chain, on a chain with flops of two
clocks and on one of over 800 flops.

Release 1.2's changed top puts its 16 new registers and release 1.1's
``stale_copy`` on chains of their clocks: chain 2 holds 461 flops, chain 4
458 and chain 8 117, and chain 4 no longer inverts (``make
status-scan-sim``, run 1103). Release 1.1's top keeps ``stale_copy`` off
the chains. No test patterns or fault coverage exist yet.

Timing at the boundary
----------------------

The port budgets are the specification's, and count from the mean clock
arrival at the block's registers. Every minimum delay is 0, so the block
meets hold for data that change at the clock edge.

=============================================== ====== =========== ====================
ports                                           dir    budget (ps) clock
=============================================== ====== =========== ====================
``req_*`` but ``req_ready``                     in     450         core_clk
``req_ready``                                   out    450         core_clk
``fill_valid``, ``fill_addr``, ``fill_data``    in     550         core_clk
``fill_ready``                                  out    550         core_clk
``st_valid``, ``st_data``                       in     500         core_clk
``st_ready``                                    out    500         core_clk
``wb_ready``                                    in     450         core_clk
``wb_*`` but ``wb_ready``                       out    450         core_clk
``stat_*``                                      out    400         core_clk
AHB-Lite inputs                                 in     1,000       hclk
``HREADYOUT``, ``HRESP``, ``HRDATA``            out    1,000       hclk
``scan_in``                                     in     500         hclk for chain 8,
                                                                   else core_clk
``scan_out``                                    out    500         as ``scan_in``
``scan_en``, ``test_mode``                      in     500         both
=============================================== ====== =========== ====================

An input budget is the latest arrival at the pin. An output budget is the
output delay, the time that the SM keeps after the pin, so the block
presents ``wb_data`` at its pin by 1000 - 450 - 30 = 520 ps. In shift mode
every port has 2,000 ps on the 10 ns shift clock. ``scan_en`` and
``test_mode`` keep their 500 ps in the functional SDC, but it holds them low,
so only shift mode times ``scan_en``, and no mode times ``test_mode`` (Scan). Every output comes from a register,
gated only by the synchronized reset, and every input enters a register.

Pin orders
----------

The teams beside the block get one table each, with a row per pin: name,
direction, layer, the pin's centre in um from the die's lower left corner,
and its budget (``input_delay`` or ``output_delay`` with its maximum and
minimum in ps and its clock, ``clock`` for a clock pin, or ``max_delay`` for
``HRESETn``). The rows run along the edge, west to east on the north and
south edges and south to north on the west edge.

================================== ================================== ======
table                              team                               pins
================================== ================================== ======
``runs/pin_order_top_north.csv``   register file                      2,103
``runs/pin_order_top_south.csv``   L1 tag and miss                    804
``runs/pin_order_top_west.csv``    warp scheduler and fabric          144
``runs/pin_order_top.csv``         all pins, with edge                3,129
================================== ================================== ======

The pin stage of the top writes all four (``make pin-tables``, or any build
of the top's layout). The sign-off command's rebuilt check holds the
committed tables equal to the ones just built, so a change to the pins or
to the top's constraints shows as a failed check until the tables are
committed again. ``core_clk``, ``core_rst_n`` and the scan and test pins are
only in the whole order. Run 802's pin stage built tables equal to the
committed ones (the rebuilt check passes).

Views
-----

``make views`` builds every level to GDS and gathers the views in
``build/views/LEVEL/``. The top's are the hand-off. The partitions' come in
the same form, for flat timing across the levels.

============================ ====================================================== =========
file                         what it is                                             first run
============================ ====================================================== =========
``smem_top.gds``             layout, merged with the partitions' GDS                602
``smem_top.lef``             abstract: signal pins, M9 supply pins, M1 to M9 closed 603
``smem_top.v``               netlist of the routed layout, partitions as modules    603
``smem_top_CORNER.lib``      timing model of one corner                             603
``smem_top_CORNER.spef``     parasitics of the top's own wires                      603
``smem_top_MODE.sdc``        constraints of one sign-off mode, port by port         603
============================ ====================================================== =========

CORNER is slow (SS, 0.63 V, 100 C), typical (TT) or fast (FF), and MODE
is func or shift. A partition's folder holds the same files, its GDS being
that of the partition alone and its abstract the one that the top was
placed with. ``make ABSTRACT_SOURCE=final views-LEVEL`` gathers one level's
files once ``make layouts`` has built the layouts.

Each timing model and its SPEF are written in a session with their own
corner alone, from the routed DEF with its extracted parasitics, and from
the level's SDC without its driving cell, which would otherwise be counted
into every arc. The SDC of a mode is the level's SDC as the sign-off command
reads it for that mode, written out flat. Its port delays name the register
whose clock arrival lies nearest the mean at all three corners, so it serves
only with the netlist beside it. The netlist, the SPEF and the SDC of each
level were read together in a timer once (run 603): every net with a load is
annotated, and the constraints resolve on the netlist.

Release 1.1
~~~~~~~~~~~

Release 1.1 changes only the top's own logic, by the configuration-after-
reset ECO on the routed top of release 1.0: its pins, their order, its
outline and the placement of every released cell are
those of 1.0, as the sign-off command's frozen check confirms (run 902).
``make eco-views``, after ``make signoff``, gathers the changed top's views
in ``build/eco/views/smem_top/``, in the same form as above; the
partitions' views are those of 1.0. Run on run 902's build, its sessions
gave the same insertion delays as the table under Clocks at every corner
(``core_clk`` 244.3, 178.8 and 141.9 ps mean at SS, TT and FF), and every
timing view passed the clock-arc check. Its power and IR drop are those of
1.0 within 0.1 mW and 0.001 points (run 902).

What the views rest on
----------------------

The kit's SRAM timing views are typical only, and the constraints derate
them by 10% at every corner, in the partitions' own SDCs and in the SDC
that flat timing reads beside the top's. Every figure on a path into or out of a bank
or fragment SRAM, in the partitions' timing models and in the top's, is
therefore an estimate.

The partitions' layouts are not finished. Both stop routing after the
router's first pass, with 65,888 and 74,616 markers, while the top routes
with no violation. The partitions' parasitics are those of the detoured
and shorted wires as drawn, and so are the arcs of their timing models.
Inside, the bank group misses setup by 135.5 ps and the collector by
127.9 ps at the slow corner. The views will change once the
partitions route, after the feedthrough change of design review row 20.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same resistances and capacitances, and only the cells differ
between the corners. A partition's timing model is what the top is timed
with, in its own flow and in its timing model. The top's model therefore
leaves out the paths inside the partitions, which only flat timing
(``make flat-timing``) checks, and which miss by up to 310.3 ps there.

The supply figures rest on the modelled bump array. The top was signed off
in parts in run 802: its DRC ran on 174 of the die's 868 windows, and its
LVS stopped at the machine's memory, so the views have not been through a
whole sign-off run. The partitions' GDS also break the M2 and M3 spacing
rules (M2.S.1 and M3.S.1, 18 nm between any two edges) at short edges of
their unfinished routes, which the sign-off command's DRC check does not
show: 1,747 and 1,717 gaps in each bank group and 1,190 and 1,339 in the
collector, by the project's own check on the whole die (``make
check-spacing``, run 1301). The top's own wiring, in every release, has
none.
