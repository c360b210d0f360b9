.. ----------------------------------------------------------------------
.. tile-route-5.rst
.. Tile routed with the scan, trunk and grid changes
.. ----------------------------------------------------------------------

==================================================
Run tile-route-5: tile routed with all its changes
==================================================

The tile's scan trees and restitch (run tile-scan-1), the trunk kept on
its rule (run tile-clock-1) and the rebuilt grid (run tile-pdn-1) were
taken through routing together for the first time. Placement, the trees
and both routing stages ran on the partition views of run route-4; the
clock trim, the ECO, the final database and sign-off ran on those of run
route-5, whose clock pin latency differs by 3.0 ps at SS and 1.9 ps at
FF and whose pins and outline are the same.

Run tile-route-4
================

The run of the committed flow, tile-route-4, stopped at global routing,
which ended with two GCells one track over (M4 among the log cluster
nets at (218.9, 71.3) and M6), outside the partition pin rows, after the
three rip-up rounds that the stage allowed. Its tree stage had also
put ``scan_out[23]`` at -106.1 ps in the functional mode at SS:

.. code-block:: text

   u_log7.u_lane3.write_data[63]_reg/QN (SDFHx1_ASAP7_75t_L)   645.9
   hold16402/Y (HB4xp67_ASAP7_75t_R)                           763.6
   ...five wire buffers over 500 um...
   scan_out[23] (out)                                         1155.1
   slack (VIOLATED)                                           -106.1

The hold buffer came from the shift session, for a capture path from
the same flop, and it stood ahead of the branch to ``scan_out[23]``,
which has 400 ps in the functional mode. Hold repair in shift mode now
leaves alone the nets from each ``scan_out`` back to its chain's last
flop (164 nets), and global routing takes 20 rounds.

Stages after routing
====================

Detailed routing converged to no violations in 58 minutes on 8 threads
(peak 13.4 GB). Two stages then act on the routed tile by flavour swaps
alone, each writing its swaps onto a fresh copy of its input:

* The clock trim levels the log clusters on extracted parasitics by the
  flavours of their delay chains. Eleven cells changed, and the largest
  cluster gap fell from 24.6 to 10.3 ps, which took the spread of the
  top's registers from 83.4 to 61.6 ps at SS.
* The ECO, shared with the partition, made 98 swaps. The worst setup at
  SS went from -120.1 to -13.2 ps and the pins over the slew limit from
  34 to 5.

The -13.2 ps path is the register bus into ``u_pchan0``:
``u_reg_bus.u_stage_west.sel_out_reg`` was placed at x = 830 um, beside
``u_pchan6``, and its wire runs 825 um west through six buffers, about
100 ps a stage on the extracted wires. Placement takes it there, and no
swap can bring it back.

Figures
=======

.. table:: Tile figures, tile-route-3 and tile-route-5 (SS unless noted)

   ==============================================  ============  ============
   Item (limit)                                    tile-route-3  tile-route-5
   ==============================================  ============  ============
   Global route overflow                           90            0
   ``clk_core`` flat skew (100)                    125.9         78.7
   ``clk_core`` flat insertion (595)               659.4         542.9
   ``clk_core`` flat skew and insertion at FF      79.4, 429.4   60.9, 364.7
   Capture lane insertion, worst of 32 (150)       165           137.6
   Capture lane skew, worst of 32 (25)             15.6          15.2
   Setup, tile's own paths                         -24.3         +59.9
   Setup, all paths but the read window            -388.6        -13.2
   ==============================================  ============  ============

The clock and lane figures are those of ``make measure-core-clock`` and
``make measure-lanes`` on the final databases of both levels, which pass
at SS and FF. The read launch bits reach the tile pins 3.2 to 14.6 ps
ahead of ``rdqs`` at SS, before uncertainty and derates.

Sign-off
========

``signoff run signoff/hci_tile.toml`` ran in three parts side by side
(timing, layout and DRC, ``-j 3`` each). The timing tool's own reports
give these worst figures:

.. code-block:: text

   func  SS  setup          -13.2 ps   u_pchan0/reg_sel <- u_reg_bus.u_stage_west.sel_out_reg   2 endpoints
   func  SS  output setup    -5.2 ps   pc1_rd_lane1_dq[5]                                       2174 endpoints
   func  SS  output hold     -1.0 ps   pc5_rd_lane3_dq[31]                                      59 endpoints
   func  FF  hold            -4.3 ps   u_pchan1/tsv_status_seq[0] <- pc1_tsv_status_seq[0]      15 endpoints
   shift SS  hold           -25.9 ps   cmd_addr[2]_reg/D <- u_apb.request_addr_q[2]_reg         11 endpoints

The read window at the tile pins adds the top's port buffers to the
partition's arcs. Each is a BUFx4 on 10 fF, and the falling data edge
takes 42.5 ps through it against 35.8 ps for the rising strobe.

The layout part gave PASS for lock, design, equiv, rtl, gatesim, lvs,
power and placement, and FAIL for crossings: the 16 scan inputs that
enter the partitions' chains in the functional mode were not listed.
An entry for them was added to the tile's configuration after this run
and has not been run. The ir, routing, grid and macros results and the
timing part's clocks, sdc and constraint verdicts were not read before
the machine that held the run stopped, and the DRC had drawn 33 of its
292 windows by then. None of those windows showed M4.W.3, M5.W.3, M6.W.2
or M7.W.2; categories outside the partition's own (V7.M8.AUX.2 with
7,110 markers, an unnamed one with 2,310, GCUT.AUX.1, M4.W.5,
V1.M2.EN.2, M2.A.1, V3.M4.AUX.2 and M1.A.1) were seen and not judged.

Flat timing
===========

``make measure-flat-timing`` on both final databases read -197.2 ps of
setup and -333.9 ps of hold at SS, in a session that still applied the
partition's constraints without each copy's lane and core crossing
exceptions, so most of those figures are paths that the partition
itself does not time. Across the boundary it named the register bus
into ``u_pchan0`` (-70.3 ps), ``reg_sel[1]`` into ``u_pchan1``
(-22.0 ps), the TSV inputs into ``u_pchan5`` (-9.0 ps) and the read
window (-4.7 and -3.3 ps). The pairing of the partition's minimum input
delays with what the tile delivers passed. The session now applies the
exceptions to each copy; it has not been run again on this run's
databases.
