801 Top: why the ECO's session and the sign-off command read hold apart
=======================================================================

Run 703 left the top 13.3 ps short of hold at FF on 228 endpoints, while
the ECO's own session read the same layout as met by 7.6 ps. We timed run
703's final top (commit 415bd26) in OpenROAD sessions set up four ways and
compared them with the command's fast corner, endpoint by endpoint.

Cause
-----

Two things separate the ECO's session from the command.

The ECO extracts its own parasitics. On the same rules and the same layout,
that extraction gives about 12% more capacitance than the command's (the
command's is 0.88 of it, median over 44,840 nets), and with it the fast corner read
the worst resolver paths 40 to 60 ps better than the command does. The
command extracts its own database, read back from the DEF. The vias'
resistance is not the cause, because a session that gave the cut layers
the kit's resistance first read the same figures. What makes the
difference was not found.

A session with both corners loaded reads the fast corner's hold wrong as
well, here pessimistically. On the command's own parasitics it gave the
collector's ``wb_data[74]`` output -19.1 ps against the command's +34.2 ps,
while the internal paths below agreed. The port budgets count from the
reference register's clock arrival, and we expect that arrival to be taken
from the slow corner in such a session. That was not traced further.

With the fast corner alone and the command's ``FF.spef``, the session
agrees with the command to 0.1 ps on the 20 worst endpoints (ps):

======================================== ========= ============ ==============
endpoint                                 command   fast alone,  fast alone,
                                                   command's    router's own
                                                   parasitics   extraction
======================================== ========= ============ ==============
u_resolver.pass_bank[39] SI              -13.33    -13.38       +40.2
u_resolver.pass_bank[12] SI              -12.57    -12.61       +40.0
u_bank_group_1/st_in[322]                -12.56    -12.56       +35.5
u_resolver.pass_row[8] SI                -12.32    -12.36       +39.7
u_resolver.pass_row[58] SI               -11.91    -11.96       +39.9
u_bank_group_1/st_in[320]                -11.65    -11.64       +36.5
u_resolver.pass_bank[37] SI              -10.91    -10.96       +40.2
u_resolver.pass_bank[37] D               -10.44    -10.51       +45.9
u_bank_group_1/st_in[519]                -10.41    -10.40       +35.9
u_resolver.pass_row[48] D                -10.16    -10.22       +45.6
u_resolver.pass_row[8] D                 -10.16    -10.19       +37.8
u_resolver.pass_offset[33] SI            -10.01    -10.06       +40.6
u_resolver.pass_bank[10] D               -9.73     -9.77        +48.3
u_resolver.pass_row[24] D                -9.69     -9.72        +45.6
u_resolver.pass_row[50] SI               -9.37     -9.42        +42.9
u_resolver.pass_row[49] SI               -9.36     -9.40        +27.7
u_resolver.pass_bank[10] SI              -9.31     -9.36        +42.6
u_resolver.pass_bank[31] D               -9.29     -9.36        +48.8
u_resolver.pass_row[25] SI               -9.09     -9.14        +39.9
u_resolver.pass_row[47] SI               -9.04     -9.13        +29.3
======================================== ========= ============ ==============

The two-corner session read these 20 endpoints as the fast-alone one did.
Its worst endpoint was ``wb_data[74]`` instead. The worst in the router's
own extraction was the collector's ``st_valid`` pin at -24.1 ps.

Fix
---

The layout flow gains a hold stage after the ECO (``flow/hold.tcl``). The
command extracts the ECO's layout (``--only parasitics``, about 5 minutes at
the top), and a session with the fast corner alone reads that ``FF.spef``
and repairs hold 4 ps past zero. Nets that join two partition pins take no
buffers, because the channels have no rows. On run 703's top the stage
inserted 370 hold buffers and resized 39 cells, and routing took them
without a violation. The command then read 54 endpoints short, all of
them the collector's ``st_west`` into group 1's ``st_in``, by 12.6 ps at
worst::

    fail hold/func/FF: -0.012564 ns (at least 0), u_collector/st_west[322]
    to u_bank_group_1/st_in[322]; 54 of 17058 endpoints miss, by 0.18 ns in all

Those pins face each other across a channel, so the budget moves instead.
The bank group takes ``st_in`` with a minimum input delay of -30 ps and pads
its store registers, and ``st_west``, ``st_east`` and ``st_out`` promise
30 ps early (Partition budgets, Store beat and hold). Both changes take
effect in the release run, which rebuilds every level.
