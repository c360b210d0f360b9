.. ----------------------------------------------------------------------
.. tile-pdn-1.rst
.. Tile power grid and bump array rebuilt
.. ----------------------------------------------------------------------

==================================================
Run tile-pdn-1: tile power grid and bump array
==================================================

Run tile-route-2 failed the tile's drop check at 12.15% on VDD and
10.2% on VSS against the tile's share of 2.5%, and the deck's maximum
width on M6 (1,057 markers) and M7 (347 markers). This run rebuilt the
grid stage (``flow/tile/pdn.tcl``) and the bump array, and judged both
on the placed tile of the committed partition views
(``make tile-place TILE_PCHAN=handoff``, 4 threads as set in the flow).

Method
======

The sign-off drop check needs the routed tile and its workload, so the
drop was estimated with OpenROAD's ``analyze_power_grid`` on
``build/hci_tile/place.odb``, with the grid removed and built again by
each version of the grid stage. The feed points were those that the
stage writes for sign-off, and M8 and M9 were given 0.01 kohm/um, the
value that sign-off takes. The tile's power on the workload (361.35 mW
at TT, run tile-route-2) was shared out as 9.76 mW for each partition
(run route-2), 2 mW beside the model's own for each log macro, and the
remaining 208.7 mW over the top's cells in proportion to their area.

The grid's DRC was checked with the kit's deck in KLayout on the supply
wiring alone (M4 to M9 and their vias, from the grid stage's database)
in windows over the full height. The old grid was drawn in x = 180 to
340 um, where it shows the failing rules. The final grid was drawn in
x = 100 to 300 and 560 to 760 um, and the step before it (M5 on a
1.8 um pitch) also in x = 0 to 100, 180 to 340 and 880 to 1,034 um.

Causes
======

The drop map of the old grid under this method showed four causes.

* The first row above the partitions was not tied to the grid. The M5
  straps stopped at the partitions' 1 um halo (y = 48.36 um), above the
  row's VDD rail at y = 48.33 um, so that rail was fed along M1 and M2
  from far away. This is the place of sign-off's worst VDD cell
  (place12500 at 213.9, 48.33).
* The register channels between the log macros hold the densest logic,
  fed by one M5 pair every 5.4 um and by stacks to M8 every 8 um.
* The middle bump row (y = 68.7 um) had its pads reaching into the
  notch, so that no bump fed the channel under the notch.
* M8 was cut over the partitions, so nothing spread the current across
  them but their own M6 pins.

The width markers came from the stacks. The M5-to-M8 stacks had nine
rows of cuts under the 1.0 um M8 straps, an M6 landing 0.966 um high, and
the stacks onto the partitions' pins had 12 to 14 columns under the
1.6 um M9 straps, an M7 landing 1.54 um wide.

Fix
===

* M8 and M9 straps of 1.6 um on a pitch of 5.382 um for each rail (the
  partition step over 24), the two rails 2.691 um apart.
* Over each partition an M8 strap of 1.6 um between two pin pairs, one
  rail in every second gap, at least 1.3 um from the stack landings.
* M5 pairs of 0.12 um on a 1.2 um pitch, reaching the first rail above
  the partitions through a partition halo of 0.5 um.
* M5-to-M8 stacks of six rows and partition stacks of four columns of
  cuts at 0.114 um, so that M6 landings are 0.624 um high and M7 landings
  0.630 um wide.
* Bumps on a 50 um grid from (20, 10) um, VDD and VSS alternating, with
  16 um pads, no pad over the notch, and feed points every 2 um along
  each M9 strap under a pad.

The M5 pitch was closed in steps of 5.4, 2.712, 1.8 and 1.2 um. Cuts at
0.078 um (eight rows) and M5 straps of 0.216 um gave 20.0 mV on a
2.712 um pitch, but broke ``V6.M7.AUX.2`` and ``M4.W.3`` in the windows,
which the old grid did not, so they were dropped. Moving the bump array
25 um east changed the worst cell by 0.4 mV.

Results
=======

The tile was then placed again on the grid with M5 on a 1.8 um pitch
(``make tile-place TILE_PCHAN=handoff``), which read 19.9 mV on VDD and
21.1 mV on VSS. The final grid with M5 on a 1.2 um pitch was built on
that placed database, and the analysis reported:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 1.72e-02 V
   Percentage drop  : 2.46 %
   Net              : VSS
   Worstcase IR drop: 1.76e-02 V
   Percentage drop  : 2.52 %

The figures before and after are compared below with the same spread of
power. The old grid was judged on the first placement, and the new grid
on the second.

.. table:: Tile drop and grid DRC, old and new grid

   ======================================  ==================  ==================
   Item                                    Old grid            New grid
   ======================================  ==================  ==================
   Worst cell, VDD                         600 mV (85.8%)      17.2 mV (2.46%)
   Worst cell, VDD, first row excluded     61.9 mV             17.2 mV
   Worst cell, VSS                         58.6 mV (8.4%)      17.6 mV (2.52%)
   Worst partition, VDD / VSS              32.2 / 34.5 mV      14.5 / 15.4 mV
   Worst log macro, VDD / VSS              33.9 / 36.9 mV      11.6 / 13.4 mV
   Cells above 17.5 mV, VDD / VSS          18,588 / 17,782     0 / 4
   M5 resource, global route at placement  2,159,039 (32.0%)   1,654,854 (37.9%)
   Global route overflow, extra passes     0, 10               0, 12
   Bumps, VDD / VSS                        30 / 29             30 / 29
   ``M6.W.2`` / ``M7.W.2``, x 180 to 340   626 / 296           0 / 0 (1.8 um M5)
   ``M6.W.2`` / ``M7.W.2``, other windows  not drawn           0 / 0
   ======================================  ==================  ==================

The windows of both grids also hold ``V4.M5.AUX.2``, ``V5.M6.AUX.2``
and ``V7.M8.AUX.2``, which the old grid broke as well and which
sign-off did not list in run tile-route-2.

What remains
============

Four VSS cells still exceed the tile's share by up to 0.1 mV, in the
log registers beside the notch's east edge (x = 244 um, y = 49 um), and
the worst cells of both rails sit in the register channels of logs 0
and 1 there, where no grid stands over the notch to the west. Over most
of the tile the drop is 5 to 10 mV.

The figure rests on the assumed spread of the top's power. With the
timer's default activities in its place (scaled to the same total), the
grid with M5 on a 1.8 um pitch read 76.4 mV in the cluster of test-port
buffers at the middle of the north edge, and 26.1 mV elsewhere. Neither the sign-off
drop check nor its DRC has run on a routed tile with this grid, and the
committed abstract ``handoff/hci_tile.lef`` still holds the old M9
supply pins until the hand-off views are built again.
