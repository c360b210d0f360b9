.. ----------------------------------------------------------------------
.. route-5.rst
.. Partition with the split launch clock
.. ----------------------------------------------------------------------

==============================================
Run route-5: partition with split launch clock
==============================================

``make pchan-final`` ran from the stitched placement of run route-4
through the clock tree stage, routing, the trim, the ECO and the final
database, and ``signoff run signoff/hci_pchan.toml`` ran in full on the
result (``-j 3``, 45 minutes). Detailed routing converged to no
violations on 4 threads.

Changes since route-4
=====================

* Each lane's launch gate drives three BUFx12f buffers, each over a
  third of the lane's columns and 24 launch registers
  (``launch_split_<lane>_<k>``). The gate alone on 72 registers gave
  89.6 ps of clock slew at TT.
* Design repair after the tree cuts every net at 40 um. The 60 um net
  from a write sender register to the CRC logic had 0.341 ns of slew.
* Hold repair in shift mode keeps 9 ps of margin, against 4 ps, since
  routing took 5.7 ps from ``scan_in[10]``'s path.
* The trim takes each lane's three split buffers as one more knob.
* The ECO stage is shared with the tile (its level scripts give the
  databases, constraints and Liberty). It reads the constraints again on
  the extracted wires, because the output budgets count from the mean
  register arrival, which is placed when the constraints are read: read
  first without parasitics, ``log_wr_data[12]`` passed there and missed
  by 6.5 ps in the final report. Launching flip-flops are now swapped
  for setup too, which closed ``log_wr_data[14]`` (-0.7 ps).

Read window
===========

The launch registers now lie within 6.8 ps of each other at SS, against
27.7 ps, and each bit's early and late arrivals lie closer, since the
registers see a sharper edge. Before the trim every lane's setup plus
hold at SS is positive (-8.6 to -18.7 ps in route-4).

.. code-block:: text

   Corner Group      Setup      Hold     Setup      Hold     Setup      Hold
   SS     lane0        9.0      -5.9       9.0      -4.1       1.0       1.2
   SS     lane1       -3.3       2.6      -3.3       6.4      -0.3       1.5
   SS     lane2        1.0       0.6       1.0       3.0       1.4       1.9
   SS     lane3        0.8       1.7       0.8       3.6       1.5       1.3
   FF     lane1       -2.3      23.1      -2.3      24.6      -0.8      22.3
   Worst slack -5.9 ps routed, -0.8 ps trimmed

Lane 1 is the latest lane once routed, and its gate, buffers and
latest bits already have the fastest flavour, so the trim cannot bring
it forward. The tree stage had given it the weakest gate (ICGx4) to
level it with lane 0 on placement parasitics. Run route-6 keeps every
gate at the strongest size.

Figures
=======

.. table:: Partition figures, route-4 and route-5 (sign-off and final reports)

   ======================================  ===========  ===========  ===========
   Item (limit)                            route-4      route-5      route-5 FF
   ======================================  ===========  ===========  ===========
   ``clk_core`` core tree insertion (350)  261.1        255.3        160.5
   ``clk_core`` core tree skew (55)        37.2         35.0         25.1
   Lane tree insertion, worst (150)        131.6        134.5        84.0
   Lane tree skew, worst (25)              16.3         15.2         13.5
   Launch registers, spread                27.7         6.8          6.6
   Read window setup, worst (0)            -5.8         -0.2         -0.8
   Read window hold, worst (0)             -3.4         +1.0         +21.4
   Clock slew at TT (60)                   89.6         passes       -
   Pins over the slew limit at SS          6            0            -
   Hold in shift mode at FF (0)            -1.7         passes       -
   ======================================  ===========  ===========  ===========

The views written from the final database give the tile's window from
the arcs alone as +1.6 ps of setup and +0.3 ps of hold at SS, and +0.5
and +20.3 ps at FF (specification, section 11.3), against -2.9 and
-0.5 ps at SS in route-4.

Sign-off
========

.. code-block:: text

   FAIL  slack        28 of 33 items passed
         fail output_setup/func/SS: -0.000194 ns, rd_lane1_dq[5]_reg/QN to rd_lane1_dq[5]; 3 of 893 endpoints miss
         fail output_setup/func/FF: -0.000806 ns, rd_lane1_dq[3]_reg/QN to rd_lane1_dq[3]; 6 of 893 endpoints miss
   FAIL  clocks       22 of 24 items passed
         fail pending/slew/func/TT: nothing fails under the pending row hci_pchan:clocks:slew/func/TT: remove the row

Every other check passed, and the pending rows of the slew, the
electrical misses and the shift-mode hold were taken out. The lock check
read N/A in this run, which ran from a second checkout without the
locked files beside it; the recorded run of the partition is named in
the sign-off record.

Rebuild on a fresh machine
==========================

The run's build folder was lost with its machine, so ``make pchan-final``
and ``make pchan-views`` ran again from the committed flow on a new
machine, 4 threads a stage. The LEF and the three Liberty views came out
byte for byte equal to those committed from the first run, and the whole
flow took 77 minutes, 48 of them in detailed routing.

.. table:: Stage times of the rebuild (s)

   ==========  =====  ==========  =====  ==========  =====
   Stage       Time   Stage       Time   Stage       Time
   ==========  =====  ==========  =====  ==========  =====
   synth       27     cts         244    trim        297
   place       115    cts repair  123    eco         487
   stitch      21     route       2,871  final, GDS  36
   ==========  =====  ==========  =====  ==========  =====

``signoff run signoff/hci_pchan.toml --record`` then ran in full from
the main checkout (``-j 3``, 40 minutes). Lock, rebuilt views and every
other check passed, and only the read window stands open, as listed:

.. code-block:: text

   OPEN  slack        28 of 30 items passed, 1011 s
         fail output_setup/func/SS: -0.000194 ns (at least 0), rd_lane1_dq[5]_reg/QN to rd_lane1_dq[5]; 3 of 893 endpoints miss
         fail output_setup/func/FF: -0.000806 ns (at least 0), rd_lane1_dq[3]_reg/QN to rd_lane1_dq[3]; 6 of 893 endpoints miss
   SIGNOFF OPEN hci_pchan (not signed off): 27 passed; open: slack; not applicable: frozen, macros, antenna, levels, faults, record

Its figures are those of ``runs/signoff.csv``.
