.. ----------------------------------------------------------------------
.. release-3.rst
.. Release 1.2 build and sign-off from a clean checkout
.. ----------------------------------------------------------------------

===================================================
Run release-3: release 1.2 from a clean checkout
===================================================

Run release-3 is ``make signoff SIGNOFF_CORES=8 SIGNOFF_RUN=release-3``
on a fresh clone of ``main`` with an empty ``build/``, on 15 cores and
47 GB. Release 1.2 is cut from commit 30344ab, and the figures of the
README, the integration notes and the lane report come from this run.

The run was made in three invocations on the same clone and ``build/``:

* ``make pchan-final``, the partition's views and ``make tile-read-trim``
  at commit 3cefb09, pulled to commit 82af500 while the tile was in its
  route stage, so that the read trim stage ran on the new
  ``flow/tile/read_ports.tcl`` (06:04 to 08:02);
* ``make signoff`` at commit eec42c2 (08:02 to 08:28), stopped while the
  partition's further DRC draws held back the tile's sign-off, after
  the read ECO stage, the flavour ECO, the final database, the GDS and
  the hand-off views had been built;
* ``make signoff`` at commit 30344ab, whose makefile runs the DRC draws
  beside the tile's sign-off (08:29 to 10:40).

Every stage reruns when the content of its inputs changes, and no flow
file changed for a stage after it had run, so the databases are those
that a single run of commit 30344ab builds. The partition's sign-off ran
twice (the first was stopped); the second is the one reported.

The partition's layout and views are release 1.1's: its rebuilt LEF and
Liberty equal the committed ones byte for byte. The tile's read trim
reads the same table as run tile-route-19, the read ECO stage the same
78 swaps as run tile-route-21, and the tile's rebuilt views equal the
committed ones (those of tile-route-21), so this run's tile is that of
tile-route-21.

Verdicts
========

.. table:: Sign-off of run release-3

   =========  ====================================================  ============
   Level      Result                                                Verdict
   =========  ====================================================  ============
   hci_pchan  29 checks pass, 5 not applicable                      SIGNOFF PASS
   hci_tile   30 checks pass, 3 not applicable; slack open          SIGNOFF OPEN
   =========  ====================================================  ============

::

   SIGNOFF PASS hci_pchan: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF OPEN hci_tile (not signed off): 30 passed; open: slack; not applicable: frozen, antenna, faults

The tile's slack check is open on the read window at the tile pins
alone, under its two pending rows::

   fail output_setup/func/SS: -4e-06 ns (at least 0), u_pchan7/rd_lane0_dq[23] to pc7_rd_lane0_dq[23]; 2 of 4762 endpoints miss, by 6e-06 ns in all
   fail output_hold/func/SS: -3.5e-05 ns (at least 0), u_pchan7/rd_lane0_dq[19] to pc7_rd_lane0_dq[19]; 1 of 4762 endpoints miss, by 3.5e-05 ns in all

Its other 34 items pass: setup over all other paths in ``func`` at SS
+2.2 ps (``pc4_tsv_rd_lane3[13]``), hold +12.2 ps at SS and +1.3 ps at
FF in both modes, and the read window +4.0 ps of setup and +6.2 ps of
hold at TT, +4.6 and +10.1 ps at FF.

Every other check of the tile passed: clocks (``clk_core`` port
registers within 26.3 ps of their mean arrival at SS against 44.4 ps,
clock slew 49.8 ps at TT against 60 ps, ``test_clk`` port registers
within 31.1 ps against 250 ps), electrical (worst slew 0.319 ns against
0.32 ns), IR (2.02% on VDD, 2.12% on VSS against 2.5%), DRC over the
run's draw of 292 windows (no marker outside the rules that stock
blocks break), LVS, routing, levels on the partition's PASS of this
run, goals, rebuilt and record (21 of 21 figures within 2% of
``runs/signoff.csv``: cell area 4,245.6 um2, power 367.5 mW). The
tile's sign-off took 1 h 50 min on 8 cores, the routing check ending
last at 6,616 s.

Project scripts
===============

.. table:: Project scripts in run release-3 (ps unless stated)

   ============================  ======================================================  ======
   Script                        Figure                                                  Result
   ============================  ======================================================  ======
   Lanes, partition              capture skew 15.9, insertion 133.4 at SS; launch bits   PASS
                                 3.4 to 15.5 ahead of ``rdqs``
   Lanes, tile                   capture skew 15.9, insertion 136.3 at SS and 85.1 at    PASS
                                 FF; launch bits 8.2 to 19.6 ahead of ``rdqs`` at SS,
                                 3.4 to 15.2 at FF
   Core clock, flat tile         skew 68.8, insertion 544.8 at SS; 45.5, 360.4 at FF      PASS
   Flat timing, SS               setup +2.3; hold -4.0 (2,304 paths, read window bits,   FAIL
                                 ``pc2_rd_lane2_dq[12]`` the worst)
   Flat timing, FF               setup +7.7, hold +0.1; least delivered input delay      PASS
                                 32.8 against 25 (register bus, ``u_pchan6``) and 17.3
                                 against 10 (log read data, ``u_pchan6``)
   Area                          partition utilization 71.7%, channels 9.72 um           PASS
   SLVT share                    11.5% partition, 6.2% top, 10.4% flat                   PASS
   Pass-through                  8 cycles                                                PASS
   Four-state                    no control output unknown after reset                   PASS
   Scan shift, final netlists    16 chains of the partition, 24 of the tile               PASS
   Lane report                   no lane over its limits at SS or FF (32 capture         PASS
                                 lanes, 40 launch groups at both pin sets)
   DRC windows, partition        60 of 60 windows over seeds 1 to 9                      PASS
   ============================  ======================================================  ======

``make measure`` fails on flat timing at SS alone, so ``make signoff``
ended with status 1 after running every step. The SLVT share of the
top's own cells rose from 3.0% to 6.2% with the read trim's port
buffers in SLVT.

DRC draws
=========

The partition's drc check passed with seeds 2 to 9 on this run's GDS,
and with the full run's draw they check all 60 windows (``make
drc-cover-pchan``)::

   build/signoff/pchan_drc_seed9: 36 windows, 1 not in the runs before, 60 of 60 so far
   windows checked: 60 of 60
   RESULT PASS

The tile's drc check passed with seeds 2 and 3 on this run's GDS
(``signoff run signoff/hci_tile.toml --only drc --seed N``, 1 h 0 min
on 4 cores and 1 h 17 min on 3, beside the sign-off), and with the full
run's draw the three check 551 of the 1,456 windows, 156 and then 105
not checked before (``scripts/drc_window_cover.py --die 1033.992 137.43
--grid 104 14``). The earlier draws on release-2's GDS do not count for
this GDS.

Times
=====

.. table:: Wall time of run release-3

   ========================================================  ============
   Step                                                      Minutes
   ========================================================  ============
   Partition, synthesis to GDS and views (4 threads)         45
   Tile, synthesis to the read trim (first invocation)       73
   Tile, read ECO to hand-off views (second invocation)      21
   Partition sign-off (3 cores), second invocation           20
   Tile sign-off (8 cores)                                   110
   Beside it: partition DRC draws, measure, scan, lanes      94
   Three invocations, first start to last end                276 (4 h 36 min)
   ========================================================  ============

In a single run the partition's sign-off runs beside the tile's flow,
and the three invocations spent about 26 minutes on the stopped
second one; the steps add up to about 4 h 10 min.

Not run or not judged
=====================

* DRC has not covered every window of the tile (above).
* Flat timing across the hierarchy is the project's own check, and
  sign-off does not judge it.
* The log macro has a typical model only, so the macro's timing, power
  and the tile's drop are estimates.
