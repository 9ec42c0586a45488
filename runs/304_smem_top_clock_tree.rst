304 Top: first clock tree over the partitions' views
====================================================

Neither partition routes yet (runs 302 and 303), so the top was taken only
as far as global routing, to see its clock tree early. It started from an
earlier placed top (before the tie column of run 205) and the placed
abstracts of the partitions. The partitions' slow and fast timing views
were written from their clock tree databases of runs 301 and 302, with
placement estimates for the wires, each corner in a session of its own and
without the driving cell. Every figure here is an estimate.

The tree builder balanced the top's flops against the insertion delay that
the views give (233 to 308 ps at the slow corner in the bank group), and
placed them late, mostly between 650 and 700 ps. The partitions' clock pins
did not come out alike. The tree's latency ran from 254.5 to 659.8 ps,
405 ps of skew, and one of its nets, ``clknet_2_1_0_core_clk``, had a slew of
459 ps. The clock arrivals at the partitions' pins, at the slow corner:

==================== ============
pin                  arrival (ps)
==================== ============
u_bank_group_0       300.3
u_bank_group_1       298.3
u_collector          267.6
u_bank_group_2       499.7
u_bank_group_3       501.4
==================== ============

The branch to the two eastern groups runs from the root at x 302 um to a
buffer at x 10 um, in the west end, and back east to x 414 um::

    clkbuf_3_3__f_core_clk/Y  BUFx6f   at 413964 3780   arr 451.6 slew 50.1
    clkbuf_2_1_0_core_clk/Y   BUFx12   at 10476 5400    arr 235.4 slew 58.4
    clkbuf_1_0_0_core_clk/Y   BUFx12   at 301860 4320   arr 69.6  slew 35.8

The only rows outside the top core and the west end are the 13 in the south
margin, which the long-route repeaters and ties share, and that buffer
ended in the west end. Groups 2 and 3 are therefore
clocked 200 ps after groups 0 and 1, and hold repair stopped at its limit
of buffers, after 5,773.

The worst hold misses are the writeback outputs, which come straight from
the collector's registers while the port budgets are measured from the
mean of the top's own registers, 300 ps later at the fast corner::

    146.15  clock network delay (propagated)    u_collector/core_clk
    191.79  338.38 ^ u_collector/wb_data[362]
    446.55  clock network delay (propagated)    reference u_request_queue.spare_data[162]/CLK
    -113.18 slack (VIOLATED)

==================== ========= ========== ========= =============
figure               placed    tree built repaired  global route
==================== ========= ========== ========= =============
WNS slow (ps)        -1018.4   -1076.4    -466.0    -572.8
TNS slow (ns)        -304.9    -614.8     -248.3    -787.1
hold slow (ps)       -5.1      -91.3      -89.1     -260.1
hold fast (ps)       -6.0      -113.4     -113.2    -332.3
overflow             --        --         --        163,994
gcell edges short    --        --         --        108,317
DRC count            --        --         --        not routed
area (um2)           64,995    --         65,575    65,575
==================== ========= ========== ========= =============

The global route's worst place, 929% at (568.9, 54.7) um, is the strip east
of bank group 3 that run 205 has since widened. The top needs a trunk of its
own before its tree can be judged: buffers placed in the south margin under
each partition's clock pin, with the tree built below them by
``clock_tree_synthesis -clk_nets``, and room kept in the south margin rows
for them. The port budgets of outputs that partitions drive directly need a
reference that includes the partitions' registers. Not checked: detailed
routing, routed views, flat timing and the GDS merge of the top.
