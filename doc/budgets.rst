Partition budgets
=================

BANBURY-SMEM is built from five hardened partitions and the top logic around
them. The four bank groups run one netlist, and the collector sits above the
top core in the middle of the die. Each partition closes on its own against
the budgets on this page, so every port of both partition types has a fixed
arrival or due time before either partition is laid out. The figures go into
``constraints/smem_bank_group.sdc`` and ``constraints/smem_collector.sdc`` and,
as ``[[timing.port]]`` entries, into the sign-off configurations of both
partitions.

All times are in picoseconds at the slow corner (SS, 0.63 V, 100 C), counted
from the mean clock arrival at the registers of the level that is timed. An
input budget is the latest arrival at the pin. An output budget is the time
at which the data are due at the pin. Most ports have a minimum delay of 0,
so a partition meets hold for data that change at the clock edge and
promises nothing earlier. The store path is the exception. The collector's
store data may arrive 40 ps early (see Collector), and the bank groups take
the store beat on ``st_in`` 30 ps early (see Store beat and hold). Skew
between the partitions' trees is left to the top's clock tree and is checked
in flat timing.

A path between two levels takes the setup uncertainty of 30 ps once, in the
check at its end, and so does each partition's own check of its inputs. An
output, however, is checked in the partition that drives it as well. Its SDC
figure is therefore the period less the due time and less the uncertainty,
so that the data may really take until the due time. For example,
``st_west`` is due at 250 ps, and its output delay is 1000 - 250 - 30 = 720.
An output that leaves the block (the collector's north edge) ends at the
block's own output check, which takes the uncertainty, so the same rule
holds there.

Floorplan and delays
--------------------

The budgets were first set on a plan of 602 x 136 um with 12 um channels.
The layouts of run 802 are 613.9 x 136.5 um. From west to east the die holds
the west end, bank groups 0 and 1, the collector over the top core, and bank
groups 2 and 3, mirrored. The partitions stand from 8.64 um to 134.73 um
above the south edge, and the channels between them are 9.1 um wide at most,
so the channel figure below still holds. The reset synchronizer stands at
the west end of the top core, 330 um from the reset pin of group 3, and the
scan ports at the west edge are about 560 um from the scan pins of group 3
(run 802).

=============== ============== =============================================
region          x (um)         contents
=============== ============== =============================================
west end        1.1 to 14.9    AHB-Lite slave, pass status, scan ports
bank group 0    23.6 to 120.5  outer group, ``chain_in`` tied low
bank group 1    129.6 to 226.5 inner group
collector       235.6 to 398.8 north 91.5 um of the centre column
top core        235.6 to 398.8 south 34.6 um, resolver and pass register
bank group 2    407.8 to 504.7 inner group, mirrored
bank group 3    513.8 to 610.7 outer group, mirrored
=============== ============== =============================================

The budgets rest on these delays at the slow corner, with LVT or SLVT on the
paths that need it and the 5% derate included:

=========================================== ==========
element                                     delay (ps)
=========================================== ==========
flip-flop clock to output, small load       90 to 100
port buffer, at every partition port        35
100 um of M4 or M6 with one repeater        55 to 65
channel of 12 um between facing pins        10
SRAM setup, 50 ps with the 10% macro derate 55
setup uncertainty                           30
=========================================== ==========

Rules for one netlist in four places
------------------------------------

A bank group sees its inputs late in the outer places (0 and 3) and early in
the inner places (1 and 2). Each input therefore takes the outer group's
arrival, which is the latest, and the logic behind it must meet the period
from there.

The feedthroughs need a second rule. In an inner group, ``pass_in`` reaches
``pass_out`` without a register, and the outer group expects the pass by its
own input budget. Timed with the outer arrival at ``pass_in``, that path would
have no time left. ``pass_out`` has no other path, so its output delay is free
to choose, and we choose it so that the SDC holds the feedthrough to the
through-time of the budget. For example, with ``pass_in`` at 300 and a
through-time of 130, the output delay of ``pass_out`` is
1000 - 300 - 130 - 30 = 540.
In the real inner place the pass arrives by 160, leaves by 290 and reaches the
outer group by 300. In the outer places ``pass_out`` is unloaded.

The return chain is the mirror case. ``ret_out`` also carries the return
register, whose due time is set by the outer place, the earliest one. So the
output delay of ``ret_out`` is fixed, and ``chain_in``, which reaches nothing
but ``ret_out``, takes the free figure: its input delay is the due time of
``ret_out`` less the through-time.

Pass bus
--------

The pass register in the top core drives ``pass_in`` of groups 1 and 2,
which pass it on to groups 0 and 3. The SRAMs are written at the next edge,
so the outer group's decode must fit between its ``pass_in`` arrival and the
SRAM setup.

==================================== =====
step                                 ps
==================================== =====
pass register to inner ``pass_in``   160
inner feedthrough, buffers included  130
channel                              10
outer ``pass_in`` arrival            300
decode and write crossbar to SRAM    615
SRAM setup and uncertainty           85
==================================== =====

Store beat
----------

The collector's store output register drives ``st_west`` and ``st_east``,
which the inner groups pass on. The beat only feeds the data inputs of the
last stages of the write crossbar, whose selects come from the pass, so it can
arrive 100 ps after the pass.

===================================== =====
step                                  ps
===================================== =====
store register to ``st_west`` pin     250
channel                               10
inner feedthrough, buffers included   130
channel                               10
outer ``st_in`` arrival               400
crossbar data inputs to SRAM          515
SRAM setup and uncertainty            85
===================================== =====

Return chain
------------

Each group loads its return register at edge 5. The outer group's register
goes to the inner group's ``chain_in``, where it is ORed with the inner
group's own register, and the inner group's ``ret_out`` goes to the
collector. The collector ORs the two sides, extracts sub-word loads, maps the
slots to the fragment SRAMs and writes them at edge 6.

======================================== =====
step                                     ps
======================================== =====
outer return register to ``ret_out``     180
channel                                  10
inner ``chain_in`` to ``ret_out``        160
channel                                  10
collector ``ret_west`` arrival           360
merge, extraction and slot mapping       555
fragment SRAM setup and uncertainty      85
======================================== =====

Collector
---------

The collector's north-edge ports are top-level ports of the block. Their
budgets are the block's own, moved by 50 ps for the top's port buffer and the
few microns of route to the collector. For example, ``st_data`` may arrive
at the block's pin at 500 ps and so reaches the collector by 550.
``st_ready``, with an output delay of 500 at the block, is due at the
block's pin at 470 ps (1000 - 500 - 30) and at the collector's pin at 420.
The top's margin above the collector is 1.7 um, with no room for cells, so
``st_valid`` and ``st_data`` may arrive up to 40 ps before the collector's
mean clock, and the collector pads its own inputs for hold. Before, the
top's hold buffers on these ports stood in the top core, 127 um away, and
the path lost 214 ps of setup at the top and 391 ps in flat timing (run
602). ``meta`` and the counter pulses run between the collector and the top
core just below it.

Store beat and hold
-------------------

The collector's store register drives ``st_west`` and ``st_east`` straight
into the inner groups' ``st_in``, and each inner group's ``st_out`` drives
the outer group's ``st_in``. The pins face each other across a channel
without rows, so the top cannot pad these paths. With every minimum at 0,
the collector's ``st_west`` into group 1's ``st_in`` missed hold at the top
by 13.3 ps at FF on 133 bits (run 703), because group 1's clock pin is
reached 69 ps after the collector's. The bank group therefore takes
``st_in`` with a minimum of -30 ps and pads its own store registers. The
drivers promise only what that needs. ``st_west``, ``st_east`` and
``st_out`` have a minimum output delay of 30 ps, so data may leave up to
30 ps before the mean clock, and the feedthrough from ``st_in`` to
``st_out`` needs no padding. ``make check-budgets`` also holds each such
pair to a sum of 0 or less, so that no driver promises less than its load
assumes. In run 802 the path passes at the top with 0.07 ps at FF, and
the bank group's own run meets hold from ``st_in`` to ``st_out``.

Reset, strap and scan
---------------------

The partitions' ``core_rst_n`` is the output of the top's reset synchronizer
in the top core, so it is an ordinary synchronous input. The outer groups are
up to 350 um from it. ``group_id`` is tied to a constant at the top and never
switches. ``scan_en`` is held at 0 by case analysis in the functional sign-off
mode. The layout flow leaves it free so that the shift paths get hold repair,
and its figure there only needs to be reachable. The scan ports of the block
are at the west end, so the top may need up to 350 ps to reach the far groups,
and a chain must start and end near its partition's scan pins.

In the shift mode both clocks run at 10 ns and every partition port has
2,500 ps, which is the block's 2,000 plus 500 for the route across the die.

Port budgets
------------

These two tables give every port of both partition types with its delay in
both sign-off modes, in ps. An input's figure is its input delay and an
output's its output delay, both against ``core_clk``. Every minimum delay
is 0 but where a table gives another in its min column.
``make check-budgets`` reads each partition's SDC in both modes on its
synthesized netlist and fails where a port has no row here, a row names no
port, or a direction, width, figure or minimum differs. CI runs it, and so
does ``make signoff``. Widths are those of ``BANKS`` = 32.

Bank group ports
~~~~~~~~~~~~~~~~

============== ===== ====== ========== ========= =========== ==============================================
port           dir   width  func (ps)  min (ps)  shift (ps)  budget
============== ===== ====== ========== ========= =========== ==============================================
``core_clk``   in    1      clock                clock       clock pin on the south edge
``core_rst_n`` in    1      400                  2,500       from the reset synchronizer, up to 350 um away
``group_id``   in    2      100                  2,500       strap, never switches
``pass_in``    in    518    300                  2,500       outer arrival
``pass_out``   out   518    540                  2,500       130 ps from ``pass_in``
``st_in``      in    1,024  400        -30       2,500       outer arrival
``st_out``     out   1,024  440        30        2,500       130 ps from ``st_in``
``chain_in``   in    1,056  20                   2,500       160 ps to ``ret_out``
``ret_out``    out   1,056  790                  2,500       due at 180, for the outer place
``scan_en``    in    1      400                  2,500       held at 0 in func
``scan_in``    in    4      850                  2,500       from the west edge
``scan_out``   out   4      820                  2,500       due at 150
============== ===== ====== ========== ========= =========== ==============================================

Collector ports
~~~~~~~~~~~~~~~

============== ===== ====== ========== ========= =========== ==============================================
port           dir   width  func (ps)  min (ps)  shift (ps)  budget
============== ===== ====== ========== ========= =========== ==============================================
``core_clk``   in    1      clock                clock       clock pin on the south edge
``core_rst_n`` in    1      300                  2,500       from the reset synchronizer below
``st_valid``   in    1      550        -40       2,500       block budget 500, plus 50
``st_data``    in    1,024  550        -40       2,500       block budget 500, plus 50
``st_ready``   out   1      550                  2,500       due at 420, block budget 500
``wb_ready``   in    1      500                  2,500       block budget 450, plus 50
``wb_valid``   out   1      500                  2,500       due at 470, block budget 450
``wb_tag``     out   16     500                  2,500       due at 470, block budget 450
``wb_beat``    out   2      500                  2,500       due at 470, block budget 450
``wb_last``    out   1      500                  2,500       due at 470, block budget 450
``wb_mask``    out   32     500                  2,500       due at 470, block budget 450
``wb_data``    out   1,024  500                  2,500       due at 470, block budget 450
``st_west``    out   1,024  720        30        2,500       due at 250
``st_east``    out   1,024  720        30        2,500       due at 250
``ret_west``   in    1,056  360                  2,500       inner ``ret_out`` at 350, plus the channel
``ret_east``   in    1,056  360                  2,500       inner ``ret_out`` at 350, plus the channel
``meta``       in    127    300                  2,500       metadata register about 100 um away
``st_pushed``  out   1      670                  2,500       due at 300, leaving the top 650 for its counter
``slot_free``  out   1      670                  2,500       due at 300, leaving the top 650 for its counter
``scan_en``    in    1      400                  2,500       held at 0 in func
``scan_in``    in    12     850                  2,500       from the west edge
``scan_out``   out   12     820                  2,500       due at 150
============== ===== ====== ========== ========= =========== ==============================================

What the top level must meet
----------------------------

The budgets leave the top these paths, which flat timing checks once the
partitions are in place:

================================================ =============
path                                             at most (ps)
================================================ =============
pass register to inner ``pass_in``               160
metadata register to ``meta``                    300
facing pins across a channel                     10
reset synchronizer to ``core_rst_n``             400 or 300
top port to collector north pin, or back         50
scan port to partition pin, or back              350
================================================ =============

The pass register drives 518 bits both ways across the top core, so
160 ps holds only if it stands near the core's middle or is duplicated per
side.

Status
------

The figures were first checked against the estimates of the first synthesis
of each level. Both partitions have since been placed against them at the
slow corner, with scan flops, clock gates, 5% derates and the uncertainty,
and with ideal clocks (run 105). The collector meets every port with 13 ps
to spare. The bank group meets them but for its store feedthroughs at bank
height, 12 ps short: their buffers must stand at a corner of the bank row,
so the crossing runs about 150 um instead of 97. The reset's combinational
path through the collector, from ``core_rst_n`` on the south edge to
``st_ready`` on the north edge, has 120 ps for 100 um and meets it with 15
ps to spare.

The first version of the output figures was written as the period less the
due time. Each partition then took the setup uncertainty in its own output
check as well as in the check at the far end, so every path between two
levels paid it twice, and a feedthrough had 100 ps instead of 130. The
outputs to other levels are 30 ps lower since. The due times, the sums in
the tables and what the top must meet are unchanged.

The SRAM figures rest on typical-only views with the 10% derate, so every
path into or out of an SRAM is an estimate even in flat timing.

Flat timing with the extracted parasitics of the routed levels reports the
paths through the pins of each partition instance apart, so the one
bank-group netlist is checked in all four of its placements. On the
unfinished routes no placement meets its budgets at the slow corner (run
703): the pass into group 3 through group 2 misses by 316.5 ps and the pass
into group 0 through group 1 by 311.7 ps, the return chain by 234.0 ps and
the store feedthrough by 187.2 ps, on wires that the router detoured round
the congestion. The budgets stay as they are until the partitions route.
