BANBURY-SMEM integration notes
==============================

BANBURY-SMEM is delivered as one hard block, ``smem_top``, that sits in the
SM floorplan between the register file to the north and the L1 tag and miss
unit to the south. This page lists what the SM integrator needs: views,
clocks and resets, pin sides and orders, power, and the timing at the
boundary. The ports are defined in ``doc/interface.rst``.

Views
-----

``make signoff`` builds every view from a clean checkout into ``build/``:

============================= ==================================================
view                          file
============================= ==================================================
GDS, merged with partitions   ``build/pnr/smem_top/final.gds``
abstract                      ``build/pnr/smem_top/smem_top.lef``
timing, per corner            ``build/pnr/smem_top/smem_top_{slow,typical,fast}.lib``
netlist                       ``build/signoff/smem_top/layout/final.v``
parasitics                    ``build/signoff/smem_top/parasitics/CORNER.spef``
constraints                   ``constraints/smem_top.sdc`` (modes func, shift)
pin order                     ``build/pnr/smem_top/pin_order.csv``
============================= ==================================================

The partitions' own views (``smem_bank_group`` and ``smem_collector``) come
in the same form under ``build/pnr/PARTITION/``. The views are not built yet
for this release: the flow ends at placement (``README.md`` says what is
open).

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) enters on the south edge under the top core, and
``HCLK`` (500 MHz, asynchronous to ``core_clk``) on the west edge. In scan
shift both run at 100 MHz with ``scan_en`` and ``test_mode`` high. The block
synchronizes both resets itself. Hold ``core_rst_n`` and ``HRESETn`` for at
least three cycles of their clocks. Either domain may be reset alone at any
time; the specification says what survives.

Pin sides
---------

========================================= =====================================
ports                                     edge
========================================= =====================================
``req_*``, ``fill_*``, ``core_clk``,      south, under the top core
``core_rst_n``
``st_*``, ``wb_*``                        north, over the collector
``H*``, ``stat_*``, ``scan_*``,           west end
``test_mode``, ``scan_en``
========================================= =====================================

The register-file team gets the north pin order and the L1 team the south
pin order from ``pin_order.csv`` (port, edge, layer, position in um from the
die origin). Wide buses are laid in bit order from west to east, with the
writeback and store data bits of lane L above the collector's column for
that lane's fragment SRAMs.

Power
-----

The top grid runs on M7 to M9, with straps on M8 and M9 fed from the bump
array above the block. The partitions' supplies are on M6. The static drop
budget is 3% per rail, split as 1% inside each partition and 2% in the top
grid. The SRAM power taken for it is 1.5 mW per bank SRAM and 1.0 mW per
fragment SRAM.

Timing at the boundary
----------------------

The port budgets are the specification's: request 450 ps, store data 500 ps
and fill 550 ps of input delay; writeback 450 ps and pass status 400 ps of
output delay; AHB-Lite 1.0 ns both ways on ``hclk``. Every budget counts from
the mean clock arrival at the block's registers, so the SM's clock tree must
deliver ``core_clk`` at the block's pin with the insertion delay given in the
timing view. Every output comes from a register, gated only by the
synchronized reset, and every input enters a register.
