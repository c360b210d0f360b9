.. ----------------------------------------------------------------------
.. tile-route-23.rst
.. Tile test clock levelled on the routed wires, sign-off of both modes
.. ----------------------------------------------------------------------

==========================================================================
Run tile-route-23: test clock levelled on the routed wires
==========================================================================

Run tile-route-23 took the tile of run tile-route-22 from its functional
ECO stage on (build cache of that run, stages redone only where their
inputs' content changed), at commit 9589368, on 15 cores. It adds two
stages between the functional and the shift ECO stages, writes the
tile's views of both modes and runs the tile's full sign-off. The
partition is that of tile-route-22 (SIGNOFF PASS).

Shift hold on the routed wires
==============================

The shift ECO stage of tile-route-22 had run for over 30 minutes without
a result when the session ended. On the functional ECO stage's database
and extraction, shift mode at SS and FF read (own timer session, both
corners loaded)::

   min SS endpoints below 2 ps: 1139, worst -56.8 ps  u_log3.u_lane0.write_addr[2]_reg/D
   min FF endpoints below 2 ps: 1781, worst -39.2 ps  u_log3.u_lane1.write_data[36]_reg/D

Every miss but one ran from a partition's log write outputs into its log
lanes. The partition launched them from its ``test_clk`` pin at 332.8 ps
(SS, early derate), while the log lane register was clocked at 803.4 ps
through the core mux and the trunk. Without derates, the tree stage's
placement estimate and the extracted wires give:

.. table:: Shift arrivals at SS, no derate (ps)

   ============================  ==================  ==================
   Figure                        Tree stage estimate  Extracted, routed
   ============================  ==================  ==================
   Partition ``test_clk`` pins   461.9 to 463.4      354.0 to 389.5
   Partition ``clk_core`` pins   548.9 to 551.6      514.9 to 522.1
   Last test branch buffer out   442.5               337.5
   Trunk's second level out      506.5               470.3
   ============================  ==================  ==================

The test branch to the partitions is a repeater chain of BUFx8 cells
with long wires, which the placement estimate reads about 105 ps slower
than the routed wires; the core branch reads 36 ps slower. The
partitions' ``test_clk`` pins therefore ran 47.7 to 87.9 ps early against
their target, and no flavour swap can recover that: the shift ECO was
stopped.

Test trim and test level
========================

The test trim stage (``flow/tile/test_trim.tcl``) sizes a chain of hold
cells ahead of each partition's ``test_clk`` pin in the timer on the
extracted wires, places it beside the pin with every other cell locked,
and routes its 17 nets alone (35 minutes, most of it the router's pass
over the die; 0 markers). The chains were sized with the net ahead of
them at zero wire, so they came out longer than planned, and the
partition's lead fell from 80.2 to 70.6 ps with the pins' new slews. The
test level stage (``flow/tile/test_level.tcl``) then gives each chain
cell the flavour that levels it on the extracted wires, and does the
same for the ``pclk`` root's test chain, a repeater chain of the same
kind, which read 48.7 ps ahead of the core root's registers and missed
shift hold by 9.9 ps on the APB request synchronizer:

.. table:: Gap to target at SS, extracted, no derate (ps; positive: early)

   ==========  ==============  ==========  ==========
   Chain       Before the trim  After trim  After level
   ==========  ==============  ==========  ==========
   u_pchan0    61.5            -4.7        3.5
   u_pchan1    63.1            5.8         -5.6
   u_pchan2    80.7            -9.8        2.3
   u_pchan3    87.9            -4.3        1.2
   u_pchan4    50.4            -6.1        -6.1
   u_pchan5    47.7            -12.1       1.2
   u_pchan6    63.0            -2.3        -2.3
   u_pchan7    56.8            -1.6        -1.6
   pclk root   48.7            48.7        -4.2
   ==========  ==============  ==========  ==========

The shift ECO stage then took 20 swaps and read, in its own session::

   SS   setup    552.4  hold      3.9
   FF   setup   1477.9  hold     -4.4

Sign-off
========

The views of both modes were written from the final database (six
sessions, a corner and a mode each, about 14 to 31 minutes a session
beside the other runs). The tile's models now carry the shift session's
arcs: ``scan_out[0]`` has an arc from ``test_clk`` beside the one from
``pc7_wdqs0``. The LEF is unchanged.

The full sign-off (``signoff run signoff/hci_tile.toml -j 8``, started
at 08:44) had reached these verdicts when the session closed; ir,
routing, drc, levels, goals and record had not ended, so the run has no
verdict line::

   PASS  rebuilt      5 of 5 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  crossings    12 of 12 items passed, 518 s
   PASS  mutants      2 of 2 items passed, 718 s
   PASS  placement    4 of 4 items passed, 2485 s
   PASS  grid         7 of 7 items passed, 2928 s
   PASS  parasitics   3 of 3 items passed, 3285 s
   PASS  electrical   13 of 13 items passed, 3286 s
   FAIL  slack        34 of 38 items passed, 3287 s
           fail hold/shift/TT: -0.001218 ns (at least 0), u_pchan0/log_wr_addr[2] to u_log0.u_lane0.write_addr[2]_reg/D; 1 of 22570 endpoints miss
           fail pending/output_setup/func/SS: nothing fails under the pending row hci_tile:slack:output_setup/func/SS: remove the row
           fail pending/output_hold/func/SS: nothing fails under the pending row hci_tile:slack:output_hold/func/SS: remove the row
           fail hold/shift/FF: -0.004432 ns (at least 0), u_pchan0/log_wr_addr[2] to u_log0.u_lane0.write_addr[2]_reg/D; 15 of 22570 endpoints miss [open: ...]
   PASS  corners      11 of 11 items passed, 3287 s
   PASS  clocks       13 of 13 items passed, 9784 s
   PASS  exceptions   3 of 3 items passed, 9784 s
   PASS  sdc          56 of 56 items passed, 9843 s
   PASS  constrained  19 of 19 items passed, 9847 s
   PASS  power        37 of 37 items passed, 10136 s
   PASS  lvs          7 of 7 items passed, 11897 s

(lock, size, structure, design, rtl, bench, coverage and gatesim pass
too.) The read window at the tile pins is met at SS for the first time:
the worst setup endpoint reads +0.0001 ns (``pc2_rd_lane3_dq[5]``) and
the worst hold endpoint +0.0000 ns (``pc7_rd_lane0_dq[19]``) in the
sign-off's reports (``timing/func/SS/setup.rpt`` and ``hold.rpt``), so
the two pending rows of the window stood on nothing. The margin is nil.
The shift hold misses are partition 0's log write outputs, which the
next run takes up (``runs/tile-route-24.rst``). The constrained check
passes in both modes with both levels' shift arcs, so the scan links
between partitions and the scan ports are timed on ``test_clk``.

DRC with seed 2 (``--only drc --seed 2 -j 3``, beside the other runs)::

   PASS  drc          3 of 3 items passed, 10972 s

Measurements
============

``make measure`` on the final databases (reports ``build/reports``):

* Lanes: pass at both levels and corners.
* Core clock over every ``clk_core`` register: the tile reads 177.8 ps
  of skew at SS and 104.1 ps at FF against 100 ps (insertion 533.9 and
  349.7 ps against 595); the read launch branch runs 356.1 to 423.9 ps
  at SS against the core tree's 474.5 to 533.9 ps, and the core tree
  without the branch reads 59.5 ps at SS and 35.1 ps at FF. The
  partition reads 149.8 and 99.5 ps against 80.
* Flat timing: setup +2.3 ps at SS and +7.7 ps at FF; hold -4.0 ps at
  SS on 2,304 read window paths at the tile pins (TNS -4,905.8 ps) and
  +0.1 ps at FF; the minimum input delays delivered to every partition
  pass.
* Area, SLVT share, pass-through and four-state outputs pass.
* Lane report (``make lane-report HANDOFF_RUN=tile-route-23``,
  ``handoff/lane_report.rst``): no lane over its limits at SS or FF,
  capture insertion up to 136.2 ps at SS.
* Scan shift simulation of the final netlists (``make scan-sim
  SCAN_SIM_STAGE=final``): the tile's 24 chains pass.

Not run or not judged
=====================

* The full sign-off's ir, routing, drc (seed 1), levels, goals and
  record checks, which had not ended when the session closed.
* Flat timing is functional only; shift mode is judged by sign-off on
  the partition's models.
* The test level stage levels the chains at SS only.
