103 Bank group: port buffers, feedthroughs and return registers
===============================================================

With the new write crossbar and the repairs of run 101, three runs went into
the paths at the partition's edges. The first of them (run 2) gave::

    st_out[528]   st_in[528]                       -95.0 ps
    ret_out[534]  u_return.return_data[534] (QN)   -149.5 ps, register
                  at x 14.7 um for a pin at x 96.6 um
    wd_in         pass_in[27]                      -76.0 ps

The return register's inverter stood between it and the output gate, so
the walk back from the pin stopped there and the register stayed where
global placement had put it, beside its fan-in from the banks. In the
feedthroughs, timing-driven global placement had taken out or added
buffers on the port nets, so the buffer meant for the input pin was found
in the output's cone and placed beside the wrong pin. The supply ports had
also been taken for outputs and given buffers, which the timer reported
(ODB-0655).

Run 3 walked through buffers and inverters on the gate's inputs, skipped
the supply ports, and held the cells beside the pins firm through the
repairs. Firm cells are not sized either, and the x1 return registers with
their long scan wires kept ``ret_out`` at -121 ps. Run 4 stitched the scan
chains again after the registers had moved to their pins, kept the port
buffers but not the registers from the repairs, and let the repairs take
SLVT cells and size the scan flops::

    ret_out[530]  chain_in[530]                    -81.7 ps
    wd_in         pass_in[122]                     -71.6 ps
    st_out[538]   st_in[538]                       -66.6 ps

============================ ========= ========= =========
figure                       run 2     run 3     run 4
============================ ========= ========= =========
WNS (ps)                     -150      -121      -82
TNS (ns)                     -91.5     -76.4     -44.6
worst hold (ps)              16        16        15
density overflow             0.100     0.100     0.100
area (um2)                   6,617     6,844     6,741
utilization                  56%       58%       57%
SLVT share                   not run   not run   10.7%
============================ ========= ========= =========

The feedthrough buffers were still found beside the wrong pins in run 4,
for the same reason as in run 2, which led to keeping the port nets through
global placement (run 104). The write data of bank 7 came from gates 50 um
away, which led to the bank row's move.

Routing estimates were not recorded for these runs, and hold was not judged
with ideal clocks.
