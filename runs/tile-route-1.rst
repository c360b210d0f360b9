.. ----------------------------------------------------------------------
.. tile-route-1.rst
.. First tile clock trees, routing, GDS and sign-off
.. ----------------------------------------------------------------------

===================================================
Run tile-route-1: tile routed to GDS and signed off
===================================================

The tile was placed again on the views of the routed partition (run
route-2), with the stage figures of tile-place-3, then taken through its
clock trees, repair in both modes, routing, final database and GDS by
``make tile-final``, and judged by a full ``signoff run
signoff/hci_tile.toml``. Detailed routing was stopped after three
router iterations (``TILE_ROUTE_ITERATIONS=2``, the index of the last),
because the first iteration over the whole tile took 13 to 20 minutes
on 8 threads and the pass had to reach sign-off. The routed database
therefore still holds router violations.

Clock trees
===========

The ``clk_core`` trunk runs from the north pin to eight partition taps
and eight log cluster taps, on a double-width, double-spacing rule, and
the top's registers are balanced to the partition's late latency from
the views (315 ps at SS, 188 ps at FF). Log macro clock pins hang on
buffers of their own beside each cluster's feed. Figures are from
placement parasitics, without derates (``reports/cts_*_clocks.txt``).

.. table:: Tile clock tree after the tree stage

   ============================================  ===============  ===============
   Item (limit)                                  SS               FF
   ============================================  ===============  ===============
   Trunk taps, spread                            35.5             not read
   Partition ``clk_core`` pins                   425 to 445       292 to 313
   Top registers, least / mean / largest         754 / 777 / 842  472 / 490 / 547
   Skew over the top's registers                 88.0             75.9
   Skew over the tile, partitions by view (100)  165.2            108.7
   Insertion, largest (595)                      842              547
   ============================================  ===============  ===============

The trunk alone takes 430 ps to the partition pins at SS, against the
245 ps that the specification leaves it, so insertion from the tile pin
misses by about 250 ps and the tile skew by 65 ps. Log cluster 1 ends
60 ps above its target.

Repair added 3,405 functional and 236 shift-mode hold buffers. Timing of
the tile's own paths after the tree: setup -122.0 ps at SS (scan outputs
in functional mode), +74.7 ps at FF, hold +19.1 ps at SS and +6.0 ps at
FF.

Routing
=======

Global routing ended with 127 overflows, all in the GCell rows under the
partitions' north edges (``route.tcl`` checks this and stops on any
overflow elsewhere). Those rows lie wholly under the partition
obstruction, where the north pins stand, and a probe showed that moving
the grid origin does not move them. The router took the double-spacing
rule off some trunk nets while it tried to clear them.

Detailed routing ran three iterations and left 455 violations (7,444,
720 and 455 after iterations 0, 1 and 2, 46 minutes in all). The
antenna check found none, as the kit has no antenna rules. The tile
layout is in ``runs/hci_tile_final.png``.

After routing, from extracted parasitics (``reports/final_*_clocks.txt``):

.. table:: Tile clock tree after routing

   ============================================  =============  =============
   Item (limit)                                  SS             FF
   ============================================  =============  =============
   Partition ``clk_core`` pins                   312 to 379     214 to 276
   Skew over the top's registers                 141.5          139.9
   Skew over the tile, partitions by view (100)  215.6          171.3
   Insertion, largest (595)                      780            532
   Own paths, setup WNS                          -25.6          +151.1
   Own paths, hold WNS                           -7.6           -25.6
   All paths, setup / hold WNS                   -183.3 / -8.6  +41.7 / -29.7
   ============================================  =============  =============

The trunk's spread at the partition pins grew from 20 to 67 ps in
routing, where the rule came off some of its nets, and that spread
reaches the hold of the paths between the top and the partitions.

Sign-off
========

The whole run was started as two invocations side by side, every check
but DRC in one (``--record``, 6 cores) and DRC alone in the other, since
DRC takes most of a top's run. When the pass landed, 60 minutes later,
these groups had finished:

.. code-block:: text

   PASS  lock, rebuilt, size, design, equiv, rtl, bench (48 of 48),
         coverage, placement, gatesim (22 of 22), mutants, power (37 of 37)
   FAIL  structure    5 of 7 items passed
         fail constant_output: 16 constant outputs (apb_prdata[31:16])
         fail unread_input: 23 unread inputs (apb_paddr[1:0], apb_pwdata[31:16], apb_pstrb[3:2], apb_pprot)
   FAIL  crossings    9 of 10 items passed
         fail unlisted/func: 128 crossings with no [[crossing]] entry:
         u_pchan0.scan_out[15] (pc0_wdqs3) to u_pchan1.scan_in[15] (clk_core) ...

The grid, routing, LVS, parasitics, timing (slack, clocks, electrical,
sdc, constrained, exceptions, corners), IR and DRC groups had not
finished, and their figures are not known. The structure and crossings
failures are configuration: the unused APB bits of the 16-bit registers
are now listed under ``[[allow]]``, and the scan links, which carry data
only in shift mode, as a crossing of scheme "other". Neither change has
been run since.

The project's own scripts ran on the routed tile (``make measure``):

.. code-block:: text

   measure-lanes tile_SS: RESULT FAIL (32 failed)     capture insertion 157 to 165 ps
   measure-lanes tile_FF: RESULT PASS
   measure-core_clock tile_SS: RESULT FAIL (2 failed) FAIL skew 178.1 over 100.0, FAIL insertion 779.9 over 595.0
   measure-core_clock tile_FF: RESULT FAIL (1 failed)
   measure-flat_timing tile_SS: RESULT FAIL (2 failed) setup -446.0, hold -521.2

The read window at the tile pins is within +-45 ps on nominal arrivals
(-7.0 to +25.1 ps at FF), so its sign-off miss is that of the partition.
Across the partition boundary, flat timing shows the scan inputs into
PC0's scan flip-flops in functional mode (-220 ps), the core reset into
PC7 (-191 ps) and hold on the TSV read inputs (-22.6 ps). The shift
simulation of all 24 chains passes on the final netlists of both levels
(``make scan-sim-tile SCAN_SIM_STAGE=final``).
