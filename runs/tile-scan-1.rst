.. ----------------------------------------------------------------------
.. tile-scan-1.rst
.. Tile scan ports, test trees and test clock balance
.. ----------------------------------------------------------------------

======================================================
Run tile-scan-1: scan ports, test trees and test clock
======================================================

The tile was placed again from its sources with the committed
partition views (``make tile-place TILE_PCHAN=handoff``), and both
passes below start from that one placement. The first pass stitched
and built the trees with the committed scripts and gives the figures
before. The second ran the stitch, the trees and repair with the
changes below (``make tile-cts TILE_PCHAN=handoff TILE_CTS_AFTER=``
after the stitch) and gives the figures after. Both were judged on
``cts.odb`` at the tree stage, on placement parasitics, in both modes at
SS and FF with OpenROAD's timer. The tile was not routed.

Causes and fixes
================

*Scan ports in functional mode.* The scan pins stand at the middle of
the north edge, and chain 22 began at ``apb_prdata[5]_reg`` near the
east end, so the 400 ps input budget and about 500 um of wire missed by
460 ps at SS. That path was also a ``clk_core`` to ``pclk`` crossing
under the 888.9 ps bound. The pins were not moved, since they are in
the tile's hand-off pin table and abstract. Instead ``scan_en`` is held
at 0 in this mode, so no scan input is ever captured and no scan output
is read. The functional constraints now state a setup false path from
the scan inputs into ``clk_core`` registers and keep the hold checks.
A second false path, from ``clk_core`` registers to the scan outputs,
matched no path on the synthesized netlist that CI checks, where
``scan_out`` is still tied low, and was taken out again, so the scan
outputs keep their 400 ps budget. The stitch
keeps each chain's ends on ``clk_core`` registers, so the APB registers
sit inside chain 22 between two lockup latches and no port path crosses
clocks.

*Scan enable and test mode.* Repair in shift mode had built the
enable's fan-out as a buffer chain (71 buffers on 8 nets, 2.4 ns from
the port at SS before routing), and ``test_mode`` reached the partition
pins through one buffer over 449 um (1.49 ns at ``u_pchan0/test_mode``).
A new stage, ``flow/tile/cts_test_clock.tcl``, runs between the trees
and repair. It builds both nets as trees: leaves of at most 24 loads,
branches of at most 8, one node for each partition column, and a spine
of repeaters from the column under the pins. The select inverter of the
clock muxes moves beside the core mux and gets repeaters to the pclk
mux.

*Test clock balance.* In shift mode the core branch runs through the
trunk and the cluster trees, while the pclk mux and the partitions'
``test_clk`` pins are reached more directly. The stage repeats the two
258 um spans of the test clock tree, gives the test clock gate's long
branch a buffer of its own, and then adds hold cells ahead of whichever
mux input is early. Inside each partition ``test_clk`` and ``clk_core``
pass the same mux and tree, so the partitions' ``test_clk`` pins are
matched to the shift arrival at their ``clk_core`` pins.

*Slew.* Run tile-route-3 left 37 pins over the limit, worst at
``place12913/A``. In this placement ``place12913`` is the far repeater
of a 191 um ``reg_wdata[5]`` net along the partitions' north edges,
driven by a BUFx5 and estimated at 298 ps, against 473 ps after routing
in tile-route-3. The other 36 pins are not named in that run's record
and were not traced one by one. Seven nets into PC0 under the notch, driven by INVx1 over
110 to 127 um, were already over at the tree stage, and
``repair_design`` found but did not mend them. The functional repair
now ends its design pass with ``-max_wire_length 150 -slew_margin 20``,
which mends them by resizing and cuts the long nets.

Figures
=======

The stage's own report (``reports/cts_test_clock.txt``) before repair:

.. code-block:: text

   Group                                  Pins      Least       Mean    Largest
   test_clk, core root registers          4359      765.9      775.2      790.3
   test_clk, pclk root registers            53      769.4      770.4      772.9
   test_clk, partition clk_core pins         8      458.3      460.0      461.8
   test_clk, partition test_clk pins         8      461.9      462.7      463.4

   Delay chain                           Cells   Gap before    Gap after
   core mux test input                       2         85.4          3.1
   pclk mux test input                       3        204.5          6.8

   Net                                   Loads  Buffers
   scan_en                                4434      229
   test_mode                                10       11

The functional repair's design pass and the shift-mode repair, after:

.. code-block:: text

   [INFO RSZ-0034] Found 30 slew violations.
   [INFO RSZ-0037] Found 11 long wires.
   [INFO RSZ-0039] Resized 13 instances.
   [INFO RSZ-0038] Inserted 36 buffers in 24 nets.
   ...
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 57 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 67 hold buffers.

The table compares the two passes on ``cts.odb``. Slack and slew carry
the SDC's derates, and arrivals are read without them. A mean arrival is
that of the top's own registers.

.. table:: Tree stage before and after, placement parasitics (ps)

   ==================================================  ==========  ==========  ==========  ==========
   Item (limit)                                        SS before   SS after    FF before   FF after
   ==================================================  ==========  ==========  ==========  ==========
   Scan port paths, functional setup                   -459.9      not timed   -182.6      not timed
   Failing functional setup endpoints                  2,338       2,320       2,313       2,312
   ``clk_core`` setup WNS, own paths                   -106.5      +20.2       +80.8       +300.1
   ``clk_core`` setup WNS, all paths                   -218.9      -46.2       +39.6       +172.5
   Chain heads from the ``clk_core`` mean (44)         +15.4       +15.8       +12.0       +12.2
   ``scan_en`` setup slack, shift                      +280.0      +1,715.7    +1,081.2    +2,115.1
   ``scan_en`` hold slack, shift                       +76.6       +239.2      +39.3       +145.6
   Top register furthest from the mean, shift (250)    -152.2      +15.2       -78.6       +15.5
   APB registers' mean from the mean, shift            -149.9      -3.3        -76.6       +11.1
   Partition ``test_clk`` after ``clk_core`` pins      +18.6       +4.1        +26.5       +1.2
   Slew violations, functional (320)                   7           0           0           0
   Slew at ``place12913/A``                            298.2       125.1       -           -
   ==================================================  ==========  ==========  ==========  ==========

Before, chain 22 began at ``apb_prdata[5]_reg`` on ``pclk``, which the
chain-head row leaves out. The functional setup endpoints that still
fail are the read window at the tile pins (2,312) and, at SS, the eight
``pc*_tsv_rd_valid`` inputs into the partitions at -39.1 ps. This run
touched neither. Ahead of the shift-mode hold repair, the worst hold
was -131.5 ps on the APB request into its core synchronizer before the
change and -65.4 ps on the core reset synchronizer after it, and the
repair took 85 and 67 hold buffers. The placed cells rose from 22,894 to
23,085. The worst slew left at SS is 276.6 ps at the pclk mux's
functional input, 240 um from the pclk port buffer, where the mux moved
13 um in legalization beside the new delay chain.

Early sign-off check
====================

``signoff run signoff/hci_tile.toml --early build/hci_tile/cts.odb``
judged the constraints. With a first form of the false paths, from every
scan input and to every scan output, and chain 22 still starting at
``apb_prdata[5]_reg``, it failed:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 1091 s
         fail crossings/func: clk_core to pclk: no bound on the paths to apb_prdata[5]_reg/SI
         fail endpoints/shift: 16 endpoints are unconstrained: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more

The false path overrode the crossing's bound, and it left the outputs of
the partition chains, launched on ``wdqs``, untimed in both modes. The
false paths were narrowed to ``clk_core`` and the stitch change above was
made. On this run's database the same command gave:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 979 s
   PASS  constrained  19 of 19 items passed, 981 s
   PASS  sdc          56 of 56 items passed, 994 s

Not checked
===========

The tile was not routed, so every figure above is from placement
parasitics without extraction. The slew margin is sized from one net's
ratio of routed to estimated slew and is not proved. Placement read the
committed functional constraints, and the false paths first act at the
stitch. The scan shift simulation was not run on the new chains,
because it needs the partition's stitched netlist, which this build did
not make. Apart from the early check, sign-off was not run, so the
clocks item (port skew by sign-off's own rule), electrical and slack
after routing are still open.
