.. ----------------------------------------------------------------------
.. release-1.rst
.. Release 1.0 build and sign-off from a clean checkout
.. ----------------------------------------------------------------------

===================================================
Run release-1: release 1.0 from a clean checkout
===================================================

Run release-1 is ``make signoff SIGNOFF_CORES=8 SIGNOFF_RUN=release-1``
on a fresh clone of commit 1ea5aef with an empty ``build/``, on 15 cores
and 47 GB. It built both levels from the committed sources, wrote the
views, signed off each level and ran the project's scripts. The figures
of the README and of the integration notes come from this run, and
release 1.0 is cut from commit 1ea5aef.

Against run tile-route-11 the flow has one change: the tile's flavour
swap ECO repairs hold to +1 ps instead of 0 (commit b505005), because
its own extraction read +0.1 ps where sign-off read -0.4 ps in shift
mode at FF. The rebuilt tile is identical, byte for byte, to the same
flow run stage by stage on the routed database of tile-route-11
(``final.odb``, ``final.v`` and the three Liberty views), and the
partition's views equal those of run route-9.

Verdicts
========

.. table:: Sign-off of run release-1

   =========  =============================================================  ======================
   Level      Result                                                         Verdict
   =========  =============================================================  ======================
   hci_pchan  29 checks pass, 5 not applicable                               SIGNOFF PASS
   hci_tile   29 checks pass; slack and record fail (below)                  SIGNOFF FAIL
   =========  =============================================================  ======================

The tile's slack check fails on two items::

   fail output_setup/func/SS: -0.000245 ns (at least 0), u_pchan4/rd_lane0_dq[19]
        to pc4_rd_lane0_dq[19]; 4 of 4762 endpoints miss, by 0.000395 ns in all [open: ...]
   fail pending/hold/shift/FF: nothing fails under the pending row
        hci_tile:slack:hold/shift/FF: remove the row

The first is the read window at the tile pins, on the pending list after
four attempts (tile-route-5, -6, -7 and -11). The second is the pending
row of shift-mode hold at FF, which now passes (+0.46 ps on
``pc0_tsv_rd_lane2[2]``) and had been left in the list by mistake; it was
removed in commit 39eb320. The record check fails because
``runs/signoff.csv`` still held the tile's figures of run tile-route-2
(setup -0.481 ns, hold -0.030 ns, cell area 3,414.6 um2, 17 exceptions
over 4,734 endpoints); the release run gives -0.000245 ns, +0.000401 ns,
3,926.0 um2, and 18 exceptions over 4,758 endpoints.

Every other check of the tile passed, among them DRC over 292 of the
1,456 windows (no marker outside the rules that stock blocks break), LVS
(metal traced to the cells' pins), static drop 2.02% on VDD and 2.11% on
VSS against 2.5%, clocks (``clk_core`` port skew 11.1 ps against
44.4 ps at SS), levels on the partition's PASS of the same run, and
routing.

Times
=====

.. table:: Wall time of make signoff (run release-1)

   ========================================================  ============
   Step                                                      Minutes
   ========================================================  ============
   Partition, synthesis to GDS and views (4 threads)         37
   Partition sign-off (3 cores), beside the tile's flow      22
   Tile, synthesis to GDS, views and hand-off                87
   Tile sign-off (8 cores)                                   101
   ``make measure``                                          18
   Shift simulation of the final netlists                    12
   Lane report                                               2
   Whole run                                                 257 (4 h 17 min)
   ========================================================  ============

Most of the tile's sign-off time beside DRC lies in two of its checks:

* The constraint audit of each mode at SS (about 20 minutes each, one
  process on one thread) searches the paths between every ordered pair
  of the tile's 43 clocks (``clk_core``, ``pclk``, ``test_clk``, 32 write
  strobes and 8 read strobes) twice, on 195,000 cells.
* The routing check re-reads the routed nets and runs the router's DRC
  over the die in strips. Its first tiling gave EOL spacing markers on
  M4 along the strip edges (89 in the first strip, at y = 48.96 um),
  which the second tiling did not repeat. It passed 101 minutes into the
  run, the last check to end.

Both counts follow from the interface and the die, which the
specification fixes, so neither was cut.

Project scripts
===============

``make measure`` ran every check and failed on flat timing alone.

.. table:: Project scripts in run release-1 (ps unless stated)

   ============================  ======================================================  ======
   Script                        Figure                                                  Result
   ============================  ======================================================  ======
   Lanes, partition              capture skew 15.9, insertion 133.4 at SS; launch bits   PASS
                                 3.4 to 15.5 ahead of ``rdqs``
   Lanes, tile                   capture skew 15.9, insertion 136.8 at SS and 85.3 at    PASS
                                 FF; launch bits 5.4 to 18.9 ahead of ``rdqs`` at SS
   Core clock, partition         skew 31.5, insertion 256.0 at SS                        PASS
   Core clock, flat tile         skew 71.5, insertion 555.5 at SS; 68.6, 385.8 at FF      PASS
   Flat timing, SS               setup -33.8 (14 paths), hold -3.0 (1,406 paths)         FAIL
   Flat timing, FF               setup +6.4, hold -5.1 (6 paths)                         FAIL
   Area                          utilization 71.7%, channels 9.72 um                     PASS
   SLVT share                    11.5% partition, 6.1% top                               PASS
   Pass-through                  8 cycles                                                PASS
   Four-state                    no control output unknown after reset                   PASS
   Scan shift, final netlists    16 chains of the partition, 24 of the tile               PASS
   Lane report                   no lane over its limits at SS or FF (32 capture         PASS
                                 lanes, 40 launch groups at both pin sets)
   ============================  ======================================================  ======

The flat timing figures equal those of run tile-route-11, and their
causes stand in runs route-10 and tile-route-12.

Not run or not judged
=====================

* The tile's record check could not pass in this run (above). A run of
  the tile's placement, slack and exceptions checks with ``--record``
  on the same databases (``signoff run --only
  placement,slack,exceptions --record``, 10 cores, 53 minutes) renewed
  ``runs/signoff.csv``. It read placement and exceptions PASS and slack
  OPEN, failing only on the read window under its pending row. No full
  sign-off of the tile was run after it.
* Flat timing across the hierarchy is the project's own check, and
  sign-off does not judge it.
* The log macro has a typical model only, so the macro's timing, power
  and the tile's drop are estimates.
