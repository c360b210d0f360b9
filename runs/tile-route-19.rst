.. ----------------------------------------------------------------------
.. tile-route-19.rst
.. Read window trimmed bit by bit, with the changed nets routed again
.. ----------------------------------------------------------------------

=====================================================================
Run tile-route-19: bit-by-bit read trim with an ECO route
=====================================================================

Run tile-route-18 chose a port buffer size and flavour for every read
bit and strobe of the tile, but its routing of the changed buffers'
nets broke into hundreds of thousands of markers. This run found the
cause and made the choice and its routing the read trim stage of the
flow, on the tile of release-2 from its clock trim on.

Cause of the markers
====================

Three small routes on the release-2 database, each stopped after the
first third of the router's first pass, separated the causes:

.. table:: Routing trials on the clock trim database of release-2

   =======================================================  ========================
   Trial                                                    Markers at 20% / 30%
   =======================================================  ========================
   One read net routed again, no swap                       0 / 0
   All 4,624 read port nets routed again, no swap           6 / -
   The same with every read buffer swapped to BUFx12        6 / 12
   The stage of tile-route-18 (extraction in its session)   299,771 / 628,010
   =======================================================  ========================

The stage had extracted the wires in its own session for the timer,
and the router read them back broken. The stage now reads the clock
trim stage's parasitics, which are those of the same wires, and makes
the same choices from them as run tile-route-18 (2,219 of 2,320 buffers
of another size). Its nets' wires are destroyed, every other net's
guides cleared, and the 4,430 nets routed on their first guides::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:41:32, elapsed time = 00:13:44, memory = 15326.38 (MB), peak = 16233.44 (MB)

The stage took 17 minutes on 8 threads. The wire length is 816,781 um
against 816,876 um in release-2.

Results
=======

.. table:: Run tile-route-19 against release-2, final reports (extracted), read window at the tile pins

   =============================================  ==================  ===================
   Figure                                         release-2           tile-route-19
   =============================================  ==================  ===================
   Read window, worst setup / hold at SS          -2.0 / -1.9 ps      -0.3 / -0.2 ps
   Read window, worst setup / hold at TT          +2.6 / +6.2 ps      +4.0 / +6.3 ps
   Read window, worst setup / hold at FF          +3.2 / +10.8 ps     +4.6 / +10.2 ps
   ``clk_core`` setup at SS, own / all paths      +9.9 / +2.2 ps      +9.9 / +2.2 ps
   ``clk_core`` hold at SS / FF                   +12.2 / +1.3 ps     +12.2 / +1.3 ps
   =============================================  ==================  ===================

At SS the window misses in two partitions alone: PC7's setup by 0.3 ps
(0.9 ps in all) and PC2's hold by 0.2 ps; the six others keep +0.0 to
+0.1 ps on both sides. The timer's choice had left -0.02 to +0.12 ps on
the old wires, and the new wires moved a few bits by about 0.3 ps. The
TT figures come from a session at TT on the final database with the
functional constraints, which read +2.6 / +6.2 ps on release-2's, as its
sign-off did.

Second round
============

Run tile-route-20 tried a second round on the trimmed tile: in a
session of its own, the extracted tile gave each bit under 0.1 ps at SS
the palette entry that the timer found best for it, and a second
session made those swaps and routed their nets again. The timer
predicted every partition at +0.09 ps or more but PC7 at -0.04 ps, and
26 of the 33 bits tried took another buffer. On the new wires of their
52 nets the final report read worse than before:

.. table:: Second round at SS, final reports (ps)

   ===================  =============  =============
   Figure               tile-route-19  tile-route-20
   ===================  =============  =============
   PC7 setup / hold     -0.3 / +0.4    -0.0 / -1.0
   PC2 setup / hold     +0.1 / -0.2    +0.1 / -0.3
   Other partitions     +0.0 or more   +0.1 or more
   ===================  =============  =============

A bit's new wires move it by up to about 1 ps against what the timer
read on the old ones, more than the margin that the palette can aim at.
The round was not taken, and its stage is not in the flow.

Sign-off
========

``signoff run signoff/hci_tile.toml -j 8 --record`` on this run's
databases and views (2 h 2 min, beside the run of tile-route-20)
reads::

   SIGNOFF OPEN hci_tile (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, faults, record

The slack check is open on the read window alone, under its two pending
rows::

   fail output_setup/func/SS: -0.000312 ns (at least 0), u_pchan7/rd_lane3_dq[54] to pc7_rd_lane3_dq[54]; 6 of 4762 endpoints miss, by 0.000886 ns in all
   fail output_hold/func/SS: -0.000186 ns (at least 0), u_pchan2/rd_lane3_dq[53] to pc2_rd_lane3_dq[53]; 2 of 4762 endpoints miss, by 0.000189 ns in all

Every other check passed as in release-2b, the rebuilt tile views among
them. The record check is not applicable in a ``--record`` run, which
wrote this run's figures to ``runs/signoff.csv`` (cell area 4,246.2 um2
against 4,342.9 um2, the resized buffers being smaller). ``make measure`` on this run passes everything but flat
hold at SS on the read bits (-4.0 ps on 2,304 paths, against -4.8 ps in
release-2), and the shift simulation passes all 24 chains of the final
netlist. The lane report was not run again, and the committed one is
release 1.1's.

