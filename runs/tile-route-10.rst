.. ----------------------------------------------------------------------
.. tile-route-10.rst
.. Tile with the far groups' feed buffer
.. ----------------------------------------------------------------------

==================================================
Run tile-route-10: far groups' feed buffer
==================================================

Run tile-route-10 is the flow of commit 3e888e6: the wires to a log
cluster's far groups hang on a feed buffer beside the cluster's tap
(``runs/tile-route-9.rst``). It reused the placement of tile-route-9,
whose inputs did not change, and ran from the tree stage to GDS on the
views of run route-9. The router ended with no violation.

Result
======

.. table:: tile-route-9 and tile-route-10 (ps, SS, extracted)

   ================================================  ============  =============
   Item                                              tile-route-9  tile-route-10
   ================================================  ============  =============
   Log clusters' skew, global routes                 138.7         68.3
   Top registers' spread, routed, before the trim    128.4         83.6
   Log cluster 0 gated mean against its target       +47.0         +29.7
   Top registers' spread, final                      99.1          53.0
   ``clk_core`` setup / hold, final, SS              +11.8 / +0.1  +9.4 / +10.4
   ``clk_core`` hold, final, FF                      -31.6         +0.1
   Read window at the tile pins, final, SS           -3.0 / +3.1   -3.0 / +3.1
   ================================================  ============  =============

Sign-off
========

``signoff run`` on the tile (8 jobs) passed lock, rebuilt, size,
structure, design, equiv, rtl, coverage, bench, gatesim, crossings,
mutants, grid, placement, lvs, parasitics, corners and macros. The
electrical and drc checks failed only on pending rows that nothing
failed under any more: no pin over the slew limit, and no DRC marker
beyond the rules that stock blocks break in 292 of the die's 1,456
windows. Slack failed on two items::

   fail output_setup/func/SS: -0.003041 ns (at least 0),
        u_pchan4/rd_lane0_dq[19] to pc4_rd_lane0_dq[19]; 1534 of 4762 endpoints miss
   fail hold/shift/FF: -0.00249 ns (at least 0),
        pc1_tsv_rd_lane2[14] to u_pchan1/tsv_rd_lane2[14]; 20 of 20112 endpoints miss

The run was stopped after 67 minutes, in the constraint audit of shift
mode, to free its cores for the sign-off of tile-route-11, so the
clocks, sdc, constrained, exceptions, ir, power and levels checks did
not report on it. Both misses led to the changes of tile-route-11: the
read trim, and a second ECO round in shift mode.
