102 Collector: store beat, fragment enables and writeback head
==============================================================

The first placement of the collector missed by 167 ps, on the store output
register's paths to ``st_west`` and ``st_east``::

      0.00    0.00 ^ u_store.store_beat[463]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     80.33   80.33 v u_store.store_beat[463]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     69.84  183.14 ^ load_slew8058/Y (BUFx2_ASAP7_75t_R)
     81.30  264.44 ^ load_slew8059/Y (BUFx2_ASAP7_75t_R)
     ...    386.78   data arrival time
           -166.78   slack (VIOLATED)

Each bit of the register drives a pin on the west edge and one on the east
edge, 163 um apart, and the register stood near one of them. The returns
into the fragment SRAMs missed by 44 ps, through the OR of the returned valid
bits into the SRAMs' write enables, and the SRAM read enable by 26 ps, through
the lookup of the head slot's completion flag.

Three runs decided the fixes:

- RTL: the write enable of fragment SRAM m comes from the metadata, from the
  performed lanes that the pass can write into it, registered two stages
  ahead. The returned valid bits only set the mask, so an enabled SRAM with
  a zero mask writes nothing. An assertion checks that every valid slot
  finds its SRAM enabled.
- RTL: the completion flag of the slot that becomes the head is looked up a
  cycle early and registered, so the read enable starts at a register. An
  assertion checks it against the flags.
- Flow: every port gets a buffer beside its pin, and a register that drives
  outputs through at most one gate stands beside them. The store register
  reaches both side edges, so it stands halfway between its two pins. The
  scan chains are stitched again after that, and timing repair may size the
  scan flops, which the kit's list of unused cells had kept at x1.
- Budgets: ``st_west`` and ``st_east`` are due at 250 ps, but the SDC had
  asked for 220, because the setup uncertainty was taken in this check as
  well as at the bank group's registers (see "Partition budgets").

============================ ============ ========= ========= ==========
figure                       first        run 2     run 3     run 4
============================ ============ ========= ========= ==========
WNS (ps)                     -167         -54       -57       -24
TNS (ns)                     -80.8        -22.6     -34.5     -0.04
worst hold (ps)              not recorded 15        15        15
density overflow             0.100        0.100     0.100     0.100
area (um2)                   8,786        9,271     9,278     9,058
utilization                  61%          64%       64%       63%
============================ ============ ========= ========= ==========

Run 2 had the port buffers and the store register halfway, but the repairs
could not size the x1 scan flops. Run 3 held the cells beside the pins firm
through the repairs, which kept them from being sized at all, and the store
paths stayed at -57 ps. Run 4 kept only the port buffers from the repairs,
left the registers free to be sized, and restitched the chains, which left
only the reset's combinational path to ``st_ready`` and ``wb_valid``. That path is new with the reset gating of the ready and
valid outputs: ``core_rst_n`` arrives at 300 ps on the south edge, and
``st_ready`` is due at 420 ps on the north edge, 100 um away.

The routing estimate of the first run was 1.84 in its worst 1% of bins and
was not recorded in runs 2 to 4. Hold was not judged, since the clocks are
ideal at placement.
