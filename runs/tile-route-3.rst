.. ----------------------------------------------------------------------
.. tile-route-3.rst
.. Tile with a repeated trunk, routed clean
.. ----------------------------------------------------------------------

===================================================
Run tile-route-3: repeated trunk, tile routed clean
===================================================

The tile of run tile-route-2 missed its clock targets because the trunk
took 315 to 383 ps to the partition pins and the top's registers were
levelled by chains of up to ten BUFx2. This run rebuilt the tree stage
on the same stitched placement and took it to GDS with ``make
tile-final``. Its timing was judged by ``signoff run --only
parasitics,corners,slack,electrical,clocks``; the other sign-off checks
were not run on it.

Changes
=======

* Trunk. The clock mux and its test gate moved from the pin to the
  spine's centre, so that the mux drives no long wire, and the port
  buffer became a BUFx16f. The 258 um spans from the centre to the
  first-level nodes have a repeater halfway, the trunk cells are SLVT,
  and each log cluster is fed from its pair's third-level node through a
  buffer of its own, so that the four loads of each node are alike. The
  double rule covers every trunk net from the port buffer down.
* Top registers. The direct registers' buffer is a cell that the tree
  builder does not use, since it left a net driven by one of its own
  buffers without a tree (CTS-0105). The delay chains are made of HB1 to
  HB4 cells sized from measured gaps, 36 cells and 16 feeds where about
  90 buffers stood before. Each cluster is balanced to its partition
  pin's arrival plus the view's late latency.
* Repair. ``test_mode`` and ``test_clk`` are released from case analysis
  for the functional ``repair_design``, which now buffers their nets.
  Shift-mode repair gains a setup pass with 400 ps of margin for the
  scan enable.
* Routing. The overflow allowed under the partitions' north edges now
  reaches 2 um down, as the register bus into ``u_pchan0`` dipped to the
  third GCell row (90 overflows, five of them there).

Figures
=======

The tree stage's figures are from placement parasitics and the routed
ones from extraction, all without derates (``reports/cts_*_clocks.txt``,
``reports/final_*_clocks.txt``).

.. table:: Tile clock tree, tile-route-2 against tile-route-3 (ps)

   ============================================  ============  ============  ============  ============
   Item (limit)                                  SS, route-2   SS, route-3   FF, route-2   FF, route-3
   ============================================  ============  ============  ============  ============
   Partition pins at the tree stage              425 to 445    302 to 305    292 to 313    228 to 231
   Partition pins, routed                        315 to 383    250 to 284    217 to 281    189 to 220
   Skew over the top's registers, routed         142.7         110.6         141.2         78.4
   Skew over the tile, partitions by view (100)  216.0         157.4         172.3         94.2
   Insertion, largest (595 at SS)                784           660           536           430
   Own paths, setup WNS                          -27.7         -24.3         +150.9        +143.6
   Own paths, hold WNS                           -9.4          -27.6         -26.8         -38.4
   Hold buffers, functional / shift              3,405 / 236   2,502 / 85    -             -
   ============================================  ============  ============  ============  ============

At the tree stage the top's registers spread over 25.7 ps at SS and the
tile skew was 82.6 ps. Routing undid part of that. The router took the
double rule off all four third-level trunk nets (GRT-0273) and the
spread at the partition pins grew from 3.5 to 33.9 ps, while the
cluster trees, built on placement estimates, came out up to 85 ps apart
once extracted. Hold inside the tile got worse for the same reason.

Global routing left 90 overflows, all under the partitions' north
edges. Detailed routing converged in eight iterations (7,266, 613, 346,
37, 14, 7, 7 and 0 markers) in 32 minutes on 8 threads, with a peak of
13.3 GB. The stage took 42 minutes.

Sign-off timing
===============

``signoff run --only parasitics,corners,slack,electrical,clocks`` on
this run (6 cores) gave, beside passing parasitics and corners:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 37 pins over; worst place12913/A 0.4732 ns (at most 0.32)
   FAIL  slack        18 of 36 items passed
         fail setup/func/SS: -0.3886 ns, scan_in[22] to apb_prdata[5]_reg/SI; 32 of 18133 endpoints miss
         fail output_setup/func/SS: -0.071545 ns, u_pchan7/rd_lane1_dq[47] to pc7_rd_lane1_dq[47]
         fail hold/func/SS: -0.027577 ns, log_rd_data[533]_reg/QN to log_rd_data[469]_reg/SI; 24 endpoints
         fail output_hold/func/SS: -0.023582 ns, u_pchan0/rd_lane3_crc[2] to pc0_rd_lane3_crc[2]
         fail hold/func/FF: -0.038386 ns, log_rd_data[533]_reg/QN to log_rd_data[469]_reg/SI; 48 endpoints
         fail setup/shift/SS: -0.20837 ns, scan_en to reg_addr[1]_reg/SE; 278 of 20111 endpoints miss
         fail hold/shift/FF: -0.0460 ns, u_apb.request_wdata_q[2]_reg to cmd_wdata[2]_reg

Against tile-route-2, buffering ``test_mode`` took the worst slew from
2.53 to 0.47 ns, and the scan enable's miss in shift mode fell from
-304 to -208 ps. The scan input into chain 22 gained 92 ps from the
shorter clock. Hold got worse inside the log clusters, where the leaf
trees came out further apart after routing than the tree stage
estimated.

The project's own scripts on this run (``make measure``):

.. code-block:: text

   measure-core_clock tile_SS: FAIL skew 125.9 over 100.0, FAIL insertion 659.4 over 595.0
   measure-core_clock tile_FF: RESULT PASS (skew 79.4, insertion 429.4)
   measure-lanes tile_SS: capture insertion 156.4 to 164.5 ps (150), skew within 25 ps
   measure-lanes tile_FF: RESULT PASS
   measure-flat_timing tile_SS: setup -380.1, hold -413.1

Not run on this database: the function, layout and DRC checks of
sign-off, and its clock checks, which had not finished when the pass
landed. The layout is in ``runs/hci_tile_final.png``.

During the tree's development, balancing the clusters to the middle of
the view's early and late latency gave 66.8 ps of tile skew at the tree
stage against 84.0 ps, but 262 more functional and 13 more shift-mode
hold buffers, so the late latency was kept.
