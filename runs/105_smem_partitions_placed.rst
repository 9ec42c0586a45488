105 Partitions: placed timing closed within the target
======================================================

This run rebuilt both partitions from synthesis to placement with the flow
of runs 101 to 104 and one more change: the buffers that drive a single
load across the partition (the feedthrough pairs and the ``chain_in``
buffers) are sized at placement (BUFx8 into the crossing, BUFx6f at the far
pin) and kept from the repairs, while all other port buffers and their nets
are left to them. In the run before, with everything released, the repairs
had sized the feedthrough buffers down to BUFx3 and BUFx2 and moved them off
their pins::

    st_out[923]   st_in[923]      -29.8 ps (run 7), port_buffer_4368 BUFx3_ASAP7_75t_SL
    ret_out[935]  chain_in[935]   -23.5 ps (run 7), port_buffer_5609 BUFx2_ASAP7_75t_SL

What is left in the bank group are the feedthroughs whose pins face the
banks. Their buffers stand at the row's lower corner, 20 um below the pins,
so each crossing runs about 150 um::

    400.00  400.00 ^ input external delay
     28.66  428.66 ^ st_in[919] (in)
     48.01  483.48 ^ port_buffer_4353/Y (BUFx8_ASAP7_75t_L)
     33.63  535.62 ^ port_buffer_4354/Y (BUFx6f_ASAP7_75t_L)
            542.08   data arrival time
            -12.08   slack (VIOLATED)

and four return registers to ``ret_out`` within 7 ps.

================== ============== ============== ============== ==============
figure             bank group     bank group     collector      collector
                   first          this run       first          this run
================== ============== ============== ============== ==============
WNS (ps)           -360           -12            -167           +13
TNS (ns)           -296           -0.29          -80.8          0
worst hold (ps)    not recorded   +16            not recorded   +15
density overflow   0.099          0.099          0.100          0.099
routing estimate   1.34           1.53           1.84           2.01
area (um2)         6,028          6,864          8,786          9,131
utilization        54%            58%            61%            63%
cells              27,111         30,993         32,158         33,042
SLVT share         1.2%           21.2%          0.0%           20.3%
run time           not recorded   2 min 32 s     not recorded   2 min 9 s
================== ============== ============== ============== ==============

Figures are at the slow corner with scan flops, clock gates, 5% derates and
30 ps of setup uncertainty, with ideal clocks. Hold is with ideal clocks and
says little before the tree. The routing estimate is the placer's demand
over capacity in its worst 1% of bins. Run times are for synthesis through
placement on 4 threads, side by side, with the synthesis cache warm. The
floorplan check and the placed-stage check pass on both levels.

The first bank-group netlist, placed with this same flow, ends at -71 ps
and -18.2 ns, its worst paths still through the old crossbar into the
banks (-70 ps on every bank, 480 to 526 ps of logic). The new crossbar costs
5% of the synthesized area (5,294 to 5,575 um2, and 418 registers), which
widens the group from 92.1 to 96.9 um at its 48% and the die by about 19 um.

One output is over its slew limit: ``st_west[30]`` of the collector, at
54.5 ps against 50. A repair of slew and load after the last timing repair
was tried to clear it. It put 354 buffers on late nets and took the bank
group to -76 ps and the collector to +4 ps, so it was left out, and that
slew stays open for the repairs after the clock tree.

Not checked: the clock tree, routing and extraction, hold at the fast corner,
the congestion that the routing estimate points at (the collector's side
edges carry 4,160 pins), and the SRAM paths beyond their typical-only views.
The top was placed once from these partitions, only to see that the shared
placement script still runs there with the top's own placement step. It
did.
