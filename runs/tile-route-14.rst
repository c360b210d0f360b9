.. ----------------------------------------------------------------------
.. tile-route-14.rst
.. Lockup latches beside their launching flop, slew repair on the global
.. routes and the log read data delivery bound
.. ----------------------------------------------------------------------

=====================================================================
Run tile-route-14: clock slew, scan link slew and log data delivery
=====================================================================

Run tile-route-13 left two checks failing and one flat timing item:

* clocks: 110.1 and 82.6 ps of clock slew at TT on
  ``scan_lockup_23_0/CLK`` and ``scan_lockup_23_1/CLK`` (limit 60 ps);
* electrical: 0.338 ns on ``_8975_/A`` at SS (limit 0.32 ns), a scan
  link from a log lane flop's QN over 26.5 fF of wire;
* flat timing: ``u_pchan7``'s log read data delivered 7.7 ps after the
  partition's mean register arrival at FF, against the 10 ps that the
  partition's constraints state.

Run tile-route-14 rebuilt the tile from the scan stitch stage, on the
same placement and partition views, with three changes.

Causes and fixes
================

Lockup latches. The common stitch places a lockup latch on the flop
that follows it, while the latch is clocked by the flop ahead of it.
Chain 23 changes clock twice (log cluster 7 to the APB registers and
back). A probe of tile-route-13's global routes found
``scan_lockup_23_0`` at (898, 68) um on log cluster 7's write leaf, whose
buffer stands at (984, 56), and ``scan_lockup_23_1`` at (1020, 49) on
the ``pclk`` leaf, whose buffer stands at (899, 53). They read 120.8
and 109.1 ps of slew at SS; no other clock pin was over 69 ps. The
tile's stitch script now places each latch beside its launching flop,
so that its clock is local and the long wire is its output.

Scan link slew. The tree stage's design repair works on placement
estimates. On the global routes net ``_4175_`` read 0.393 ns at
``_8975_/A`` (0.338 ns extracted). The global route stage now reads the
slew limits on the global routes, after the levelling, and buffers each
net over its limit beside its driver for the loads more than 10 um
away, under incremental global routing. Clock nets and nets without a
timed signal in the mode are left alone (in the probe, the clock mux
select ``_4748_``, held by case analysis, read 0.334 ns there and
0.32 ns or less extracted). In this run: 5 pins over on 3 nets, 3
buffers, 0 pins over after.

Log read data delivery. The log read data hold through the partition's
view had +52 ps at FF, so hold repair never acted on them. The tree
stage now holds each ``log_rd_data`` pin of each partition to an
arrival at FF, without the derates, of at least 15 ps (the stated
10 ps and 5 ps of margin) after the partition's ``clk_core`` pin plus
the view's late clock tree path. That latency is the partition's
latest register, never earlier than the mean, so meeting the bound
meets the stated minimum. A short pin gets an HB1 hold cell ahead of
the inverter or buffer that drives it, sized up in rounds. In this
run one pin was 0.3 ps short and took one hold cell (in a probe on
tile-route-13's tree, 60 pins were up to 11.3 ps short and an HB1 each
closed them).

Results
=======

.. table:: Tile of run tile-route-14 against tile-route-13

   ==================================================  =====================  =====================
   Figure                                              tile-route-13          tile-route-14
   ==================================================  =====================  =====================
   Largest clock pin slew, global routes, SS           120.6 ps (lockup)      68.6 ps
   Pins over the slew limit, ECO's extraction, SS      1                      0
   Final report, ``clk_core`` setup at SS, all paths   +1.6 ps                -3.2 ps (TSV input)
   Final report, ``clk_core`` hold at SS / FF          +4.7 / +1.4 ps         +12.7 / +1.0 ps
   Read window at the tile pins, read trim, SS         -2.0 to -1.6 ps        -2.0 to -1.7 ps
   Flat setup, SS / FF                                 +2.3 / +6.5 ps         -1.0 / +6.5 ps
   Flat hold, SS (read window bits) / FF               -4.8 / +0.1 ps         -4.8 / +0.1 ps
   Log read data, least delivered at FF (stated 10)    7.7 ps                 17.4 ps
   Register bus, least delivered at FF (stated 25)     26.1 ps                24.6 ps (``u_pchan6``)
   Flat ``clk_core`` skew / insertion, SS              63.0 / 535.5 ps        62.1 / 536.4 ps
   Capture lanes, insertion / skew at SS               136.3 / 15.9 ps        136.2 / 15.9 ps
   Top's own cells / cell area (sign-off)              40,620 / 4,236 um2     40,597 / 4,238 um2
   ==================================================  =====================  =====================

With log cluster 7 no longer carrying the far latch, it came out of the
tree 19.8 ps earlier on the global routes (mean 518.5 against
538.3 ps), the levelling chain ahead of it grew to an HB4 where
tile-route-13 had cut it to a BUFx2, and the tile's mean register
arrival moved later. The TSV input budgets count from that mean, and
``pc4_tsv_rd_lane3[10]`` into ``u_pchan4``, whose pin sees 119 ps of
slew over the wire from its port buffer (the view asks 63.7 ps of setup
there), reads -3.2 ps at SS. The routed ECO swaps flavours only and
the input buffer is already SLVT.

Sign-off
========

``signoff run signoff/hci_tile.toml -j 7 --record``, with the pending
rows of the read window and the TSV input written before the run:

.. table:: Sign-off of run tile-route-14

   =========  ===================================================================  ======================
   Level      Result                                                               Verdict
   =========  ===================================================================  ======================
   hci_tile   29 pass (clocks, electrical, DRC, LVS, IR among them); slack open    SIGNOFF OPEN
   =========  ===================================================================  ======================

Slack fails three items, all on the pending list::

   fail setup/func/SS: -0.003248 ns, pc4_tsv_rd_lane3[10] to u_pchan4/tsv_rd_lane3[10]; 1 of 18112 endpoints
   fail output_setup/func/SS: -0.001975 ns, u_pchan2/rd_lane0_dq[48] to pc2_rd_lane0_dq[48]; 427 of 4762 endpoints
   fail output_hold/func/SS: -0.001888 ns, u_pchan3/rd_lane2_crc[7] to pc3_rd_lane2_crc[7]; 965 of 4762 endpoints

Clocks (13 items) and electrical pass. ``runs/signoff.csv`` holds the
figures of this run. The partition's sign-off was not run again: its
layout and views are unchanged (views rebuilt byte for byte but for
their header).

``make measure``: lanes, core clock, area, SLVT share, pass-through and
four-state pass; flat timing fails setup by 1.0 ps at SS (the same TSV
input, read 2.2 ps better flat), hold by 4.8 ps at SS on read window
bits (2,096 paths), and the register bus pairing at FF on ``u_pchan6``
(24.6 ps against 25). The lane report (``make lane-report
HANDOFF_RUN=tile-route-14``) finds no lane over its limits at SS or FF.
The shift simulation of the final netlists passes 24 chains of the tile.

Run tile-route-15: TSV input margin (final report only)
=======================================================

Run tile-route-15 repeated tile-route-14 from the tree stage with the
TSV read and status inputs' setup timed 10 ps tighter in the tree
stage's functional repair session alone (input delay 450 ps in place
of 440 ps; hold keeps the constraints' minimum). The repair resized 105
cells where tile-route-14 resized 20. Final report at SS: ``clk_core``
setup +1.7 ps on its own paths and +1.0 ps over all paths (the read
window aside), hold +13.3 ps; at FF hold +1.4 ps. The read trim gave
-1.9 to -1.7 ps. Its sign-off, flat timing and views were not run in
this session, so its figures stand beside tile-route-14's and the
hand-off views are tile-route-14's.
