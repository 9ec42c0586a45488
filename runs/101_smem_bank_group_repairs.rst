101 Bank group: timing repair on the first netlist
==================================================

The first placement of the bank group missed the clock by 360 ps. Its
worst paths ran from the pass into the banks' write data, and the flow had
run no timing repair at all::

    300.00  300.00 ^ input external delay
      9.43  309.43 ^ pass_in[5] (in)
     ...     650.55 ^ load_slew7950/Y (BUFx3_ASAP7_75t_R)
    169.49  820.03 ^ _23193_/Y (AO32x1_ASAP7_75t_R)
     98.47  918.50 ^ max_length8041/Y (BUFx2_ASAP7_75t_R)
     ...    1280.28   data arrival time
           -360.28   slack (VIOLATED)

``pass_in[5]`` is the top bit of the access size. Its decode took 340 ps to
reach the 900 loads of the byte covers and of the sub-word data copies, and
then fed every byte lane's priority tree. The store feedthrough (-284 ps) and
the return register to ``ret_out`` (-253 ps) were placement faults: the
feedthrough buffer hung on a net that also fed the write crossbar all over
the group, and the return register sat 110 um from its pin.

This run kept the same netlist and added to the flow what any placement
needs: repair of slew and load with 20% margins, setup repair with a 20 ps
margin, a buffer at every port and a slew limit of 50 ps on the outputs.

=================== ============ ============
figure              first        this run
=================== ============ ============
WNS (ps)            -360         -148
TNS (ns)            -296         -142
worst hold (ps)     not recorded not recorded
density overflow    0.099        0.100
routing estimate    1.34         1.33
area (um2)          6,028        6,209
utilization         54%          56%
=================== ============ ============

The routing estimate is the placer's demand over capacity in the worst 1% of
bins.

The repair brought the crossbar to -77 ps and then stopped: at that miss it
prices further steps above their gain. The size decode was still on every
path into the banks. So the write crossbar was changed in the RTL: a pass now
selects whole words by slot priority, with neither size nor offset on the
path, and the slots of a 1- or 2-byte store are registered and merged by
byte through the same crossbar in the read-modify-write cycle.

The feedthroughs stayed at -148 ps, because the repair removed 5,612 buffers,
the new port buffers among them, and chained small inverters along the
crossing. The return registers stayed far from their pins. Both led to the
port handling of runs 103 and 104.

Hold was not looked at, since the clocks are ideal until the tree is built.
