.. ----------------------------------------------------------------------
.. tile-route-17.rst
.. Repeaters on the TSV inputs of high pin slew
.. ----------------------------------------------------------------------

=====================================================================
Run tile-route-17: TSV input pin slew
=====================================================================

Cause
=====

Runs tile-route-14 and tile-route-16 each missed setup at SS on one TSV
read input into a partition (-3.2 ps on ``pc4_tsv_rd_lane3[10]``,
-2.9 ps on ``pc6_tsv_rd_lane3[9]``), and run tile-route-15 met it by
1.0 ps with a tighter budget in the repair session alone. Each miss was
on a pin reached at 112 to 120 ps of slew. The partition was closed with
its inputs driven by a BUFx4 at the pin (the constraints' driving
cell), about 20 ps of slew, and its view gives setup over the pin's
slew: 64.6 ps at 112 ps against about 31 ps at 20 ps on
``tsv_rd_lane3[9]``. The TSV port buffers stand at the north edge and
drive up to 90 um of wire across the north band.

The slew is the wire's. A first try in this run's tree stage sized the
port buffers up, a step at a time to BUFx12f, on every TSV input pin
over 50 ps on the placement estimate at SS: 1,068 buffers were resized
and 989 pins stayed over 50 ps (about 64 to 78 ps). That stage then
stopped on an error of the timer's parasitics state and was not
continued.

Fix
===

The tree stage now puts a repeater, a BUFx4 of the port buffer's
flavour, halfway between the port buffer and each TSV input pin over
50 ps on the placement estimate at SS, before its setup repair (the
10 ps tighter TSV budget of run tile-route-15 stays). Hold at FF on the
pins of high slew had 47 ps or more in run tile-route-16, and the view's
hold rises as the slew falls. The stage's log::

   Input pins over 50.0 ps of slew: 1068 repeated, 0 left alone, 10 over after: u_pchan2/tsv_rd_lane2[26] (50.2 ps), ...

The rest of the run is tile-route-16's flow: the 25 register bus hold
cells of the delivery bound, 12 pins over the slew limit on the global
routes with 5 nets buffered (0 over after), no overflow.

Results
=======

.. table:: Run tile-route-17 against tile-route-16 (final reports, extracted)

   ==================================================  =====================  =====================
   Figure                                              tile-route-16          tile-route-17
   ==================================================  =====================  =====================
   ``clk_core`` setup at SS, own / all paths           +3.5 / -2.9 ps         +9.9 / +2.2 ps
   ``clk_core`` hold at SS / FF                        +8.4 / +1.0 ps         +12.2 / +1.3 ps
   Read trim at the tile pins, SS                      -2.0 to -1.6 ps        -2.0 to -1.7 ps
   TSV input pins, setup below 0 / 5 / 10 / 20 ps, SS  1 / 2 / 3 / 46         0 / 3 / 11 / 107
   TSV input pin slew, median / largest, SS            43.6 / 157.3 ps        30.4 / 131.3 ps
   TSV input pins, least hold at FF                    15.1 ps                14.3 ps
   ==================================================  =====================  =====================

The worst TSV input is now ``pc4_tsv_rd_lane3[13]`` at +2.2 ps (pin
slew 54.9 ps, view setup 7.2 ps), then ``pc4_tsv_rd_lane2[58]`` at
+2.4 ps, whose pin was under 50 ps on the placement estimate and reads
131.3 ps routed. More pins lie within 20 ps than before, since the
repeaters add a cell delay where the view's setup falls. The TSV figures
come from ``scripts/tsv_input_probe.tcl`` on the routed database at
each corner, one corner a session, with the functional constraints.

Sign-off
========

The sign-off of this flow is that of run release-2 (``runs/release-2.rst``),
which rebuilt it from a clean checkout of commit 25b70c2 into the same
tile views, byte for byte. The tile reads 29 checks passing, slack open
on the read window alone (-2.0 ps of setup on ``pc2_rd_lane0_dq[48]``,
427 of 4,762 endpoints, and -1.9 ps of hold on ``pc3_rd_lane2_crc[7]``,
976 endpoints, at SS), and the record check failing on the cell area
recorded before the repeaters (4,238.4 um2 against 4,342.9 um2). Setup
over every other path at SS is +2.2 ps (``pc4_tsv_rd_lane3[13]``), as
in the final report; hold is +1.3 ps at FF in both modes, and clocks,
electrical, IR, DRC, LVS and routing pass.
