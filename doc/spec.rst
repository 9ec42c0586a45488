BANBURY-SMEM specification
==========================

BANBURY-SMEM is the shared-memory and load-return datapath of one streaming
multiprocessor. It holds 32 KB in 32 single-port banks of one 256x32 SRAM
each. A programmable carve-out boundary splits the banks' address space
between the scratchpad and the L1 data array. The address and tag stage sends
warp requests, 32 lanes at a time. A conflict resolver splits each request
into replay passes, one per cycle. Four bank groups read and write the banks,
and a collector gathers load data into a pending-fragment buffer and writes
whole register rows of 1,024 bits back to the register file.

The ports and registers are in the BANBURY-SMEM interface description. This page says what the
block does with them. Anything that the testbench checks is stated here once.

Addresses and banks
-------------------

A lane gives a 15-bit byte address. Its word address ``a`` is the byte
address divided by four (13 bits). The bank and row of word ``a`` are::

    row  = a[12:5]
    bank = a[4:0] XOR S(row)

where ``S`` is the swizzle term of the applied swizzle mode:

==== ======================= ================================================
mode S(row)                  use
==== ======================= ================================================
0    0                       linear
1    row[4:0]                strided accesses spread over all banks
2    {row[1:0], 3'b000}      consecutive rows move to another bank group
3    row[7:3]                large strides spread over all banks
==== ======================= ================================================

Every mode keeps the four words of an aligned 16-byte vector in four banks
and the eight words of a 32-byte sector in one bank group (two adjacent
groups at ``BANKS`` = 16), since ``S`` is the same for all words of one row.

The carve-out boundary ``B`` (CARVE register, 1 KB units) splits the word
addresses. Word ``a`` is on the scratchpad side when ``a[12:8] < B``, and on
the L1 side otherwise. ``B`` = 0 puts everything on the L1 side, and any
``B`` of 32 or more puts everything on the scratchpad side.

Changing the swizzle mode or the boundary moves no data. Software that
changes the swizzle mode must treat the old contents as lost.

Requests and lane groups
------------------------

A request carries an operation, a size ``n = 2**req_size`` bytes, a signed
flag, an address space, a lane mask, 32 byte addresses and a tag. A lane is
*enabled* when its mask bit is set. An enabled lane is *performed* when its
byte address is a multiple of ``n`` and its word address lies on the side of
the boundary that ``req_space`` names. An enabled lane that is not performed
is in *error*. Lanes that are not enabled are neither performed nor in
error.

The resolver works on lane groups of 32 slots. With ``W = max(1, n/4)`` words
per lane, a request has ``W`` lane groups of ``32/W`` lanes. Slot ``s`` of
lane group ``j`` is lane ``j*32/W + s/W`` and word ``s mod W`` of that lane,
at word address ``addr/4 + (s mod W)``. A slot is *active* when its lane is
performed. Lane groups are served in order 0 to ``W-1``.

Passes
------

Each cycle the resolver may issue one pass of the current lane group. In a
pass every bank serves at most one word. On each bank the served word is the
word of the lowest-numbered pending slot on that bank, and every pending slot
on that word takes part. A slot stops being pending once it has taken part.
So the passes of a lane group number the largest count of distinct words
that its active slots touch on any one bank, and at least one: a lane group
with no active slot takes one empty pass.

Examples for a 4-byte load with no swizzle, all lanes enabled:

====================================================== ===========
addresses                                              passes
====================================================== ===========
lane L at word L                                       1
every lane at word 0 (broadcast)                       1
lane L at word 32L (all in bank 0, 32 rows)            32
lanes 0 and 1 at word 0, lane 2 at word 32             2
====================================================== ===========

The order of passes within a lane group follows the rule above. In the third
example lane L is served in pass L. A request's ``stat_passes`` is the sum of
its lane groups' passes, 32 at most.

Inactive slots take no part in any pass and never hold back an active one.
For example, with lane 0 masked off at word 0, lane 3 at word 32 and lane 5
at word 0 (all bank 0), lane 3 goes in pass 1 and lane 5 in pass 2.

Loads
-----

Each slot of a load pass reads its word. A lane's value is assembled from its
words. For ``n`` of 1 or 2 the bytes at the lane's address are taken from the
word and zero-extended, or sign-extended when ``req_signed`` is set.
``req_signed`` is ignored for other sizes.

Every load takes a fragment slot when it is accepted and gives it back when
its last writeback beat is taken. There are 16 fragment slots, and a request
of either kind is not accepted while all 16 are taken.

A load is written back once all its passes have read, in the order loads were
accepted, as ``W`` beats (beat ``b`` carries word ``b`` of every lane). The
writeback mask has bit L set when lane L is performed. Lanes whose mask bit
is clear return zero, including lanes that were not enabled. Beats wait
while ``wb_ready`` is low, and none is lost or repeated.

Stores
------

A store request takes ``W`` beats of store data, one per lane group, in the
order given in the interface description (Store data). A lane group is not served before its
beat has arrived. Beats of later stores may arrive early. Up to four beats wait in the block:
three in the store queue and one in the store output register. Each store consumes exactly ``W`` beats, also when none of
its lanes is performed.

Within one pass, all slots on one word are merged byte by byte. Where two
slots write the same byte the higher slot wins, so the result is as if the
lanes had stored one after another in ascending lane order. Bytes that no
slot writes keep their old value. Stores of 1 and 2 bytes read the word and
write it back merged in the following cycle (read-modify-write); the resolver
leaves that cycle empty, so no other pass touches any bank in it.

Fills
-----

A fill writes the 32-byte sector ``fill_addr`` (word addresses ``8*fill_addr``
to ``8*fill_addr+7``) in one pass of its own. The eight words are in one row
of one bank group, one word per bank. A fill whose sector lies on the scratchpad side of the
applied boundary is dropped: it takes its pass, writes nothing and adds one
to FILL_DROPS.

Order
-----

Requests and fills are served in the order in which they were accepted. A
fill and a request accepted on the same edge are served fill first. A fill is
never served between the lane groups of one request. Every pass sees the
effects of all earlier passes and none of later ones, read-modify-write
included. So:

=============================================== =====================================
case                                            outcome
=============================================== =====================================
load after store to the same word               load returns the stored data
store after load to the same word               load returns the old data
fill, then load of a word in that sector        load returns the fill data
load, then fill of its sector                   load returns the old data
fill and load accepted on the same edge         load returns the fill data
sub-word store, then load or fill, back to back load sees the merged word; the fill
                                                overwrites the merged word
two lanes store to one byte in one request      the higher lane's byte remains
two requests store to one word                  the later request's bytes remain
=============================================== =====================================

The pass status of a request is sent one cycle after its last pass, in
acceptance order.

Configuration
-------------

The AHB-Lite registers CARVE and SWIZZLE accept writes at any time and read
back the written value at once. The core uses an *applied* copy, which
changes only when no request or fill is in flight between acceptance and its
pass. A new configuration reaches the core through a request and acknowledge
handshake from a transfer copy. Each round of the handshake, a
*configuration transfer*, carries one copy, which changes only between
rounds. A copy is therefore never torn, and the last value written is always
applied. Two writes are applied one after the other when a configuration
transfer starts between them. For example, CARVE and SWIZZLE written on
consecutive ``HCLK`` edges with the crossing idle reach the core first as
the new CARVE with the old SWIZZLE. From release 1.1 on, only writes that
both end before a core reset is released are sure to be applied together
(Configuration after reset).

Once the core has captured a configuration that differs from the applied
one, ``req_ready`` and ``fill_ready`` fall, accepted work drains through the
resolver, the new values are applied, and the ready signals rise again. A
request accepted before ``req_ready`` falls uses the old configuration in
all its lane groups, and every request accepted afterwards uses the new one.
For a write that changes the values, whose data phase ends two or more
``HCLK`` edges after that of a STATUS read that returned CFG_BUSY clear, with
no other write and no reset in between and the ``HCLK`` period between 1,990
and 2,010 ps, the ready signals fall at the fourth, fifth or sixth rising
edge of ``core_clk`` after the ``HCLK`` edge that ends the write's data phase.
Without such a read the write may wait for a configuration transfer in
flight, and the ready signals may fall later.
They rise again two cycles after the last pass of the work accepted before
they fell, which is the cycle after the pass status when that work ends with
a request. On an idle core the ready signals are low for at most four cycles
for each configuration applied.

STATUS.CFG_BUSY reads 1 from any write to CARVE or SWIZZLE, equal values
included, until the core has applied the register values. Every write,
one of equal values included, reaches the core by a configuration transfer.

Resets
------

Each domain can be reset alone. Ready and valid outputs fall, ``HREADYOUT``
rises and ``HRESP`` shows OKAY as soon as the reset input is asserted, before
any clock edge, so no transfer is taken at the first edge of a reset. The
domain's registers clear at the following clock edges, and the domain leaves
reset at the second clock edge after the reset input is released. A transfer
whose address phase is sampled at the first or second ``HCLK`` edge after
``HRESETn`` rises is ignored. While a domain is in reset, no port of that
domain accepts a transfer: ``req_ready``, ``st_ready`` and ``fill_ready`` are
low and ``wb_valid`` and ``stat_valid`` are low during a core reset, and
during a fabric reset ``HREADYOUT`` is high and ``HRESP`` is OKAY, and
transfers are ignored.

A core reset discards every accepted request, fill, store beat, pass and
outstanding load, clears the error counters, and leaves the bank contents
and the AHB registers as they were. A store that is cut by the reset may be
partly written. When the reset ends, the core asks the fabric side for the
configuration again. ``st_ready`` rises at the third rising edge of ``core_clk`` after
``core_rst_n`` is released,
but ``req_ready`` and ``fill_ready`` stay low until the configuration has
been applied. If the fabric side is itself in reset, the core waits for it.

A fabric reset returns CARVE and SWIZZLE to their reset values, and these are
then sent to the core like any other write. Traffic in the core goes on
meanwhile, and the defaults are applied as above. A fabric reset in the
middle of a configuration transfer is safe: the fabric side starts no new
transfer until the core has dropped its acknowledge.

Configuration after reset (release 1.1)
---------------------------------------

Release 1.1 changes how the core gets CARVE and SWIZZLE back when its reset
ends. The frozen RTL of release 1.0 applies the first transfer copy that
reaches the core after the reset. The fabric side sees the core's reload
request from the first edge of the reset on, so it may have sampled that
copy early in the reset. A write later in the reset then reached the core
only after the ports had opened with the older values (BANBURY-SMEM
testbench, Misses).

In release 1.1, after the core's reset ends, no request or fill is accepted
until the core holds the fabric side's current CARVE and SWIZZLE, that is,
the values the fabric side held when ``core_rst_n`` was released, or later
ones. We count from that release: every write whose data phase ends at a
rising edge of ``HCLK`` before ``core_rst_n`` rises is used by every request
and fill that the core accepts after the reset, in all their lane groups.
A write that ends later is handled like any other write (Configuration).

The core gets there with the existing hand-over. It acknowledges the first
transfer copy after its reset and drops it, whatever it holds, and keeps its
reload request up until the next copy has been applied. The fabric side
starts that next configuration transfer only once the first has been
acknowledged, which is after the reset has ended, so it samples the
registers late enough. One register is added to the core side:

=============== ================== ===== ================================================
register        module             reset meaning
=============== ================== ===== ================================================
``stale_copy``  smem_config_core   1     the next copy captured is acknowledged and
                                         dropped; cleared by that capture
=============== ================== ===== ================================================

``reload``, ``waiting`` and ``busy`` keep their names. ``reload`` now stays
set through the dropped copy, because no apply clears it, so ``req_ready``
and ``fill_ready`` stay low and ``busy`` stays set. The hand-over takes two
copies instead of one. At any phase of the two clocks, ``req_ready`` and
``fill_ready`` are both high after the 30th rising edge of ``core_clk`` that
follows the rise of ``core_rst_n``, or earlier. This holds when a STATUS
read has returned CFG_BUSY clear before the reset starts, with no write and
no other reset after that read, ``core_rst_n`` is low at five or more rising
edges of ``core_clk``, ``HRESETn`` stays high and the ``HCLK`` period lies
between 1,990 and 2,010 ps. A shorter reset, or one without such a read, may
take longer.

The edges of the rule work out as follows. What the fabric side reads back
meanwhile, STATUS included, is in the BANBURY-SMEM interface description
(Configuration after reset, release 1.1).

- A write in the last fabric cycle of the reset, whose data phase ends at
  the last rising ``HCLK`` edge before ``core_rst_n`` rises, is used by
  every request after the reset, like any earlier write.
- A write that ends after ``core_rst_n`` rises, while the hand-over is still
  in flight, may reach the core with the hand-over, and then the first
  requests already use it. Otherwise the ports open with the values of the
  release and the write is applied afterwards as an ordinary change, so the
  requests that use the older values and those that use the write are split
  by an edge at which both ports are closed. No request uses the values
  from before the release in either case.
- A fabric reset during the core reset returns CARVE and SWIZZLE to their
  reset values. The requests after the core reset use the fabric side's
  values at the release: the reset values, or those written after the
  fabric reset. If the fabric side is still in reset when the core's reset
  ends, the core waits for it (Resets).
- Two writes back to back, on consecutive ``HCLK`` edges with the second in
  the last fabric cycle of the reset, are both used. No request sees the
  first without the second.
- A request or fill offered in the first core cycle after the reset ends
  (the cycle after the second ``core_clk`` edge that follows the release)
  is not taken at the third edge, although ``st_ready`` rises there. It
  waits with ``req_ready`` or ``fill_ready`` low and is taken with the
  current values.

For example, with CARVE at 12 and SWIZZLE at 1, a core reset in which
CARVE is written to 20 at the last fabric edge before the release gives
CARVE 20 and SWIZZLE 1 to the first request after it. Release 1.0 gave it
CARVE 12, the value from before the reset.

Status copies at resets (release 1.2)
-------------------------------------

The fabric side reads CORE_IDLE, FILL_DROPS and LANE_ERRORS from copies of
core state, each behind a two-stage synchronizer. In releases 1.0 and 1.1
those synchronizers clear on a fabric reset, so the first reads after one
return 0 for the counters and for CORE_IDLE, and a core reset clears each
counter's Gray register in one step, so a read in the next fabric cycles can
return a count that was never reached. Release 1.2 mends both.

The copies of core state have no reset. They follow the core through a
fabric reset, and the first transfer taken after it reads the core's
values. The counters' Gray registers have no reset either. A core reset
clears the binary count at once and starts a clear sequence, which clears
the Gray register one bit an edge, from the top bit down, starting at the
fifth ``core_clk`` edge after the release. A ``clearing`` level, set from
the first edge of the reset until four edges after the last bit has
fallen, crosses beside the Gray code through a synchronizer of the same
depth, and the fabric side reads 0 while it sees the level. The level rises
at least four core cycles before the first Gray bit falls and falls four
after the last, which covers the crossing's 1,000 ps bound and one fabric
cycle at each end, so the fabric side sees the level before any changed bit
and after the last one. ``req_ready`` and ``fill_ready`` stay low while
either counter is clearing, so no count moves during the sequence, which
ends at the 24th ``core_clk`` edge after the release. The ports therefore
open later than in release 1.1 only where its hand-over (Configuration after
reset) would open them before that edge. In the testbench's core reset runs
they open 29 cycles after the release in both releases.

================ ======================== ===== ==========================================
register         module                   reset meaning
================ ======================== ===== ==========================================
``clear_step``   smem_counter_crossing    0     edges of the clear sequence, 5 bits
``clearing``     smem_counter_crossing    1     the Gray register is being cleared
================ ======================== ===== ==========================================

``gray`` and the synchronizers of ``core_idle`` and of each counter (now 17
bits wide, with ``clearing``) keep their names and lose their reset. A read
of FILL_DROPS or LANE_ERRORS therefore returns the count held before a core
reset until the fabric side sees the reset, 0 from then until new work is
counted after the ports open, and never another value. The assertion
``one_bit_per_edge`` in smem_counter_crossing fails any testbench run in
which the Gray register changes in more than one bit at one edge.

Release 1.2's RTL passes the testbench, equivalence and the crossing rules.
Its layout is built by the ECO stage into release 1.1's routed top. There
its 16 new registers and release 1.1's ``stale_copy`` are scan flops on the
chains of their clocks, and the cones of the fill queue's two clock-gate
enables are rewritten so that ``fill_valid`` meets each enable in one gate,
which mends release 1.0's worst path. Setup and hold meet at every corner
in both modes; the changed top is not signed off, for the misses that the
README lists.

Performance
-----------

The design point is 128 bytes per cycle of load writeback: conflict-free
4-byte loads of all 32 lanes, accepted one per cycle, are written back one
beat per cycle with ``wb_ready`` held high. A 16-byte load takes at least four
passes.

Load latency counts from the edge at which a load is accepted to the edge at
which its first writeback beat is taken. It is read for a conflict-free load
that finds no older request or fill waiting, with ``wb_ready`` high. A
single-pass load takes 8 cycles, and a conflict-free 16-byte load takes 11,
within the required 12.

Pipeline
--------

Edges count from the edge at which the request is accepted (edge 1).

==== =============================================================== ==============
edge stage                                                           where
==== =============================================================== ==============
1    request, fill and store beat input registers, each lane's       top, collector
     swizzled bank, row, range and alignment check ahead of them
2    lane-group expansion, blocker matrix                            top core
3    grant, pass register                                            top core
4    bank SRAM access, with row decode and write crossbar before it  bank group
5    return register after the read crossbar                         bank group
6    fragment SRAM write, after merge, extraction and slot mapping   collector
7    fragment SRAM read of the completed row                         collector
8    writeback register                                              collector
==== =============================================================== ==============

The grant loop reads and writes only the pending mask. A static blocker
matrix is computed at edge 2: slot ``j`` blocks slot ``i`` when both are
active, they are on the same bank and on different words, and ``j`` is lower
than every active slot on ``i``'s word. A slot is granted when it is pending
and no pending slot blocks it. A lane group whose matrix is empty takes its
one pass and hands over to the next lane group at once. A lane group with
conflicts hands over one cycle after its last pass. A pass of a 1- or 2-byte
store is followed by one empty cycle.

Store beats and the pass register
---------------------------------

The collector's store output register drives the store bus while a store
pass is in the pass register. It loads the beat at the head of the store
queue at every edge at which it is empty or released, and it is released at
the edge after the cycle in which the pass register holds the last pass of a
store lane group. The top counts ``st_pushed`` pulses, subtracts one when it
grants the first pass of a store lane group, and grants that pass only while
the count is above zero. Because ``st_pushed`` and the count are registers,
the grant comes at least one cycle after the beat has reached the output
register. The bank groups latch the merge data of a read-modify-write when
they read the word, so the beat may leave the output register before the
merged word is written.

``req_ready`` is a register that counts a load accepted at the current edge
and a ``slot_free`` pulse seen at it. ``fill_ready`` depends only on the fill
queue and the configuration. A fill passes through the lane-group register as
a lane group of one pass, and waits for the empty cycle after a 1- or 2-byte
store pass like any other pass. ``stat_passes`` counts every pass, including
the empty pass of a lane group with no active slot, but neither the hand-over
cycle of a lane group with conflicts nor the empty cycle after a sub-word
store pass. The blocker matrix of a lane group is empty exactly when the pass
rule gives it one pass, so a lane group with one pass never takes a hand-over
cycle.

These rules were settled with the protocol models (Protocol models, Decisions). The
message model found one counterexample: with the beat's move into an empty
output register as a step of its own, a store pass could reach the banks
while the register was still empty. Loading the register at the same edge as
the release, as above, removes it, and the testbench's stores run covers the
case.

Fragment buffer
---------------

The pending-fragment buffer holds 16 slots of four rows of 1,024 bits in
sixteen 64x64 two-port SRAMs with a bit write mask. Word ``b`` of lane
``L = 8q + r`` is kept in SRAM ``4*(q XOR rev(b)) + r/2``, in its half
``r mod 2`` and row ``4*slot + b``, where ``rev`` swaps the two bits of ``b``.
A pass of any size then writes at most one row of each SRAM, and a
writeback beat reads exactly one row of each.

Floorplan
---------

The block is a strip between the register file to the north and the L1 tag
and miss unit to the south. From west to east it holds the west end, bank
groups 0 and 1, the collector over the top core, and bank groups 2 and 3,
which are mirrored about the vertical axis. Every wide bus therefore crosses
a partition edge at right angles, and the inner groups carry the outer
groups' traffic through unregistered feedthroughs.

=============== ====================== ==========================================
region          size (um)              how it is set
=============== ====================== ==========================================
die             613.9 x 136.5 (4.5:1)  partitions' height plus 8.64 um south and
                                       1.73 um north; width to 4.5 to 1
bank group      96.9 x 126.1           5,632 um2 of cells and banks at 48%
collector       163.2 x 91.5           7,479 um2 of cells and SRAMs at 52%
top core        163.2 x 34.6           under the collector, 47.5% at the
                                       floorplan, 67.5% routed
west end        13.8 x 126.1           AHB-Lite, status, scan ports
channels        9.1 at most            what is left of the width, 12 um allowed
=============== ====================== ==========================================

The heights come in steps of 8.64 um, in which the 0.27 um rows and the M2,
M4 and M6 tracks repeat, so that facing pins line up across every channel.
The partitions stand one such step above the die's south edge, so that their
side pins also lie on the top's tracks. The south margin holds the clock
trunk and the repeaters of the top's long routes. The collector is four
steps shorter than a bank group and the top core takes those four steps. A
bank group's eight banks stand in one row from 34.56 um to 76.56 um, right
on top of the southern pass band, in mirrored pairs whose pin edges face a
shared channel. They cover 33% of the group's height, and over them only M6
runs east to west. The collector's sixteen fragment SRAMs stand in eight
columns of two, each under the writeback pins of its lanes, with the two
SRAMs of a column at opposite ends of its pitch, so that a vertical cut
meets at most one of them. Since run 701 all sixteen stand in the
collector's southern 42 um, whose side pins face the bank groups' bank rows
and cross on M6 in any case (rows at y = 2.16 and 12.96 um). The figures
are those of the layouts of run 802, the release run of 1.0.

Partitions route their signals on M2 to M6 and have their supply pins on M6.
The top routes signals up to M7, which runs north to south over the
partitions, and builds its grid on M7 to M9. The static drop budget of 3%
per rail is shared as 1% in each partition and 2% in the top grid.

Clocking and resets
-------------------

``core_clk`` enters on the south edge under the top core and runs as a trunk
in the south margin to a clock pin on the south edge of each partition. Each
partition builds its own tree. The trunk gives the four bank groups equal
runs, and the collector's pin leads them by the difference of the two
partitions' insertion delays, so that the registers in all five are clocked
together. The top's own registers hang on trees below taps of the trunk,
each branch delayed until its mean arrival matches the partitions'
registers (run 601). ``HCLK`` enters on the
west edge and clocks only the west end. The two clocks are asynchronous.

Only these signals cross between them: the configuration request (fabric to
core) and acknowledge and reload request (core to fabric), each through a
two-stage synchronizer; the transfer copy of CARVE and SWIZZLE, captured
under the synchronized request while it is held stable; the FILL_DROPS and
LANE_ERRORS counters, Gray coded, one synchronizer per bit, with the level
that holds their reads at 0 while a core reset clears them; and the core's
idle and busy levels. Each reset has its own synchronizer with asynchronous
assertion and release after two edges of its clock. In scan modes
``test_mode`` passes the raw resets through, and both clocks run at 100 MHz.

Scan
----

Every flip-flop but the four of the reset synchronizers is a scan flop, and
every clock gate is transparent while ``scan_en`` is high. Chains are
stitched by location within one clock domain and hold at most 800 flops:
eight chains in the top core, one in the west end, four in each bank group
and twelve in the collector. A partition chain that ends far from its top
port gets a retiming scan flop beside the port. A flop that a change adds
to the routed top is a scan flop too, and joins a chain of its own clock in
front of the released scan flop where it adds least wire.

The ``BANKS`` parameter
-----------------------

``BANKS`` is 32 at the design point. With 16, each bank group holds four
banks, the block holds 16 KB, ``bank = a[3:0] XOR S(row)`` with the low four
bits of the same ``S``, ``row = a[11:4]``, and word addresses of 4,096 and
above are out of range on both sides. A 4-byte load whose 32 lanes read 32
distinct words then takes two or more passes and the hand-over cycle
(Pipeline), so a stream of such loads with ``wb_ready`` high sustains at most
42.7 bytes per cycle (one 128-byte beat every three cycles) against the 64
required. Conflict-free loads of at most 16 lanes reach 64 bytes per cycle.
A fill still takes one
pass, its eight words lying in eight banks of two groups, and a fill at word
address 4,096 or above is dropped and counted. CARVE resets to half the
memory at either value (BANBURY-SMEM interface, Registers). ``BANKS`` = 16
is built for trial synthesis only, and the testbench runs at both values.
