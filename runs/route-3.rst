.. ----------------------------------------------------------------------
.. route-3.rst
.. Partition routed with the read launch branch
.. ----------------------------------------------------------------------

=========================================================
Run route-3: partition routed with the read launch branch
=========================================================

``make pchan-route`` ran from synthesis through the new clock tree stage
and routing. Detailed routing converged to no violations in about
35 minutes on 4 threads. The run was judged on the route stage's own
reports at SS and FF (extracted parasitics, one corner a session) and on
an electrical check of the routed database. It was not signed off,
because the findings below needed a new tree and route.

Changes since route-2
=====================

* The launch registers, ``rd_valid``, the four launch gates and the
  ``rdqs`` gate hang on a branch of their own from the partition's
  clock mux (``read_launch_node``), ahead of the core tree. Each launch
  bit's register, inverter and port buffer stand fixed in a column over
  its pin, and each lane's gate is sized to level the lanes.
* The core tree was rebuilt shallower. Entry gates, clock muxes and tree
  buffers are SLVT, and the tree buffers under the entry gates were
  taken out.
* The launch gate enable is a buffered tree.
* The register bus and the log read inputs take minimum input delays of
  25 ps and 10 ps, from what the tile's registers deliver.

Figures
=======

Clock figures are without derates, from the route stage reports
(``build/hci_pchan/reports/route_*_clocks.txt``).

.. table:: Clock trees, route-2 and route-3

   ======================================  ===========  ===========  ===========
   Item (limit)                            route-2 SS   route-3 SS   route-3 FF
   ======================================  ===========  ===========  ===========
   ``clk_core`` core tree insertion (350)  337          259.1        162.9
   ``clk_core`` core tree skew (55)        43.4         36.5         25.9
   Lane tree insertion, worst (150)        162.1        133.2        84.4
   Lane tree skew, worst (25)              15.6         15.4         13.6
   ``rdqs`` group registers, spread        12.9         24.3         26.3
   ======================================  ===========  ===========  ===========

The read window improved from -51.7 ps of setup and -17.7 ps of hold at
SS (route-2) to the figures below, before any trim.

.. code-block:: text

   Ports           Setup slack   Hold slack   Earliest bit     Latest bit
   lane0                  -5.5         -9.2          -46.2           23.8
   lane1                  -5.5         -8.6          -45.6           23.8
   lane2                 -10.4        -13.4          -50.4           28.7
   lane3                   2.4        -11.4          -48.4           15.9

Findings
========

* Launch spread. At the tree stage the launch registers spread 10.9 ps
  at SS. Routed, each lane's gate net of 72 registers reads 10.5 to
  24.3 ps from the gate output to its nearest and furthest register, so
  no strobe position serves both sides of lane 2. The trim stage was
  given a second part that levels each bit by the flavours of its own
  register, inverter and port buffer. On this database, summed setup and
  hold per bit at SS lie between -1.2 and +5.6 ps, which bounds what any
  levelling and centring can reach.
* Slew. The routed database read 561 ps at SS on the clock mux select
  (one INVx1 of ``test_mode`` driving the five muxes across the
  partition, which repair leaves alone beside clock cells), 454 ps on
  ``lane_open`` into the four lanes' synchronizers and up to 356 ps on
  lane scan outputs. The select inverter is now an INVx4, and design
  repair runs with a 20% slew margin.
* Setup. ``log_rd_data`` into the write sender missed by 37 ps at SS
  behind an HB4 hold buffer (150 ps at SS) that hold repair had put in to
  win a few picoseconds at FF. Hold repair no longer runs with
  ``-allow_setup_violations``.

These went into run route-4.
