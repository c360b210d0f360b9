.. ----------------------------------------------------------------------
.. tile-route-7.rst
.. Tile routed on the committed flow
.. ----------------------------------------------------------------------

=============================================
Run tile-route-7: tile on the committed flow
=============================================

This run took the tile from placement to the final database and its
views on the committed flow, on the partition of run route-5. It
differs from tile-route-6 (``runs/tile-route-6.rst``) as follows:

* each read output keeps a top port buffer, a BUFx12f in SLVT for data
  and strobe alike;
* PC0's register bus registers are held 10 um west of their pins, off
  the partition's clock feed;
* the tree stage's extra TSV hold margin covers the status inputs alone
  (2,464 hold cells in the functional mode and 260 in shift mode,
  against 2,946 and 696);
* the clusters are aimed 25 ps late on the global routes;
* the clock trim levels the partitions' trunk feeds before the clusters.

Detailed routing converged to no violation on 8 threads. The figures
below are those of the stage reports at SS on extracted parasitics
unless stated.

.. table:: Clock figures after routing and after the trim (SS, no derate)

   ==========================================  ============  ============
   Item                                        Routed        Trimmed
   ==========================================  ============  ============
   Partition pin spread                        23.7 ps       10.3 ps
   Log cluster 0, mean against target          541.5, 514.0  532.8, 520.2
   Clusters 2 to 7, mean less target           -10 to +5 ps  -6 to +5 ps
   Top registers, least to largest             481.4, 597.5  499.0, 588.9
   ==========================================  ============  ============

The aim on the global routes brought the clusters east of the notch to
within 10 ps of their targets once routed, against 25 to 40 ps early in
tile-route-6, and the trim closed the partitions' pins to 10.3 ps. The
largest arrivals are still PC0's held register bus registers and the
log cluster 0 registers on the same branch. The tree stage hangs them on
log cluster 0's ungated tree, whose branch to them crosses from the
cluster to x = 64 um on one 44.7 fF wire (76.2 ps at FF for that stage).
The ECO made 40 swaps and left setup at +0.4 ps and hold at +14.8 ps at
SS, hold at -26.8 ps at FF on the scan link into that branch, and five
pins over the slew limit:

.. code-block:: text

   u_log1.u_lane0.write_enable_reg/QN -> u_log0.u_lane0.write_enable_reg/SI   FF   -26.8 ps
   capture clock: clkbuf_1_1_0_log0_direct (44.7 fF) -> clkbuf_2_3__f_log0_direct_twin  76.2 ps

The read window at the tile pins reads -2.5 ps of setup and +0.6 ps of
hold at SS and -2.1 ps at FF, against -5.2 ps with BUFx4 buffers
(tile-route-5) and -1.2 ps without buffers (tile-route-6).

The held registers need a leaf of their own from the tree stage, placed
beside them, so that log cluster 0 keeps its own branch short. That
change has not been run.

Sign-off
========

``signoff run signoff/hci_tile.toml --only timing`` (``-j 3``) gave
these lines for the slack and electrical groups. Every port now has a
top buffer, and setup outside the read window and the read window's
hold pass in both modes:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 5 pins over; worst u_log0.u_lane1.write_data[35]_reg/SI 0.3373 ns (at most 0.32)
   FAIL  slack        31 of 38 items passed
         fail output_setup/func/SS: -0.002521 ns, u_pchan7/rd_lane1_dq[5] to pc7_rd_lane1_dq[5]; 256 of 4762 endpoints miss
         fail output_setup/func/TT: -0.001009 ns; 13 of 4762 endpoints miss
         fail output_setup/func/FF: -0.002137 ns; 144 of 4762 endpoints miss
         fail hold/func/FF: -0.026754 ns, u_log1.u_lane0.write_enable_reg/QN to u_log0.u_lane0.write_enable_reg/SI; 2 of 18127 endpoints miss
         fail hold/shift/FF: -0.026754 ns, same path; 22 of 20112 endpoints miss

The clocks, sdc, constrained and exceptions verdicts of this run, its
layout checks and its DRC had not returned at the time of this record.
``make measure`` gave PASS for the lanes at SS and FF and FAIL for the
flat clock skew at SS (109.9 ps, 97.0 ps at FF); its flat timing and
the scan shift simulation of the final netlists had not finished.

``make measure-flat-timing`` with each copy's exceptions ending at its
own registers read, at SS, -61.0 ps of setup from ``reg_sel[1]_reg``
into ``u_pchan1``'s access select register and down to -26.0 ps on the
TSV status inputs, which carry the tree stage's extra hold cells, and
-0.9 ps of hold on read window bits at the tile pins. Its FF session had
not finished.
