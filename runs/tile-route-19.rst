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

A second round on the new wires, which gives the few bits still short
another entry and routes them again, was not run.
