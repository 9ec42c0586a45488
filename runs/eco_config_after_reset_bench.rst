Configuration after reset: bench
================================

This run checked the release 1.1 patch in the simulator: every testbench
run with the patch applied, at both bank counts, and the patched testbench's
new runs on the frozen RTL. Nothing was synthesized or laid out, and
equivalence was not run. The tree was at commit 782dba7, and every target
ran with ``THREADS=2`` on a machine that other jobs kept at a load of
about 13.

================================= ======= ====== ======================================
target                            wall    CPU    result
================================= ======= ====== ======================================
``make eco-bench-16``             51.0 s  136 s  18 runs pass
``make eco-bench-32``             45.8 s  121 s  18 runs pass
``make eco-bench-frozen-rtl-16``  12.0 s  30 s   6 runs fail, each a listed miss
``make eco-bench-frozen-rtl-32``  11.8 s  29 s   6 runs fail, each a listed miss
``make bench-16``                 30.5 s  84 s   12 runs pass, ``reset_config`` a miss
``make bench-32``                 36.3 s  97 s   12 runs pass, ``reset_config`` a miss
================================= ======= ====== ======================================

The patch is applied to a copy in ``build/eco/src`` and takes no offset or
fuzz. CI runs ``eco-bench-16`` beside ``bench-16`` and the sign-off
command's function checks, on four jobs. CI's total time was not measured
here, since its flow and sign-off parts are outside this run.

Cause
-----

After a core reset, release 1.0 applies the first transfer copy that
reaches the core. The core's ``reload`` request is set from the first edge
of the reset, so the fabric side starts a transfer of the register values
within a few fabric cycles of the assertion. The core cannot acknowledge it
while in reset, so the copy waits, and a write later in the reset only
marks the fabric side dirty. When the reset ends, the core captures the
waiting copy, applies it because ``reload`` is set, clears ``reload`` and
opens the ports. The write follows as an ordinary change some 20 cycles
later, after requests have been taken with the old values.

Fix
---

``smem_config_core`` gets one register, ``stale_copy``, set by the core
reset and cleared by the first capture after it. A copy captured while it
is set is acknowledged but not applied, so ``waiting`` stays clear and
``reload`` stays set, and with it ``busy`` and the core's hold on both ports.
The fabric side then starts a second transfer, which it can only do after
the first was acknowledged, and so after the reset has ended. That copy is
applied and clears ``reload``. No other register changes, and the fabric
side is untouched.

The hand-over now takes two transfers. Requests are taken again 28 core
cycles after the release at 16 banks (``core_reset``), against 7 before.
In every reset of the new runs that watch STATUS the ports open 27 or 28
cycles after it:

::

    write in the last fabric cycle: ports open 27 core cycles after the release, CFG_BUSY read 0 at fabric cycle 22 after it
    request offered in the first cycle after the core reset: accepted 29 cycles after the release with CARVE=20 SWIZZLE=2
                                                                     (both eco-bench-32)
    core reset 1: requests taken again 28 cycles after release      (eco-bench-16)
    core reset 1: requests taken again 7 cycles after release       (bench-16)

Every run that the patch does not target passes as before. Its cycle count
grows by 22 at both sizes, the longer hand-over after power-on, and that of
``core_reset`` by 342 cycles at 16 banks and 452 at 32, as each of its
core resets takes the longer hand-over. The figures of the workload run are unchanged: 42.88 and 128.00
bytes per cycle, 18 and 11 cycles of load latency.

New runs
--------

Each new run fails on the frozen RTL at its first request after a reset,
whose status fits only the values from before the reset. First errors at 32
banks (``make eco-bench-frozen-rtl-32``)::

    BENCH FAIL: test reset_config_last_cycle seed 1 cycle 389: status for load tag 0xed41 size 2 space 1
      mask 0xffffffff accepted at cycle 384: seen passes 2 error 0xa650d34e, expected passes 2 error 0xa650d75f (CARVE=20 SWIZZLE=1)
    BENCH FAIL: test reset_config_handover seed 1 cycle 377: status for load tag 0xed4c size 16 space 0
      mask 0xffffffff accepted at cycle 370: seen passes 4 error 0x6d7cbcef, expected passes 6 error 0x6c000069 (CARVE=20 SWIZZLE=1)
      passes 7 error 0x6c000069 (CARVE=20 SWIZZLE=2)
    BENCH FAIL: test reset_config_fabric_reset seed 1 cycle 432: status for load tag 0xed42 size 4 space 0
      mask 0xffffffff accepted at cycle 428: seen passes 1 error 0xffffdfdb, expected passes 1 error 0xefaf959b (CARVE=20 SWIZZLE=2)
    BENCH FAIL: test reset_config_back_to_back seed 1 cycle 376: status for load tag 0xed44 size 8 space 1
      mask 0xffffffff accepted at cycle 368: seen passes 4 error 0x00000000, expected passes 3 error 0xd4931e91 (CARVE=24 SWIZZLE=2)
    BENCH FAIL: test reset_config_first_request seed 1 cycle 385: status for load tag 0xed41 size 16 space 1
      mask 0xffffffff accepted at cycle 374: seen passes 6 error 0x15037236, expected passes 4 error 0xffe77ffe (CARVE=20 SWIZZLE=2)

At 16 banks (``make eco-bench-frozen-rtl-16``)::

    BENCH FAIL: test reset_config_last_cycle seed 1 cycle 514: status for store tag 0xed21 size 2 space 0
      mask 0xffffffff accepted at cycle 510: seen passes 1 error 0xffffffff, expected passes 2 error 0x8aaef214 (CARVE=10 SWIZZLE=1)
    BENCH FAIL: test reset_config_handover seed 1 cycle 504: status for load tag 0xed23 size 8 space 0
      mask 0xffffffff accepted at cycle 496: seen passes 4 error 0x5f9bd8d8, expected passes 4 error 0x5b9bd8d8 (CARVE=10 SWIZZLE=1)
      passes 3 error 0x5b9bd8d8 (CARVE=10 SWIZZLE=2)
    BENCH FAIL: test reset_config_fabric_reset seed 1 cycle 558: status for store tag 0xed21 size 2 space 0
      mask 0xffffffff accepted at cycle 554: seen passes 1 error 0xfebffef5, expected passes 2 error 0x8aaef214 (CARVE=10 SWIZZLE=2)
    BENCH FAIL: test reset_config_back_to_back seed 1 cycle 502: status for load tag 0xed23 size 8 space 0
      mask 0xffffffff accepted at cycle 494: seen passes 4 error 0x5f9bd8d8, expected passes 3 error 0x5b9bd8d8 (CARVE=12 SWIZZLE=2)
    BENCH FAIL: test reset_config_first_request seed 1 cycle 506: status for load tag 0xed21 size 1 space 1
      mask 0xffffffff accepted at cycle 500: seen passes 2 error 0x47683564, expected passes 1 error 0xffffffff (CARVE=10 SWIZZLE=2)

``reset_config`` fails on the frozen RTL at cycles 369 and 494 as before.
On the patched RTL every one of them passes, in cycles:

======================================== =================== =================== ========== ==========
run                                      frozen RTL, 32      frozen RTL, 16      patch, 32  patch, 16
======================================== =================== =================== ========== ==========
``+test=reset_config +seed=1``           fails at 369        fails at 494        805        1,071
``+test=reset_config_last_cycle``        fails at 389        fails at 514        1,143      1,451
``+test=reset_config_handover``          fails at 377        fails at 504        2,481      2,993
``+test=reset_config_fabric_reset``      fails at 432        fails at 558        1,079      1,351
``+test=reset_config_back_to_back``      fails at 376        fails at 502        1,041      1,363
``+test=reset_config_first_request``     fails at 385        fails at 506        947        1,205
======================================== =================== =================== ========== ==========

The new runs take ``+seed=1``. They also passed with seeds 2, 3 and 4 at 32
banks on the patched RTL, as did ``reset_config``, ``core_reset`` and
``fabric_reset``.

In the hand-over run a write that ends at fabric edge 12 after the release
or earlier still comes with the hand-over, and one that ends at edge 13 or
later is applied after the ports have opened, behind an edge with both
ports closed, at both sizes::

    write ending at fabric edge 12 after the release: 0 requests used the values of the reset, 14 the later write
    write ending at fabric edge 13 after the release: 4 requests used the values of the reset, 10 the later write
    write in the hand-over: last request with the old values accepted at cycle 1829, first with the new at 1848

Checks seen to fail
-------------------

Each check added here was run once on an input made to break it:

- The patch step on a patch with one context line changed (``Hunk #1
  FAILED at 1``) and on one whose hunk applies only with an offset
  (``Hunk #2 succeeded at 26 (offset 2 lines)``, then ``does not apply
  cleanly``). Both stop make.
- ``eco-bench-frozen-rtl-32`` given the patched RTL: ``PASS (listed as a
  miss)``, and make fails.
- ``eco-bench-32`` given the frozen RTL: ``reset_config_handover`` fails,
  and make fails.
- STATUS in a core reset, on an RTL copy whose ``core_idle`` resets to 0:
  ``STATUS 0x1 in a core reset, expected CFG_BUSY and CORE_IDLE set``.
- STATUS after the release, on a copy whose ``busy`` stays 0: ``STATUS 0x2
  after the core reset with the ports still closed, expected 0x3``, in the
  fabric reset run. The last-cycle run passes that copy, because the write
  in the reset keeps the fabric side busy on its own.
- A request taken at the third edge, on a copy whose ``request_open``
  resets to 1: ``request or fill taken at the edge that ends the first
  cycle after the core reset``.
- The hand-over run with every later write at gap 0: ``bench: the later
  write reached the core in the hand-over 13 times and after it 0 times,
  both expected``.

Not checked
-----------

The four-state reset check, the scan shift simulation, coverage and the
mutants still run on the frozen RTL only, so the new register is not yet
covered by them. The sign-off command's bench also runs the frozen copy.
Equivalence of a patched netlist and the change on the routed layouts are
left to their own runs.
