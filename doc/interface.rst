BANBURY-SMEM interface
======================

This page gives every top-level port of ``smem_top``, the register map of
the AHB-Lite slave, and the ports between the partitions. The behaviour
behind the ports is in the BANBURY-SMEM specification. All numbers here
are for the design point ``BANKS`` = 32, but for the reset of CARVE, which
is also given for ``BANKS`` = 16.

Every signal is active high unless its name ends in ``_n`` or is ``HRESETn``.
A valid/ready interface transfers on a rising edge of its clock at which both
valid and ready are high. A source must hold valid and its payload stable
from the cycle in which it raises valid until the transfer. Ready may
change at any time and does not depend on valid.

Clocks, resets and test
-----------------------

=============== ===== ====== ==========================================================
port            dir   width  meaning
=============== ===== ====== ==========================================================
core_clk        in    1      core clock, 1.0 GHz; clocks every port below but ``H*``
core_rst_n      in    1      core-domain reset, asynchronous assertion, any length
HCLK            in    1      fabric clock, 500 MHz, asynchronous to ``core_clk``
HRESETn         in    1      fabric-domain reset, asynchronous assertion, any length
scan_en         in    1      scan shift enable; 0 in functional mode
test_mode       in    1      1 in scan modes: reset synchronizers are bypassed
scan_in         in    37     scan chain inputs
scan_out        out   37     scan chain outputs
=============== ===== ====== ==========================================================

Both resets are synchronized inside the block (two stages, asynchronous
assertion, synchronous release). The block needs at least three cycles of
the domain's clock with the reset asserted for a clean reset of that domain.

Scan chains are split as follows. Chains 0 to 7 are the top core
(``core_clk``), chain 8 is the west end (``HCLK``), chains 9 to 24 are the
bank groups (four each, group 0 first) and chains 25 to 36 are the
collector.

Request (south edge)
--------------------

=============== ===== ====== ==========================================================
port            dir   width  meaning
=============== ===== ====== ==========================================================
req_valid       in    1      request valid
req_ready       out   1      request accepted when high with ``req_valid``
req_op          in    1      0 load, 1 store
req_size        in    3      access size per lane, log2 of bytes: 0 = 1 B ... 4 = 16 B;
                             5 to 7 are reserved and taken as 4
req_signed      in    1      loads of 1 and 2 bytes are sign-extended when set
req_space       in    1      0 scratchpad, 1 L1
req_mask        in    32     lane enable, bit L for lane L
req_addr        in    480    byte address of lane L in bits [15L+14:15L]
req_tag         in    16     returned with the pass status and with every writeback beat
=============== ===== ====== ==========================================================

A lane's access covers ``2**req_size`` bytes starting at its byte address.
Word address means the byte address divided by four.

Store data (north edge)
-----------------------

=============== ===== ====== ==========================================================
port            dir   width  meaning
=============== ===== ====== ==========================================================
st_valid        in    1      store beat valid
st_ready        out   1      beat accepted when high with ``st_valid``
st_data         in    1024   one beat, 32 slots of 32 bits, slot s in bits [32s+31:32s]
=============== ===== ====== ==========================================================

A store of size ``n`` bytes takes ``max(1, n/4)`` beats, sent in order, one
per lane group (beat j carries lane group j). Beats of successive stores
follow each other in the order of the requests. A beat may be sent before or
after its request is accepted. Every store consumes its beats, even when no
lane is performed.

Slot packing of a beat, for lane group j:

========= ================ ============ =================================================
size      lanes per group  lane of slot data in the slot
========= ================ ============ =================================================
1, 2, 4 B 32               s            the lane's value in the low ``8n`` bits; higher
                                        bits are ignored
8 B       16               16j + s/2    bits [32w+31:32w] of the lane's 64-bit value,
                                        w = s mod 2
16 B      8                8j + s/4     bits [32w+31:32w] of the 128-bit value, w = s mod 4
========= ================ ============ =================================================

Values are little-endian: the byte at address ``a + k`` is bits
[8k+7:8k] of the lane's value.

L2 fill (south edge)
--------------------

=============== ===== ====== ==========================================================
port            dir   width  meaning
=============== ===== ====== ==========================================================
fill_valid      in    1      fill valid
fill_ready      out   1      fill accepted when high with ``fill_valid``
fill_addr       in    10     sector index: word addresses ``8*fill_addr`` to
                             ``8*fill_addr + 7``
fill_data       in    256    word w of the sector in bits [32w+31:32w]
=============== ===== ====== ==========================================================

Writeback (north edge)
----------------------

=============== ===== ====== ==========================================================
port            dir   width  meaning
=============== ===== ====== ==========================================================
wb_valid        out   1      writeback beat valid
wb_ready        in    1      beat taken when high with ``wb_valid``
wb_tag          out   16     tag of the load
wb_beat         out   2      register index of this beat within the load
wb_last         out   1      last beat of the load
wb_mask         out   32     bit L set when lane L was enabled and performed
wb_data         out   1024   lane L's register in bits [32L+31:32L]
=============== ===== ====== ==========================================================

A load of size ``n`` returns ``max(1, n/4)`` beats, beat b holding word b
of every lane's value (bytes ``4b`` to ``4b+3``). Loads of 1 and 2 bytes are
zero- or sign-extended to 32 bits. A lane whose ``wb_mask`` bit is clear
returns zero. Loads are written back in the order they were accepted.

Pass status (west end)
----------------------

=============== ===== ====== ==========================================================
port            dir   width  meaning
=============== ===== ====== ==========================================================
stat_valid      out   1      one cycle per request, at its last pass
stat_tag        out   16     tag of the request
stat_store      out   1      the request was a store
stat_passes     out   6      passes the request took (32 at most)
stat_error      out   32     bit L set when lane L was enabled and not performed
=============== ===== ====== ==========================================================

The warp scheduler always accepts a status beat; there is no ready.

AHB-Lite slave (west end)
-------------------------

=============== ===== ====== ==========================================================
port            dir   width  meaning
=============== ===== ====== ==========================================================
HSEL            in    1      slave select
HADDR           in    12     byte address within the block's 4 KB window
HTRANS          in    2      IDLE, BUSY, NONSEQ, SEQ
HWRITE          in    1      write when high
HSIZE           in    3      only 2 (32 bits) is legal
HWDATA          in    32     write data, in the data phase
HREADY          in    1      previous transfer complete
HREADYOUT       out   1      low only in the first cycle of an ERROR response
HRESP           out   1      0 OKAY, 1 ERROR
HRDATA          out   32     read data
=============== ===== ====== ==========================================================

A transfer is an address phase with ``HSEL``, ``HREADY`` and ``HTRANS`` of
NONSEQ or SEQ. A transfer whose ``HSIZE`` is not 2, or whose ``HADDR[1:0]``
is not 0, gets the two-cycle ERROR response and changes nothing. Every other
transfer completes with no wait state. Addresses that the map does not name
read zero and ignore writes.

Registers
~~~~~~~~~

====== =========== ====== ====== =======================================================
offset name        bits   access meaning
====== =========== ====== ====== =======================================================
0x000  CARVE       [5:0]  RW     carve-out boundary in units of 1 KB, reset 16 (8 at
                                 ``BANKS`` = 16), half the memory at either size.
                                 Word addresses below ``256*BOUNDARY`` are
                                 scratchpad, the rest L1. 32 and above make all of
                                 it scratchpad.
0x004  SWIZZLE     [1:0]  RW     bank swizzle mode, reset 0
0x008  STATUS      [0]    RO     CFG_BUSY: the core has not yet applied the registers
                   [1]    RO     CORE_IDLE: request and fill queues, lane-group and
                                 pass registers empty and no load holding a
                                 fragment slot. Store beats that wait for their
                                 request do not count.
                   [1:0]  RO     In a core reset, 0x3 from the fifth rising
                                 ``HCLK`` edge after ``core_rst_n`` falls until
                                 ``req_ready`` and ``fill_ready`` have both risen
                                 after the reset, also across a fabric reset. A
                                 read is timed by the edge that samples its
                                 address phase.
0x00C  FILL_DROPS  [15:0] RO     fills dropped on the scratchpad side, modulo 2^16
0x010  LANE_ERRORS [15:0] RO     requests with at least one lane in error
                                 (``stat_error`` not zero), modulo 2^16
====== =========== ====== ====== =======================================================

Unlisted bits read zero. CFG_BUSY is set from the cycle after a write to
CARVE or SWIZZLE, and through a core reset as given for STATUS, until the
core has applied the values. The counters count in the core domain and are
cleared by a core reset. A read returns a count at most four fabric cycles
old, counted from the pass status, and CORE_IDLE as it stood at most four
fabric cycles before the edge that samples its address phase. Across a core
reset a read returns the count from before the reset or 0, and 0 once it has
returned 0, until new work is counted. A fabric reset changes none of
STATUS.CORE_IDLE, FILL_DROPS and LANE_ERRORS, and the first transfer taken
after it reads their current values. A read whose address phase is sampled
four or more fabric cycles after the pass status of a request counts that
request in LANE_ERRORS, and every dropped fill accepted before that request
in FILL_DROPS.

Ordering
--------

Two transfers can meet on one word, one sector, one store beat or one
register state. The outcome of each such meeting is set by the BANBURY-SMEM
specification (Loads, Stores, Order, Configuration and Resets) and is restated
below with the testbench case that checks it. Runs are named by their
plusargs, and a check by the message that the testbench prints when it
fails. "Model" means the reference model's compare of every pass status and
writeback beat, which reports ``status for ...`` or ``writeback tag ...``.
Where the outcome is marked free, the model accepts either result.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - meeting
     - outcome
     - testbench case
   * - a fill and a request accepted on the same edge
     - The fill is served first. A load of its sector returns the fill
       data, and a store's bytes land over it.
     - ``+test=fills``: a load of every size with a fill of its sector,
       model, and "bench: no fill and request were accepted on the same
       edge". ``+test=stores``: 1- and 2-byte stores into the sector, model,
       and "store and fill of one sector: N of 4 pairs accepted on one
       edge".
   * - a store, then a load of the same word
     - The load returns the stored bytes.
     - ``+test=stores``: "two requests to one word" section, model, and the
       directed "late beat" and "consecutive stores".
   * - a load, then a store to the same word
     - The load returns the old data.
     - ``+test=stores``: the same section, model.
   * - a fill, then a load of its sector, or the other way round
     - A load after the fill returns the fill data, a load before it the old
       data. Of two fills of one sector the later one remains.
     - ``+test=fills``: fills and loads back to back in both orders, each
       sector filled twice, model.
   * - a 1- or 2-byte store, then a load or a fill on the next edge
     - The load sees the merged word and the fill overwrites it. No pass
       touches a bank in the read-modify-write cycle.
     - ``+test=stores``: "1-byte store, then load", "1-byte store, load,
       then fill", "1-byte store, load, fill, load: not accepted on
       consecutive edges", and "bench: no request or fill followed a
       sub-word store on the next edge".
   * - two lanes of one store on one byte
     - The higher lane's byte remains.
     - ``+test=stores``: "two lanes on one byte", "masked lane on a stored
       byte", model.
   * - two stores to one word
     - The later store's bytes remain, and the bytes it does not write keep
       the earlier values.
     - ``+test=stores``: "two requests to one word" section, model.
   * - a fill accepted while a store waits between its lane groups
     - The fill is served after the store's last lane group.
     - ``+test=stores``: "fill after a split store".
   * - store beats of successive stores
     - Beats are used in request order, ``max(1, n/4)`` per store, also
       when no lane is performed. A lane group waits for its beat, and later
       work waits behind it.
     - ``+test=stores``: "late beat", "four beats". ``+test=access``:
       "store after one with no lane enabled".
   * - a request while 16 loads hold every fragment slot
     - No request of either kind is accepted until a load's last beat is
       taken. A fill is still accepted and served in order.
     - ``+test=stall``: "full fragment buffer", "a request was accepted
       with 16 loads outstanding", "fill with every fragment slot held".
   * - a write of CARVE or SWIZZLE under traffic
     - A request accepted before ``req_ready`` and ``fill_ready`` fall uses
       the old values in all its lane groups, one accepted after they rise
       uses the new values. The change waits until earlier work has drained.
     - ``+test=config``: "CARVE under traffic" and "SWIZZLE under traffic"
       (ports not closed between the last old and the first new request),
       "CFG_BUSY clear while N requests accepted before the write have not
       finished their passes", model.
   * - a fill accepted before a configuration write that waits for a store
       beat
     - The fill uses the old values.
     - ``+test=config``: "fill behind a configuration change".
   * - writes of CARVE and SWIZZLE close together, also during an earlier
       write's transfer
     - The last values written are applied, and no request sees a torn
       copy. Free whether the two are applied together or one after the
       other.
     - ``+test=config``: "writes N fabric cycles apart: ... not applied",
       "back-to-back writes not applied", model.
   * - a core reset in mid-traffic
     - Accepted work is discarded and no transfer is taken in reset. Banks
       and registers keep their values, and the counters clear. Whether work
       in flight at the reset reached the banks is free, and a store cut by
       the reset may have written any of its own bytes but no other byte. A
       store whose pass status has been sent has been written, and so has
       every fill accepted before it.
     - ``+test=core_reset``: "ready high at core edge N of a core reset",
       "st_ready ... expected to rise at edge 3", "store cut N cycles after
       acceptance", model on the whole memory and the counters.
   * - a write of CARVE or SWIZZLE during a core reset
     - The core asks for the configuration when the reset ends, so requests
       after the reset use the values written.
     - ``+test=reset_config`` (outside the sign-off runs), model. The block
       fails this case (BANBURY-SMEM testbench, Misses). Release 1.1 passes
       it (Configuration after reset, release 1.1).
   * - a core reset that ends inside a fabric reset
     - The core takes no request until the fabric side has left reset and
       sent its values.
     - ``+test=core_reset``: "core took requests before the fabric side
       left reset".
   * - a fabric reset in mid-traffic or during a configuration transfer
     - CARVE and SWIZZLE return to 16 (8 at ``BANKS`` = 16) and 0, which
       reach the core like a write. Core traffic goes on.
     - ``+test=fabric_reset``: "during fabric reset HREADYOUT ...", model.
   * - a write whose address phase is sampled at the first ``HCLK`` edge
       after ``HRESETn`` rises
     - The write is ignored, because the slave leaves reset only at the
       second edge.
     - ``+test=fabric_reset``: CARVE read back, "AHB read of 0x000:
       expected ..., seen ...".
   * - a counter read under traffic
     - Free for a read sampled less than four fabric cycles after the pass
       status (Registers).
     - Every run on an idle core: "FILL_DROPS: expected",
       "LANE_ERRORS: expected".

Configuration after reset (release 1.1)
---------------------------------------

Release 1.1 keeps every port and register of release 1.0. It changes what
the core does with CARVE and SWIZZLE when a core reset ends: no request or
fill is accepted until the core holds the values that the fabric side held
when ``core_rst_n`` was released, or later ones. The BANBURY-SMEM
specification gives the rule and its edge cases (Configuration after reset,
release 1.1).

Meanwhile the fabric side reads the registers as at any other time. CARVE
and SWIZZLE read back the last value written at once, through the core
reset and the hand-over after it. A core reset does not change them, and a
fabric reset returns them to their reset values. STATUS reads 0x3 through
the core reset and the hand-over (Registers). CFG_BUSY clears a few fabric
cycles after the ports open, and every request accepted after it reads 0
uses the register values. When a STATUS read returned CFG_BUSY clear
before the reset, with no write and no other reset after it, under the other
conditions of the port figure in the BANBURY-SMEM specification
(Configuration after reset, release 1.1), and with no write that ends after
the release, the first STATUS read that returns CFG_BUSY clear ends its data
phase at the 20th, 21st or 22nd rising edge of ``HCLK`` after ``core_rst_n``
rises.

``make eco-bench-16`` and ``make eco-bench-32`` apply the change to a copy
of the frozen RTL and testbench and run every testbench run on it, the
ones below included. ``make eco-bench-frozen-rtl-16`` and ``-32`` run the
ones below on the release 1.0 RTL, where each fails.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - meeting
     - outcome
     - testbench case
   * - a write of CARVE or SWIZZLE during a core reset
     - Requests after the reset use the values written.
     - ``+test=reset_config``, model.
   * - a write in the last fabric cycle of a core reset
     - Requests after the reset use it. STATUS as above.
     - ``+test=reset_config_last_cycle``: model, "STATUS ... in a core
       reset", "STATUS ... after the core reset with the ports still
       closed".
   * - a write while the hand-over after a core reset is in flight
     - Free whether the write comes with the hand-over or after it. Requests
       that use the values of the release and those that use the write are
       split by an edge at which both ports are closed.
     - ``+test=reset_config_handover``: model, "write in the hand-over: last
       request with the old values accepted at cycle N, first with the new
       at M, ports not closed in between".
   * - a fabric reset during a core reset
     - Requests after the core reset use the reset values, or the values
       written after the fabric reset.
     - ``+test=reset_config_fabric_reset``: model, "fabric reset in a core
       reset: ... expected CARVE=C SWIZZLE=S applied".
   * - two writes back to back, the second in the last fabric cycle of a
       core reset
     - Requests after the reset use both, never the first alone.
     - ``+test=reset_config_back_to_back``: model.
   * - a request or fill in the first core cycle after a core reset ends
     - It is not taken at the next edge, waits, and uses the values of the
       release.
     - ``+test=reset_config_first_request``: "request or fill taken at the
       edge that ends the first cycle after the core reset", model.

Partition ports
---------------

These ports are internal and are listed for the partition budgets and the
pin orders. ``PASS_W`` is 518 and ``RET_W`` is 1,056.

Pass bus (``pass_in``, ``pass_out``): driven by the top's pass register.

=================== ======= ====================================================
bits                field   meaning
=================== ======= ====================================================
[0]                 valid   a pass is issued this cycle
[2:1]               op      0 load, 1 store, 2 fill
[5:3]               size    log2 of the access size
[6+16s]             grant   slot s takes part in this pass
[11+16s:7+16s]      bank    bank of slot s's word
[19+16s:12+16s]     row     row of slot s's word
[21+16s:20+16s]     offset  byte offset of slot s within its word
=================== ======= ====================================================

In a fill pass, slots 0 to 7 carry the eight words' grant, bank and row, and
the fill data is bits [255:0] of the concatenated 16-bit fields of slots 8 to
31 (slot 8 lowest).

When valid is 0 every grant bit is 0 and the other fields are undefined. A
lane group with no active slot takes a pass with valid set and no grant. In a
fill pass the size field is 2, and the size and offset fields are ignored, as
is the offset of stores of 8 and 16 bytes. Op 3 is never sent. The pass valid
is low during a core reset.

Return bus (``chain_in``, ``ret_out``, ``ret_west``, ``ret_east``): bits
[32s+31:32s] are slot s's word and bit 1024+s is its valid bit, set only for a
load slot served by the driving group. Store, fill and ungranted slots return
zero, and a bank group's return reads zero from the second reset edge on.

Store bus (``st_in``, ``st_out``, ``st_west``, ``st_east``): the beat of the
store lane group that is in the pass register, in the slot packing of the
``st_data`` port.

The collector's metadata input (``meta``) comes from the top's pass stage in
the same cycle as the pass bus:

=========== ============ =====================================================
bits        field        meaning
=========== ============ =====================================================
[0]         valid        a pass is issued
[1]         load         the pass belongs to a load
[2]         store        the pass belongs to a store
[3]         group_last   last pass of its lane group
[4]         last         last pass of the request
[6:5]       group        lane group index
[9:7]       size         log2 of the access size
[10]        signed       sign-extend 1- and 2-byte loads
[14:11]     slot         fragment slot of the load
[30:15]     tag          request tag
[62:31]     lane_ok      lanes enabled and performed
[126:63]    offset       byte offset of slot s in bits [64+2s:63+2s]
=========== ============ =====================================================

The collector sends ``st_pushed`` (one cycle high for each store beat it
accepts) and ``slot_free`` (one cycle high when a load's last writeback beat
is taken) to the top, both from registers. In the metadata of a fill pass,
load and store are 0, group_last and last are 1, and the other fields are
undefined.
