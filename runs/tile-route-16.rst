.. ----------------------------------------------------------------------
.. tile-route-16.rst
.. Sign-off of run tile-route-15, and the register bus delivery bound
.. ----------------------------------------------------------------------

=====================================================================
Runs tile-route-15 and tile-route-16: TSV margin, register bus bound
=====================================================================

Sign-off of run tile-route-15
=============================

Run tile-route-15 (``runs/tile-route-14.rst``) timed the TSV read and
status inputs' setup 10 ps tighter in the tree stage's functional
repair. Its views were built with ``make handoff`` and its sign-off was
started with ``-j 7 --record``, the pending row of the TSV input still in
place. It was stopped after the corners check (2,625 s), once run
tile-route-16 had superseded it, so DRC, IR, power and the checks after
them did not run on it. Its slack check read:

* ``setup/func/SS``: nothing failed under the pending row of the TSV
  input (the check asks for the row's removal);
* read window: setup -2.0 ps (415 of 4,762 endpoints) and hold -1.9 ps
  (963) at SS, as in run tile-route-14.

Register bus delivery bound (run tile-route-16)
===============================================

The flat timing of run tile-route-14 found ``u_pchan6``'s register bus
delivered 24.6 ps after the partition's mean register arrival at FF,
against the 25 ps that the partition's constraints state. The tree
stage's bound on the log read data (the earliest arrival at FF, without
the derates, at least the stated delay plus 5 ps after the partition's
``clk_core`` pin plus the view's late clock tree path) now covers the
register bus inputs too, at 30 ps. In run tile-route-16, repeated from
the tree stage on run tile-route-15's tree::

   Log read data: 1 pins short of 15.0 ps after clk_core plus the late view latency (153.6 ps at FF), up to 0.3 ps
   Register bus: 25 pins short of 30.0 ps after clk_core plus the late view latency (153.6 ps at FF), up to 11.9 ps
   Register bus, round 0: 25 hold cells, 0 pins still short, up to 0.0 ps

The 25 HB1 hold cells moved the legalized placement, and the routes
after it. The final report at SS read +3.5 ps of setup on ``clk_core``'s
own paths and -2.9 ps over all paths, hold +8.4 ps; at FF hold +1.0 ps.
The read trim gave -2.0 to -1.6 ps.

The TSV input again
===================

The -2.9 ps was another TSV input, ``pc6_tsv_rd_lane3[9]`` into
``u_pchan6``, whose pin saw 119.5 ps of slew at SS (sign-off read
-2.9 ps on it too)::

   440.0  976.0 v input external delay
     1    0.9   15.5    1.9  977.9 v pc6_tsv_rd_lane3[9] (in)
     1   22.3   59.1   33.7 1011.6 v input3657/Y (BUFx4_ASAP7_75t_SL)
               112.4   33.3 1044.9 v u_pchan6/tsv_rd_lane3[9] (hci_pchan)
   ...
                      -64.6 1041.9   library setup time

``scripts/tsv_input_probe.tcl`` on the routed database read all 2,152 TSV input pins of the
partitions at SS and FF: at SS 1 pin below 0, 3 below 10 ps, 46 below
20 ps, pin slew up to 157 ps (median 43.6 ps); at FF no setup below
190 ps, hold at least 15.1 ps, and 47 ps or more of hold on the pins of
high slew. The partition was closed with a BUFx4 driving its pins
(about 20 ps of slew), and its view asks 64.6 ps of setup at this pin's
slew against about 31 ps at 20 ps. The one-off margin of run
tile-route-15 moved the miss from pin to pin; the cause is the pin
slew, and run tile-route-17 (``runs/tile-route-17.rst``) acts on it.

Sign-off of run tile-route-16
=============================

``signoff run signoff/hci_tile.toml -j 7 --record`` with the TSV row
removed from the pending list before the run: SIGNOFF FAIL, 29 checks
passing (clocks, electrical, DRC, LVS, IR among them), slack failing::

   fail setup/func/SS: -0.002946 ns (at least 0), pc6_tsv_rd_lane3[9] to u_pchan6/tsv_rd_lane3[9]; 1 of 18112 endpoints miss
   fail output_setup/func/SS: -0.001977 ns, u_pchan2/rd_lane0_dq[48] to pc2_rd_lane0_dq[48]; 413 of 4762 endpoints miss [open]
   fail output_hold/func/SS: -0.001831 ns, u_pchan5/rd_lane2_crc[7] to pc5_rd_lane2_crc[7]; 957 of 4762 endpoints miss [open]

Cell area 4,242.3 um2 in sign-off. Its flat timing, lane report and
scan simulation were not run; run tile-route-17 followed from the tree
stage.
