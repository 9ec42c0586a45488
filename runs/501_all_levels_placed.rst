501 Every level placed from one build
=====================================

After the partition and top runs had closed placed timing in build folders
of their own, every level was rebuilt from an empty ``build/`` with
``make -j 2 place pictures THREADS=4`` on commit d0e0260, which also moved
the bank row onto the M4 pin grid (y 34.56 um, as run 302 asked) and gave
the top its 4.5 to 1 outline. Synthesis, floorplan, pins, power grid, scan
and placement of all three levels took about 7 minutes.

=================== ============ ============ ============
figure              bank group   collector    top
=================== ============ ============ ============
WNS (ps)            -12.0        +16.6        +41.9
TNS (ns)            -0.99        0            0
hold, ideal (ps)    +14.5        +15.0        -12.4
density overflow    0.099        0.098        0.098
die (um)            96.9 x 126.1 163.2 x 91.5 613.9 x 136.5
placed area (um2)   6,938        9,050        2,937 (top core)
utilization         59%          63%          58% top core
=================== ============ ============ ============

Timing is at the slow corner with scan flops, clock gates, 5% derates and
30 ps setup uncertainty, with ideal clocks. The bank group's misses are the
65 store feedthroughs at bank height and four return registers, as in run
105. The placed-stage check and the floorplan check pass on both
partitions. At the top the floorplan check passes (aspect 4.50, widest
channel 9.10 um, chains of at most 453 flops) and the placed-stage check
fails on 1,133 unconstrained endpoints, the pins of the partitions, which
have no timing views until they are routed.

Not checked: the clock trees, routing, extraction, the fast corner, and the
paths between the levels.
