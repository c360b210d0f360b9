.. ----------------------------------------------------------------------
.. tile-clock-1.rst
.. Tile trunk rule kept through global routing
.. ----------------------------------------------------------------------

=====================================================
Run tile-clock-1: trunk rule kept, clusters levelled
=====================================================

Run tile-route-3 missed the tile's ``clk_core`` targets at SS (flat skew
125.9 ps, insertion 659.4 ps) after the global router took the trunk's
rule off its third-level nets (GRT-0273) and the cluster trees, balanced
on placement estimates, came out up to 85 ps apart once extracted. This
run rebuilt the tile from synthesis on the committed partition views
(``TILE_PCHAN=handoff``), took it through a new global route stage and
routed it once (``make tile-route``, detailed routing on 6 threads).
The final stage, the GDS and sign-off were not run.

Changes
=======

* Trunk rule. The router takes the rule off a net that crosses an edge
  still overflowed after its iterations. The third-level nets ended on
  the partition clock pins, inside the GCell row under each partition's
  top edge, which keeps overflow by design. Each partition pin now takes
  a buffer 4 um above that edge (``pchan<N>_feed``), so the rule stops
  outside the row. The global route stage fails when the router's log
  names a removed rule (``tile-groute-selftest`` shows the reader
  failing on a case log).
* Trunk width. The rule is now triple width with double spacing. A
  double width is an even multiple of the least width, which the deck
  rejects at exposed wire ends (``M4.W.3`` and ``M5.W.3`` in
  tile-route-2).
* Wide leaves. Every ``clk_core`` tree net whose sinks span more than
  50 um (width plus height) gets a twin of its driver on the same
  parent, which takes half of the sinks. Nine
  nets were split, among them the register bus stage's leaf
  (``clknet_2_2__leaf_log0_direct``, 15 sinks over 64 um).
* Global route stage. Global routing moved from ``route.tcl`` to
  ``groute.tcl``, which then measures the clusters on the global routes
  and resizes the same delay chains as the tree stage (a plain buffer
  being allowed as the smallest size), with an incremental global route
  after each round. Detailed routing reads ``groute.odb`` and takes its
  thread count from ``TILE_ROUTE_THREADS``.

Global route
============

Global routing ended with one overflow, in a partition pin row, and no
rule was taken off:

.. code-block:: text

   Total         12559486       1413317           11.25%             1 /  0 /  1
   Trunk nets that kept the clock_trunk rule: 11 (clk_core_root net9323 trunk_center_clk13562 ...)
   Round 0 cluster5   3,3,2        to 2,2,2        gap  -26.6 to    3.6 ps
   Round 0 direct0    1            to 0            gap  -18.7 to   -7.8 ps

On the global routes the clusters stood 17 to 30 ps later than their
targets, and levelling brought all eight within 7 ps. Detailed routing
converged in five iterations (7,990, 637, 363, 35 and 0 markers) in
51 minutes, with a peak of 11.9 GB. The stage took 56 minutes.

Figures
=======

Tree-stage figures are from placement parasitics, global-route figures
from the global routes, and routed ones from extraction, all without
derates (``reports/cts_*_clocks.txt``, ``reports/groute_clocks.txt``,
``reports/route_*_clocks.txt``). The tile skew and insertion take each
partition's registers at its pin plus the view's early and late
latency (252.1 and 315.2 ps at SS, 146.7 and 188.3 ps at FF).

.. table:: Tile clock tree, tile-route-3 against tile-clock-1 (ps)

   ============================================  ===========  ===========  ===========  ===========
   Item (limit)                                  SS, route-3  SS, clock-1  FF, route-3  FF, clock-1
   ============================================  ===========  ===========  ===========  ===========
   Partition pins at the tree stage              302 to 305   317 to 320   228 to 231   232 to 234
   Partition pins on the global routes           -            265 to 273   -            -
   Partition pins, routed                        250 to 284   267 to 331   189 to 220   196 to 256
   Skew over the top's registers, routed         110.6        107.6        78.4         93.4
   Skew over the tile, partitions by view (100)  157.4        127.4        94.2         101.1
   Insertion, largest (595 at SS)                660          646          430          444
   Own paths, setup WNS                          -24.3        -4.5         +143.6       +142.5
   Own paths, hold WNS                           -27.6        -23.4        -38.4        -37.3
   ============================================  ===========  ===========  ===========  ===========

At the tree stage the tile skew was 82.2 ps at SS and 44.2 ps at FF,
and on the global routes 83.8 ps at SS. Once routed, the top's
registers lie within the span of the partitions' registers at both
corners, so the tile skew is the spread of the partition pins (64.3 ps
at SS, 59.5 ps at FF) plus the partition's own spread (63.1 and
41.6 ps). The routed clock pin slew at TT, read in a
session on the routed database with the SS extraction, is at most
41.0 ps, with no pin over 60 ps.

Cause of the remaining miss
===========================

The global router put the trunk on M4 and M5, the lowest of the clock
layers, and the detailed router then stepped the triple-width M4 wires
down to M2 and M3 wherever a track was blocked. The west half crosses
the channel under the notch, which carries PC0's log buses, and its
nets came out slowest:

.. code-block:: text

   trunk_l1_0_clk13558        M2:4.2 M3:9.6 M4:254.1 M5:7.0 vias 85
   trunk_l1_1_clk13559        M3:0.9 M4:258.3 M5:0.2 vias 14
   trunk_l2_0_clk13554        M2:10.8 M3:29.0 M4:119.7 M5:4.8 vias 116

The wire from ``trunk_l1_0`` to the pair-0 node took 43.7 ps against
17 to 19 ps for the other three nodes, and the pair-0 pins arrived at
321 and 331 ps against 267 to 289 ps for the others. The global route
estimate showed 8 ps of spread, because it sees neither the steps nor
their vias.

The estimates also placed the clusters too late. From the partition pin
to the mean of cluster 5's registers, with the same chain, placement
parasitics gave 321 ps, the global routes 342 ps and extraction about
302 ps. Levelling on the global routes therefore cut too much, and the
clusters came out 13 to 43 ps ahead of their targets once extracted.
The tile skew did not suffer, because the clusters stayed within the
partitions' span, but levelling must be done on extracted figures.

A probe global route on the same database, outside the flow, gave the
trunk alone the clock layer range M6 to M7, with the other clock nets
routed as signals. The trunk's runs then took M6 and M7, the partition
pins spread over 6.5 ps on the global routes (245.7 to 252.2 ps), and
global routing left 38 overflows, 37 of them on M6. The next run should
keep the trunk on M6 and M7 with those overflows cleared, and level the
clusters on extracted parasitics after routing.

Not run or not checked
======================

* The flat skew and insertion of ``make measure-core-clock`` need the
  routed partition's netlist and parasitics, which this build did not
  have. All figures above take the partitions by their view.
* Sign-off was not run, so the DRC markers ``M4.W.3`` and ``M5.W.3`` are
  not checked by the deck. In the routed database, traced from its DEF,
  the trunk's wires are 72 nm wide on M4 and M5 and no wire or patch on
  M4 to M7 has a width of an even multiple of the least width. Edges of
  merged shapes were not judged.
* The final stage, GDS and hold repair after routing were not run.
  Functional and shift repair ran before the global route stage only.
