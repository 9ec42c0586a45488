BANBURY-SMEM design review
==========================

The plan was reviewed against the requirements before any design work, with
concrete cases worked through it. A second set of cases came later from a
reading of the plan alone. Each row below gives the failing case, how serious
it is, the fix, and the testbench run or layout run that covers it. Testbench
runs are named by their plusargs, as in the testbench description (Runs).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A 4-byte load whose only enabled lane is misaligned has no pending slot,
       so it takes no pass and never completes; writeback in order then blocks
       and after 15 more loads ``req_ready`` stays low.
     - serious
     - Every lane group takes at least one pass, empty if nothing is pending,
       and the last pass carries completion and status. Lanes not performed
       return zero with their ``wb_mask`` bit clear.
     - ``+test=access``; deadlock check in ``model/smem_messages.m``
   * - 2
     - A conflict-free 16-byte store with beats in cycles 0 to 3 and a single
       store register: lane group 0 writes the data of lanes 16 to 23.
     - serious
     - Store queue in the collector; a store lane group is granted only when
       its beat is present and is released after its last pass.
     - ``+test=stores``; ``model/smem_pipeline.m``
   * - 3
     - Fills interleaved with the lane groups of a 16-byte load delay its first
       beat to cycle 14, and a load of a sector behind three fills reads before
       the fill writes.
     - serious
     - Requests and fills are served in acceptance order, and a fill never
       splits a request.
     - ``+test=fills``; order check in ``model/smem_messages.m``
   * - 4
     - The grant loop with the lane-group hand-over and the done check is 1.1
       to 1.4 ns at the slow corner.
     - serious
     - Static blocker matrix a stage ahead, a one-level loop on the pending
       mask, and the hand-over outside the loop (one empty cycle for a lane
       group with conflicts).
     - placed timing of ``smem_top`` (runs 206 and 501); latency figure of
       ``+test=workload``
   * - 5
     - After a core reset alone the core keeps a stale configuration, and two
       AHB writes 2 ns apart are sampled while the bus changes.
     - serious
     - Request and acknowledge handshake from a transfer copy that changes
       only while no transfer is outstanding; the core asks for a reload after
       its reset and keeps ``req_ready`` and ``fill_ready`` low until applied.
     - ``+test=core_reset``, ``+test=fabric_reset``, ``+test=config``;
       crossings check of the sign-off command
   * - 6
     - ``BANKS`` = 24 names banks 24 to 31, splits sectors and makes 16-byte
       loads take eight passes.
     - serious
     - ``BANKS`` is 32 or 16 only; 16 misses the 12-cycle first beat, so 32
       stays.
     - trial synthesis at both values (README); the testbench runs at 32 only
   * - 7
     - The top holds about 3,300 flops and 496 slot-pair compares, about 70%
       of a 142 x 28 um top core.
     - serious
     - Top core about 148 x 34 um; sizes corrected from trial synthesis.
     - trial synthesis cell counts; utilization in the floorplan check
   * - 8
     - Over the banks only M6 runs east to west, so a 28 um pass band over
       the southern banks has 378 tracks for 530 nets.
     - serious
     - Banks kept out of the pass band and never over more than about 40% of
       the group's height; a track budget per band.
     - bank-group global route overflow; floorplan check of the keep-out
   * - 9
     - Byte stores by 32 lanes to consecutive bytes take four passes per word,
       each with an empty cycle.
     - minor
     - Slots on one word share the pass, merged by byte, higher slot wins.
     - ``+test=stores``, ``+test=conflicts``
   * - 10
     - A fill after the boundary was raised overwrites scratchpad words.
     - minor
     - Fills are checked against the applied boundary, dropped and counted.
     - ``+test=fills`` (FILL_DROPS read over AHB-Lite)
   * - 11
     - A registered ``wb_ready`` that falls for one cycle loses a beat.
     - minor
     - ``wb_ready`` enters one register and the output register's clock-gate
       enable; a skid register holds the beat already read.
     - ``+test=random +seed=2 +wb_ready_pct=25``, ``+test=stall``
   * - 12
     - A conflict-free load behind an 8-pass load gets its first beat in cycle
       16, which counted queueing as latency.
     - minor
     - Latency is read for a load that finds no older request or fill waiting.
     - ``+test=workload`` (``FIGURE load_latency_cycles``)
   * - 13
     - A 102 x 125 um bank group is at 46.5% and the collector at 45%, not at
       the required 48% and 52%.
     - minor
     - Outlines derived from the trial-synthesis areas at the required
       utilizations.
     - floorplan check in CI

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 14
     - Lane 0 masked off at word 0, lane 3 at word 32 and lane 5 at word 0,
       all in bank 0: a matrix that counts inactive slots grants lanes 3 and 5
       together, two rows of one bank.
     - serious
     - The blocker matrix is built from active slots only, both for the
       blocking slot and for "every slot on i's word".
     - ``+test=conflicts``; bank-group assertion that one bank gets one row
   * - 15
     - Masked-off lanes of a load return what an earlier load left in the
       fragment slot, or are reported as errors.
     - serious
     - ``wb_mask`` marks lanes enabled and performed, all others return zero;
       the status error mask marks only enabled lanes in error.
     - ``+test=access``
   * - 16
     - Under one load per cycle the pipeline is never empty, so a captured
       configuration is never applied.
     - serious
     - Once a differing configuration is captured, ``req_ready`` and
       ``fill_ready`` stay low until accepted work has drained and it is
       applied.
     - ``+test=config`` (takes effect within 100 cycles under traffic)
   * - 17
     - A fill and a load of its sector accepted on one edge have no defined
       order.
     - serious
     - Fill first, in the resolver, the reference model and the specification.
     - ``+test=fills``, ``+test=stores``
   * - 18
     - With a two-beat queue whose head is released after the last pass,
       back-to-back store lane groups run at half rate.
     - serious
     - A store output register ahead of a three-beat queue, released after
       each store lane group's last pass; the top counts pushed beats.
     - ``+test=stores``; ``model/smem_pipeline.m``

Changes after the review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - Trial synthesis of the top put the lane-group register's inputs 65 to
       79 ps short of the clock: the expansion mux fans out 33 to 44 ways into
       the pairwise compares after the swizzle and range check.
     - serious
     - Each lane's swizzled bank, row, range and alignment check move ahead
       of the request register, so request inputs no longer go straight into
       a register (the 450 ps budget leaves 550 ps for them). A queued request
       holds banks of the applied configuration, which is safe because a new
       configuration is applied only after the queues have drained.
     - runs 203 and 206 (placed top); ``+test=config``, ``+test=swizzle``
   * - 20
     - The first detailed route of the bank group did not converge: about
       3,900 nets (2,600 of them the pass and store feedthroughs and the
       return chain) must cross the bank row, where M1 to M4 are blocked and
       only M6 runs east to west, so global routing left 1,437 edges short and
       the router 29,317 violations after 8 rounds (run 302). The collector's
       side edges, with 4,160 pins, overflowed too (runs 301 and 303).
     - serious
     - Open. The cure is architectural and needs its own review. Run 502
       measured the placed bank group: 458 mm of horizontal half perimeter
       against about 630 mm of free horizontal track, 190 mm of it the
       crossings, and a second line for every return bit where the gathered
       word and the outer group's chain meet. The write crossbar slice and
       the read crossbar stay in the groups, as the requirements place them
       there. The candidate that keeps them is a return registered in the
       collector, so that each return bit runs as one OR chain through both
       groups of a side and picks up each bank on its way (about 1,056 lines
       fewer in each group, at the same latency). Tried in run 504, it cut
       the horizontal half perimeter by 11%, which leaves M6 at 127% at
       global route. Spreading the inner loads of the feedthroughs onto the
       crossing nets gained 3.6% (run 502) and is not taken. About a third
       less horizontal wire is needed, so the next candidate must carry
       fewer bits across the inner groups than the store beat and the
       1,056-bit return chain.

       Run 701 made the last attempt within the architecture, with the
       layout alone: crossing lines in one run with their loads tapped on
       them, the return gates and the collector's store register left to
       placement, routability-driven placement, thinner partition grids
       and the collector's SRAMs in its M6-only band. Gcell edges short of
       tracks fell from 48,301 to 6,244 in the bank group and from 54,102
       to 17,879 in the collector, and both still overflow: the bank
       group's north band and bank row, and the collector's whole width,
       have less global-route capacity than the crossings and the logic
       beside them need. Routing stays open as a miss after three attempts
       (runs 602, 503 and 504, 701). Closing it needs fewer crossing bits,
       which the requirements' partition content does not allow.

       Run 1001 corrects that last sentence for the bank group. With the
       router's full means the partitions still fail at this outline, and
       at the same width a taller outline relieves the horizontal layers:
       the collector routes with no marker at +30.8% of the die's height.
       The bank group does not route at any height up to +30.8% (209
       markers at +20.6%, 884 at +30.8%), because its limit is then the
       upright tracks across the bank row (about 2,270 nets on 2,669 raw
       M3 and M5 tracks at the worst line), which height does not add.
       Fewer horizontal crossing bits alone would not close it. It needs
       fewer nets through the bank row or more upright tracks there.
     - bank-group and collector global route (runs 302, 303, 401 on, 701);
       height study (run 1001)

Configuration after reset (release 1.1)
---------------------------------------

The release 1.1 change was reviewed by reading, against the specification
alone and before the layout ECO. The material read was the release 1.1
sections of the BANBURY-SMEM specification and interface description, the
Registers, Configuration, Resets and Ordering sections they rely on, the
frozen RTL and testbench, and the release 1.1 patch
(``eco/config_after_reset.patch``) with its change to ``smem_config_core``
and its five testbench runs.

Edges are counted from the release of ``core_rst_n``, as R1, R2 and so on
for ``core_clk`` (1 ns) and H1, H2 and so on for ``HCLK`` (2 ns).
``u_core_reset`` lets the core leave reset at R2, so R3 is its first working
edge. The crossing stages named below are the core's ``u_request_sync``, the
fabric's ``u_sync`` (acknowledge, reload and busy) and the slave's
``u_idle_sync``, each of two stages.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 21
     - Case 1. CARVE is written from 12 to 20 in a data phase that ends at
       the last ``HCLK`` edge before ``core_rst_n`` rises, and the core is
       released 0.1 to 1.9 ns later. The copy that the fabric started early
       in the reset still holds 12 and its request has stayed up through the
       reset, so the write only sets ``dirty``. ``u_request_sync`` samples
       the request at R3 and R4, and at R5 the core captures the old copy
       with ``stale_copy`` set, acknowledges it and drops it, while
       ``reload`` and ``busy`` stay set. ``u_sync`` passes the acknowledge
       and the request falls. ``u_request_sync`` passes the fall, the
       acknowledge falls, ``u_sync`` passes that, and after three quiet
       edges the second transfer starts at about H12 or H13 with CARVE 20.
       The core captures it at the third core edge after the start and
       applies it at the fourth, where ``req_ready`` and ``fill_ready``
       rise, 27 to 29 core cycles after the release.
     - none
     - None. A second capture needs ``u_request_sync`` to see the request
       fall and rise again after R3, and that rise is a new start, which
       samples CARVE and SWIZZLE after the release. A write that ends
       before the release is therefore in the applied copy, with about ten
       fabric edges to spare.
     - ``+test=reset_config_last_cycle``
   * - 22
     - Case 2. CARVE is written in the reset and SWIZZLE in a data phase
       that ends at Hn, while the hand-over of row 21 runs. If the write
       ends before the start edge S of the second transfer (up to about
       H11), that copy holds it and the first requests use it. If it ends
       at S, the start samples the old SWIZZLE, but ``config_write`` is high
       in the cycle before S and keeps ``dirty`` set. If it ends later, it
       sets ``dirty`` again. The ports then open with the second copy, and a
       third transfer starts once the handshake has been quiet for three
       edges. Its copy differs from the applied one, so at the edge K that
       captures it ``config_hold`` closes both ports. Requests accepted up
       to K use the second copy, the apply waits until they have drained,
       and at least edge K+1 finds both ports closed.
     - none
     - None. ``dirty`` is cleared only by a start that comes after the
       write's data phase, and every copy that differs from the applied one
       closes both ports before it is applied. No request sees the values
       from before the release, and the two groups are split as the
       specification requires.
     - ``+test=reset_config_handover``
   * - 23
     - Case 3, a fabric reset inside the core reset. ``HRESETn`` falls 16
       core cycles into a core reset and rises four fabric cycles later,
       with or without a write of CARVE and SWIZZLE ten fabric cycles after
       that. At the first fabric edge of its reset CARVE and SWIZZLE return
       to 16 and 0, ``transfer_request`` and ``u_sync`` clear and ``boot``
       is set, while the transfer copy keeps the old values.
       ``u_request_sync`` is held in the core reset, so the core captures
       nothing. The slave leaves reset at the second edge after ``HRESETn``
       rises, and ``boot`` starts a transfer with the reset values about
       four edges later. The write finds that request up and only sets
       ``dirty``. After the core release that copy is the first captured
       and is dropped, and the second transfer carries the write, or the
       reset values without it.
     - none
     - None. The dropped copy is whatever stood on the crossing, and the
       applied one is started after the core release, so it follows the
       fabric reset and every write before the release.
     - ``+test=reset_config_fabric_reset``
   * - 24
     - Case 3, a fabric reset that ends after the core reset. ``HRESETn``
       and ``core_rst_n`` fall together, the core is released six cycles
       later and the fabric 40 cycles after that. After R2 the core holds
       ``reload``, ``busy`` and ``stale_copy`` set, and the fabric reset
       holds ``transfer_request`` at 0, so ``u_request_sync`` reads 0 and
       both ports stay closed. After the fabric leaves reset its boot
       transfer carries the reset values and is the first copy the core
       captures, so it is dropped although it is already current.
       ``reload`` is still up, so the fabric starts one more transfer, and
       that one is applied. If ``HRESETn`` falls just before the core
       release, a request that the fabric reset clears near R3 may or may
       not be captured, and both outcomes end the same way, since the copy
       cannot change for at least five fabric edges after the request
       falls.
     - none
     - None for the rule. The current first copy costs one more transfer,
       about 20 core cycles, which the specification's figure for the
       ports opening leaves out (row 32).
     - ``+test=core_reset`` ("core took requests before the fabric side
       left reset", model)
   * - 25
     - Case 4, both writes in the reset. Two writes end on consecutive
       fabric edges, the second at the last edge before the release (CARVE
       then SWIZZLE, SWIZZLE then CARVE, or CARVE twice). Each register
       takes its value at the edge that ends its data phase and ``dirty``
       stays set, but the request of the early copy is up, so neither write
       can start a transfer in the reset. The second transfer after the
       release samples both registers at one edge, and the ports open with
       both writes.
     - none
     - None. No copy is started between the two writes, so no request sees
       the first without the second.
     - ``+test=reset_config_back_to_back``
   * - 26
     - Case 4, one write just before the release and one just after. CARVE
       ends at the last fabric edge before the release and SWIZZLE at H1.
       Both registers hold their new values from H1, and the second
       transfer does not start before about H12, so both come with the
       hand-over and the first request uses both. Only a second write that
       ends at about H12 or later is applied after the ports have opened,
       as in row 22.
     - none
     - None. The rule asks only that the first write be used, and the
       margin of row 21 carries the second one as well.
     - none. ``+test=reset_config_handover`` writes its pair five or more
       fabric edges apart.
   * - 27
     - Case 5. A load (or a store) and a fill raise their valids just
       after R2, in the first core cycle after the reset ends. The reset
       cleared ``request_open`` and ``fill_open`` at R2, so ``req_ready``
       and ``fill_ready`` are low in that cycle and nothing is taken at R3,
       while ``st_ready`` rises there. From R3 on ``config_hold`` is high,
       since ``reload`` is set, until the apply edge of row 21. At that edge
       ``applied`` and both ready registers change together, so the request
       and the fill are taken at the next edge with the new values, the
       fill first.
     - none
     - None. The ready registers are loaded from ``config_hold`` at the
       same edge that loads ``applied``.
     - ``+test=reset_config_first_request``
   * - 28
     - A core reset cuts the acknowledge of an ordinary transfer one core
       cycle after it rose, or a fabric reset clears ``transfer_request``
       one fabric cycle after a start. Either pulse is shorter than the
       two-cycle level that ``u_sync`` and ``u_request_sync`` need, so the
       far side may or may not see it. If the fabric misses the acknowledge
       it keeps the old request up, and the core captures that copy first
       after its reset and drops it. If the fabric sees it, it starts the
       next copy during the reset, which is dropped in the same way. A
       request cut by a fabric reset is either captured, with a copy that
       cannot change for at least five fabric edges, or missed, and the
       boot transfer follows.
     - none
     - None. Every outcome leads to a copy started after the release,
       because the first capture after a core reset is dropped whatever it
       holds.
     - ``+test=fabric_reset`` for a fabric reset during a transfer. No run
       times a core reset to the acknowledge.
   * - 29
     - A case in which the ports never open after a core reset was looked
       for and not found. ``reload`` is set from the first core edge of the
       reset and is cleared only by an apply, so after the dropped copy
       ``u_sync`` still shows the reload request and the fabric starts
       another transfer once the handshake has been quiet for three edges.
       Every request is acknowledged, since ``acknowledge`` follows
       ``u_request_sync``, and an apply needs only a drained core, which it
       is with both ports closed. After a fabric reset ``boot`` starts a
       transfer whatever ``u_sync`` shows. The ports stay closed only while
       ``HRESETn`` is held, as the specification asks.
     - none
     - None.
     - the five release 1.1 runs and ``+test=core_reset``, each of which
       fails if the ports stay closed
   * - 30
     - A fabric reset lies inside a core reset, and STATUS is read at the
       first or second edge at which the slave takes a transfer again (the
       third and fourth edges after ``HRESETn`` rises). The read returns
       0x1. ``u_idle_sync`` restarts from 0 with the fabric reset and needs
       two edges to pass CORE_IDLE, while CFG_BUSY reads 1 through
       ``boot``. This contradicts the register map (CORE_IDLE is 1 during a
       core reset) and the release 1.1 rule of the interface description
       that STATUS reads 0x3 from the fifth edge after ``core_rst_n`` falls
       until the ports open.
     - minor
     - Release 1.2 takes ``u_idle_sync`` and the counters' synchronizers out
       of the fabric reset, so that they follow the core through it (a reset
       value of 1 would show a busy core as idle). The first transfer after a
       fabric reset then reads the core's values.
     - ``+test=fabric_reset_reads`` (release 1.2), which fails on release
       1.1 and passes on 1.2 (``make status-bench-unmended-16`` and
       ``status-bench-16``).
   * - 31
     - STATUS is read in the first few fabric cycles of a core reset that
       starts on an idle crossing under traffic. It can return CFG_BUSY 0
       and CORE_IDLE 0, because ``busy`` and ``core_idle`` are set at the
       first core edge of the reset and then cross ``u_sync`` and
       ``u_idle_sync``. The register map says that CFG_BUSY is set while
       the core is in reset and that CORE_IDLE is 1 during a core reset,
       with no delay, while the release 1.1 section counts from the fifth
       fabric edge.
     - minor
     - The register map should say that CFG_BUSY and CORE_IDLE are set
       from the fifth fabric edge after ``core_rst_n`` falls, as the
       release 1.1 section does.
     - none. ``+test=core_reset`` reads STATUS from the fourth fabric
       cycle of the reset on.
   * - 32
     - The specification says that the ports open 27 to 29 core cycles
       after the release. That holds only when the first copy is already
       waiting at the release. After a short core reset (the specification
       allows three cycles) the fabric may still be finishing a transfer
       that the reset cut, or raising the reload request, when the core
       leaves reset. The first capture then comes after R5, and by a count
       of the synchronizer stages the ports open up to about ten core
       cycles later. After a core reset that ends inside a fabric reset
       they open two transfers after the fabric side leaves reset (row 24).
     - minor
     - The specification should give the figure for a core reset of at least
       about 20 core cycles that ends outside a fabric reset, and for the other
       cases count from the later of the release and the end of the fabric
       reset, plus one transfer.
     - none. The release 1.1 runs print the figure without checking it,
       and each of their resets lasts more than 16 core cycles.
   * - 33
     - The rule says that a write ending before the release "is used by
       every request and fill that the core accepts after the reset", and
       the hand-over bullet says that otherwise "the ports open with the
       values of the release". Read literally, CARVE written to 20 in the
       reset and to 8 at H16 breaks the first, since requests after the
       second apply use 8. A write at H5 followed by one at H16 breaks the
       second, since the ports open with the value written at H5, which is
       not a value of the release.
     - minor
     - The specification should say that a write before the release is used by
       every request and fill accepted after the reset until a later write is
       applied, and the ports open with the values sampled by the second
       transfer, which include every write before the release and may include
       later ones.
     - ``+test=reset_config_handover`` (the model accepts either state for
       the later write)
   * - 34
     - The Resets section says that the core asks the fabric side for the
       configuration again "when the reset ends". The RTL raises
       ``reload`` at the first core edge of the reset and the fabric
       answers during it, which the release 1.1 section describes and which
       caused the release 1.0 miss. The two sections disagree on when the
       request is made.
     - minor
     - The Resets section should say that the core raises its reload request
       from the first edge of the reset and applies only a copy started after
       the release.
     - none, as the request is not seen at the ports
   * - 35
     - Outside a reset, CARVE and SWIZZLE written on consecutive fabric
       edges with the crossing idle are applied one after the other.
       ``dirty`` rises at the edge that ends the first data phase and the
       transfer starts at the next edge, which also ends the second data
       phase, so the copy holds the new CARVE with the old SWIZZLE.
       Requests accepted between the two applies see CARVE without
       SWIZZLE. "Never sampled half-changed" in the Configuration section
       and "no request sees a half-changed state" in the Ordering table
       mean a copy whose bits are never torn. The release 1.1 bullet "no
       request sees the first without the second" is about the pair, so a
       reader can take the older text to promise the pair too.
     - minor
     - The Configuration section should say that a copy is never torn, two
       writes are applied one after the other when a transfer starts between
       them, and only writes that both end before a core reset is released are
       sure to be applied together.
     - ``+test=config`` ("back-to-back writes not applied", model, which
       accepts the state after either write)

Taller derivative (SMEM-T)
--------------------------

Before the height study, the plan for a taller derivative was reviewed by
reading, against the requirements and the run records of the partitions'
routes. Its first version grew the partitions at the same area, so that
they narrowed as they grew. Each finding changed the plan, and the study
was run to the changed plan (run 1001).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 36
     - At the same area the bank group narrows from 96.9 um to 92.2, 87.9
       and 85.3 um at +5, +10 and +14% of height, its pin channels from 6.91
       to 4.05 um, and the bank row's upright capacity falls from about 1,930
       to about 1,510 tracks against its 2,037 upright nets (run 701). A
       point that fails then says nothing about the height.
     - serious
     - The width stays and only the height grows. Every point records the
       upright layers (M3, M5) across the bank row as well as the
       horizontal ones, and the cause is named from the layer and direction
       of the crowded gcells and the markers.
     - run 1001, study table
   * - 37
     - The upper points of the same-area plan cannot be built: at 145.5 um
       the bank channels are 3.73 um, under the macro script's 4 um floor,
       and the collector's paired 8.36 um fragment SRAM columns close their
       shared 3.1 um pin gap to 1.74 um at +5% and overlap at +12%.
     - serious
     - Same width, so both macro rows stay as built.
     - run 1001, floorplan check at each point
   * - 38
     - Holding the group at 85.3 um and growing it drops its utilization
       from 48.0% to 47.3% at the first step and adds about 1,170 um2 to the
       die's 83,800, and the plan listed neither.
     - serious
     - The derivative lists three differences, the height and, as its
       consequences, the partitions' utilizations and the die area. Nothing
       else is relaxed.
     - run 1001, utilization at each point (the derivative was not built,
       because no point routed)
   * - 39
     - The router's own options and commands cannot stand in the flow's
       route script, which keeps to OpenROAD's, and a new route for release
       1.x is not a study point: release 1.1 holds the partitions to 1.0's
       byte for byte, and its hold (+0.11 ps) rests on their views.
     - serious
     - The means go in a route hook under ``tools/``, used at every point.
       Release 1.x gains a route only as a release of its own, with its own
       sign-off.
     - run 1001 (``tools/route_full.tcl``; at point 0 the floorplan to tree
       databases equal release 1.0's byte for byte)
   * - 40
     - Choosing the height by global-route setup within 5% is weaker than
       sign-off: the locked limits need 0 ps at SS, the unrepaired routes
       stand at -135.5 and -127.9 ps, and the router's extraction reads
       about 12% more capacitance than the sign-off command's (run 801).
     - serious
     - The height is confirmed by the full flow (repair, hold stage) and
       the sign-off command's slack and electrical checks at 0 ps or better
       on both partitions.
     - not reached: no point of run 1001 routed both partitions
   * - 41
     - Holding the store and return pins at the release's heights keeps
       lines on M6 over the macros in both partitions: about 420 lines per
       edge cross there, and at +20.6% the collector's 74 of 94 markers lay
       on M6 over its SRAM columns.
     - serious
     - The store and return pins of both partitions stand above the macro
       band, none beside it (the band plan). The plan's compact band at the
       release's fill of 76% put three quarters of its tracks under
       edge-to-edge lines, so the pins take every free site above the
       macros.
     - run 1003: cut figures at +10.3% to +30.8% (collector at +20.6%: worst
       window 71.1% against 96.6% with the compact band, SRAM band 51.1%
       against 60.2% in run 1001); floorplan check, 0 of 4,160 pins beside
       the macros
   * - 42
     - A gate of no short gcell edge would refuse the only clean route on
       record: the collector at +30.8% routed with none of its markers left
       and 29 short edges.
     - serious
     - The gate is each cut's worst 8.64 um window at or under about 70% of
       free tracks; short edges are recorded.
     - run 1003: windowed cuts, short edges and markers at every point; the
       bank group's north band misses the gate at every height (76.1% at
       +30.8%), and its detailed route there was run outside the gate and
       ended with no marker
   * - 43
     - Banks mirrored about their x axis at the release's row put their M4
       pins half a track off grid.
     - serious
     - A flipped row stands at y 35.64 um; its pin access is confirmed by
       the detailed route; orientation and row are held by the floorplan
       check.
     - run 1003: both detailed routes of the flipped bank row at +30.8%
       found access to every pin; floorplan check (macro orientation
       R180/MX, bank row at 35.64 um)
   * - 44
     - No measure reaches the collector's timing, so the height cannot be
       confirmed by markers alone.
     - serious
     - Each height is judged by both partitions' repaired slack as well as
       markers; a height that routes but misses is fixed at its cause and
       taken one step up, ending at +30.8% with a named cause.
     - run 1003: ``signoff run --only slack,electrical`` on both partitions
       at +30.8% after the full flow; both route with no marker there and
       miss setup (collector -66.0 ps on its scan chain heads, a window of
       the release's ``scan_in`` budget; bank group on its store feedthrough
       and crossbar inputs), so the study stopped at +30.8% with those causes
       named
   * - 45
     - The outline point on the derivative's floorplan is not a release 1.x
       figure.
     - serious
     - The outline point is recorded as the derivative's point 0 only.
     - run 1003 records the outline as the derivative's point 0 (224,697
       and 250,296 markers) and no release 1.x figure; with the band plan
       off, both partitions' DEFs through the hold stage equal those of the
       flow before it byte for byte, and the 1.x pending rows keep their
       meaning, with run 1003's cause added to the two routing rows
   * - 46
     - A core reset clears a counter's ``count`` and ``gray`` at one edge, so
       several Gray bits fall at once. Each reaches the fabric side's
       synchronizer over its own path within the crossing's 1,000 ps bound,
       and an ``HCLK`` edge inside that spread can take a code that decodes
       to a count never reached (5, Gray 0111, read as 7). The crossing's
       waiver says one bit changes per core cycle at most.
     - serious
     - Release 1.2 keeps the Gray register through the reset and clears it
       one bit an edge after it, while a ``clearing`` level that crosses
       beside it holds the fabric side's reads at 0 and keeps the ports
       closed (specification, Status copies at resets).
     - The assertion ``one_bit_per_edge`` and ``+test=core_reset_counts``
       (release 1.2). The assertion fails the release 1.1 RTL at its first
       core reset after a count of 2 or more.
   * - 47
     - Flat timing reads the top's SDC alone, which derates the SRAMs by 5%
       like every cell, where the partitions' SDCs derate them by 10%.
     - moderate
     - Flat timing reads a second SDC with the partitions' SRAM derates, and
       ``make check-flat-derates`` holds it to the partitions' SDCs.
     - ``make check-flat-derates`` fails with the top's SDC alone and passes
       with both; flat timing of run 1101.
   * - 48
     - Both sign-off modes hold ``scan_en`` and ``test_mode`` by case
       analysis, so no sign-off report times the ``scan_en`` tree to the scan
       flops' enables or ``test_mode`` into the reset bypasses.
     - moderate
     - Shift mode leaves ``scan_en`` free, on every clock of each level,
       with the 2,000 ps budget of every port there (2,500 ps at a
       partition), and the top's crossing bounds start at registers there.
       ``test_mode`` stays held: left free, it puts the reset bypass between
       the synchronizers' stages, which the sign-off command's crossing
       check refuses (run 1101), so its timing is a listed miss.
     - ``make check-test-controls`` fails on the former SDCs and passes on
       the new ones; the shift-mode slack of every level in run 1101.
