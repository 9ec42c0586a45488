104 Bank group: bank row on the pass band
=========================================

After run 103 the worst paths into the banks ran from the pass decode to
the write data, through a last gate that drove 10 to 11 fF::

     94.09  979.97 v _26126_/Y (AO222x2_ASAP7_75t_L)
      9.71  989.68 v g_bank[5].u_slice.u_sram/u_ram/wd_in[16] (fakeram7_256x32)

A trace of each bank's write-data cone showed why. The gates that drive
``wd_in`` of bank 7 (x 87 to 96 um) stood at x 37 um, y 41 to 49 um, and those
of bank 0 (x 1 to 9 um) at x 27 um: global placement pulls every bank's
crossbar towards the pass decode and the store data, and the banks, whose
write-data pins lie 18 to 34 um above their lower edge, stood 24 um above the
pass band. The feedthrough buffers were still placed beside the wrong pins,
because global placement had put buffers of its own on the port nets.

Fixes:

- The bank row moved from y 58.32 to y 35.10 um, right on top of the pass
  band, where the rows, enables and write data of the banks come from. The
  side pins at bank height stay on M6, in the collector too, so the facing
  pins still line up.
- The port buffers and their nets are kept through global placement, so
  nothing comes between a pin and its buffer.
- A feedthrough is now found through any buffers and pairs of inverters:
  synthesis had shared the inverted pass opcode with ``pass_out[1]``.

=================== ========= =========
figure              run 4     run 6
=================== ========= =========
WNS (ps)            -82       -19
TNS (ns)            -44.6     -1.9
worst hold (ps)     15        16
density overflow    0.100     0.099
routing estimate    --        1.52
area (um2)          6,741     6,770
utilization         57%       58%
=================== ========= =========

The remaining misses were the feedthroughs at bank height (-19 ps, where the
buffers stand at the row's corner and the crossing runs 147 um), the return
registers to ``ret_out`` (-17 ps) and a few write-data paths (-5 ps). The
collector, run with the same flow and the moved M6 pin band, stayed at -25 ps
on its reset path.

The routing estimate rose from 1.34 to 1.52 of the target in the worst 1% of
bins, in the pass band, which now holds the crossbar. It was not routed.
