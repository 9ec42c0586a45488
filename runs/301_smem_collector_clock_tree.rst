301 Collector: SRAM clock pins and hold repair behind the tree
==============================================================

The first clock tree step followed the usual ASAP7 advice for macros: the
SRAMs' clock pins were taken off ``core_clk`` before the tree was built and
joined to the register tree afterwards. In both partitions that made the
SRAMs late, not early. Most flops sit behind clock gates, so the ungated
tree has few leaves (15 of 120 leaf buffers in the bank group, 17 of 418 in
the collector), and they stand far from the SRAM columns. Hung straight on
the nearest ungated leaf, seven banks shared one buffer::

    197.20         network latency u_return.return_data[641]$_DFF_P_/CLK
            507.96 network latency g_bank[0].u_slice.u_sram/u_ram/clk

With a buffer of its own beside each SRAM, fed from the net that feeds the
nearest ungated leaf, the collector still read::

    243.24         network latency u_writeback.skid_data[786]$_DFF_P_/CLK
           1108.90 network latency u_fragment_buffer.g_sram[11].u_sram/u_ram/rclk   (one leaf, no buffer)
            450.92 network latency u_fragment_buffer.g_sram[11].u_sram/u_ram/rclk   (own buffer)

The router's tree builder, given the SRAMs on the clock net, balances them
with the flops of the same tree, so that was kept, and ``flow/cts.tcl`` now
prints where the macro clock pins stand against the registers' mean::

    32 macro clock pins from -5.8 to 7.1 ps off the registers' mean of 294.3 ps

(8 pins from -12.7 to -0.8 ps around 251.6 ps in the bank group.)

Hold repair was then run with HB delay cells freed, at the slow and fast
corners together. A margin of 20 ps cost 6,884 hold buffers in the
collector, because the tree's derated spread (49 ps between registers at
the slow corner) reaches every flop-to-flop and scan path. At 10 ps it took
5,647, but four scan inputs stayed 7 to 9 ps short at the slow corner, and
a second hold pass inserted buffers there and took them back again, as
they cost setup that the repair could not win back::

     30.67  284.82 v scan_in[0] (in)
     16.80  301.62 v u_store.g_entry[0].data[521]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
            310.51   data required time
             -8.89   slack (VIOLATED)

The flow mode times ``scan_in`` at its functional budget of 850 ps with
``scan_en`` free, which leaves the chain's first flop no setup to give. Hold
repair now takes setup there (``-allow_setup_violations``), since shift runs
at 100 MHz. The final flow also keeps every port buffer through setup
repair and lets it size scan flops and use SLVT cells, as placement does.

================== ======== ============ ============= =============
figure             placed   tree built   hold margin   final flow
                                         20 ps
================== ======== ============ ============= =============
WNS slow (ps)      -136.8   -181.7       -101.0        -90.4
TNS slow (ns)      -49.7    -102.3       -66.1         -0.7
WNS fast (ps)      48.2     27.5         2.3           19.8
hold slow (ps)     -8.7     -61.3        22.0          23.2
hold fast (ps)     -11.4    -41.8        3.6           9.6
hold buffers       --       --           6,884         5,696
cell area (um2)    8,786    --           9,385         9,590
utilization        61%      --           65%           67%
overflow, DRC      --       --           not routed    not routed
================== ======== ============ ============= =============

All figures are from placement estimates (``set_wire_rc -clock`` on M5),
with the SRAMs' typical-only views derated by 10%, so they are estimates.
In the final flow the tree has 519 buffers for 7,310 sinks, and the
registers see 243 to 306 ps of insertion delay at the slow corner and 131
to 169 ps at the fast one, 52 and 34 ps apart with derates. The step takes
1 min 41 s. The placed column was timed with the constraints of the moment,
which changed between these runs. Flat timing and the shift mode were not
run.
