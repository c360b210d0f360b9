.. ----------------------------------------------------------------------
.. release-2.rst
.. Release 1.1 build and sign-off from a clean checkout
.. ----------------------------------------------------------------------

===================================================
Run release-2: release 1.1 from a clean checkout
===================================================

Run release-2 is ``make signoff SIGNOFF_CORES=8 SIGNOFF_RUN=release-2``
on a fresh clone of commit 25b70c2 with an empty ``build/``, on 15 cores
and 47 GB. It built both levels from the committed sources, wrote the
views, signed off each level and ran the project's scripts. The figures
of the README and of the integration notes come from this run, and
release 1.1 is cut from commit 25b70c2.

The flow is that of run tile-route-17 (``runs/tile-route-17.rst``): the
tree stage's delivery bound on the log read data and the register bus,
the 10 ps tighter TSV input budget of its repair and a repeater on each
TSV input pin over 50 ps of slew. The rebuilt views of both levels are
byte for byte the committed ones: the partition's LEF and Liberty at
SS, TT and FF equal those of release-1's layout, and the tile's those
of run tile-route-17, so this run's sign-off is also that of
tile-route-17. Its tree stage repeated 1,068 TSV input pins as
tile-route-17 did, and its final report reads the same figures
(``clk_core`` setup +9.9 ps on the tile's own paths and +2.2 ps over
all, hold +12.2 ps at SS and +1.3 ps at FF).

Verdicts
========

.. table:: Sign-off of run release-2

   =========  =======================================================================================  ============
   Level      Result                                                                                   Verdict
   =========  =======================================================================================  ============
   hci_pchan  29 checks pass, 5 not applicable                                                         SIGNOFF PASS
   hci_tile   29 checks pass; slack open, record fails (below)                                         SIGNOFF FAIL
   hci_tile   run release-2b, after the record renewal: 30 checks pass; slack open on the read window  SIGNOFF OPEN
   =========  =======================================================================================  ============

The tile's slack check is open on the read window at the tile pins
alone, under its two pending rows::

   fail output_setup/func/SS: -0.00198 ns (at least 0), u_pchan2/rd_lane0_dq[48] to
        pc2_rd_lane0_dq[48]; 427 of 4762 endpoints miss, by 0.239 ns in all [open: ...]
   fail output_hold/func/SS: -0.001887 ns (at least 0), u_pchan3/rd_lane2_crc[7] to
        pc3_rd_lane2_crc[7]; 976 of 4762 endpoints miss, by 0.7529 ns in all [open: ...]

Its other 34 items pass: setup over all other paths in ``func`` at SS
reads +2.2 ps (``pc4_tsv_rd_lane3[13]`` into ``u_pchan4``), hold +12.2 ps
at SS and +1.3 ps at FF in both modes, and the read window +2.6 ps of
setup and +6.2 ps of hold at TT, +3.2 and +10.8 ps at FF. The TSV input
that failed setup in runs tile-route-14 (-3.2 ps) and tile-route-16
(-2.9 ps) passes.

The record check fails on one of its 21 items::

   fail cell_area_um2: 4342.9, recorded as 4238.4 (within 84.8)

``runs/signoff.csv`` held the cell area of run tile-route-14, from before
the 1,068 TSV repeaters of run tile-route-17. A run of the tile's
placement and power checks with ``--record`` on the same databases
(``signoff run signoff/hci_tile.toml --only placement,power --record
-j 4``, 6 minutes) renewed the cell area (4,342.9 um2) and the power
(367.3 mW), and a second run of those checks with the record check
(``--only placement,power,record``) then passed all 5 of its record
items. So the tile's sign-off on these databases stands open on the
read window alone; no whole sign-off run followed the renewal.

Every other check of the tile passed, among them clocks (``clk_core``
port registers within 26.3 ps of their mean arrival at SS against
44.4 ps, clock slew 49.8 ps at TT against 60 ps, ``test_clk`` port
registers within 31.1 ps against 250 ps in shift mode), electrical, IR
(2.02% on VDD, 2.12% on VSS against 2.5%), DRC over 292 of the die's
1,456 windows (no marker outside the rules that stock blocks break),
LVS (metal traced to the cells' pins), routing, levels on the
partition's PASS of the same run, goals and rebuilt: the partition's
and the tile's committed LEF and Liberty equal the ones just built.
The partition passed every check, its read window at its pins with
+2.5 ps of hold at SS and +6.1 ps of setup at FF.

Times
=====

.. table:: Wall time of make signoff (run release-2)

   ========================================================  ============
   Step                                                      Minutes
   ========================================================  ============
   Partition, synthesis to GDS and views (4 threads)         38
   Partition sign-off (3 cores), beside the tile's flow      22
   Tile, synthesis to GDS, views and hand-off                78
   Tile sign-off (8 cores)                                   111
   ``make measure``                                          19
   Shift simulation of the final netlists                    10
   Lane report                                               5
   Whole run                                                 261 (4 h 21 min)
   ========================================================  ============

The tile's sign-off ran its checks side by side on 8 cores. The routing
check ended last, 6,684 s into the run; the clocks, constrained,
exceptions and sdc checks, whose constraint audit searches the paths
between every pair of the tile's 43 clocks in each mode, ended at about
5,745 s, and DRC at 3,546 s. The causes are those of run release-1
(``runs/release-1.rst``), and neither count was cut.

Project scripts
===============

``make measure`` ran every check and failed on flat timing at SS alone.

.. table:: Project scripts in run release-2 (ps unless stated)

   ============================  ======================================================  ======
   Script                        Figure                                                  Result
   ============================  ======================================================  ======
   Lanes, partition              capture skew 15.9, insertion 133.4 at SS; launch bits   PASS
                                 3.4 to 15.5 ahead of ``rdqs``
   Lanes, tile                   capture skew 15.9, insertion 136.3 at SS and 85.1 at    PASS
                                 FF; launch bits 6.9 to 20.1 ahead of ``rdqs`` at SS,
                                 2.1 to 14.4 at FF
   Core clock, partition         skew 31.5, insertion 256.0 at SS                        PASS
   Core clock, flat tile         skew 68.8, insertion 544.8 at SS; 45.5, 360.4 at FF      PASS
   Flat timing, SS               setup +2.3; hold -4.8 (2,096 paths, read window bits)   FAIL
   Flat timing, FF               setup +6.5, hold +0.1; least delivered input delay      PASS
                                 32.8 against 25 (register bus, ``u_pchan6``) and 17.3
                                 against 10 (log read data, ``u_pchan6``)
   Area                          utilization 71.7%, channels 9.72 um                     PASS
   SLVT share                    11.5% partition, 3.0% top, 9.7% flat                    PASS
   Pass-through                  8 cycles                                                PASS
   Four-state                    no control output unknown after reset                   PASS
   Scan shift, final netlists    16 chains of the partition, 24 of the tile               PASS
   Lane report                   no lane over its limits at SS or FF (32 capture         PASS
                                 lanes, 40 launch groups at both pin sets)
   ============================  ======================================================  ======

Flat timing's one miss is the read window of the slack rows, read flat:
the partition's model places the bits about 3 ps later against ``rdqs``
than the flat netlists do, and the read trim centres each partition on
the model (``runs/tile-route-13.rst``). Against run tile-route-14 the
flat setup miss at SS on the TSV input (-1.0 ps) and the register bus
pairing at FF on ``u_pchan6`` (24.6 against 25) are gone.

Tile sign-off after the record renewal
======================================

Run release-2b is the tile's whole ``signoff run`` again on the
databases, GDS and views of this run, after ``runs/signoff.csv`` was
renewed (``signoff run signoff/hci_tile.toml -j 8``, 1 h 47 min). It
reads SIGNOFF OPEN: 30 checks pass, the record check among them (21 of
21 items), slack is open on the read window alone with the figures
above (-1.98 ps of setup on ``pc2_rd_lane0_dq[48]``, -1.887 ps of hold
on ``pc3_rd_lane2_crc[7]`` at SS), and frozen, antenna and faults are
not applicable. This is the tile's verdict on release 1.1::

   SIGNOFF OPEN hci_tile (not signed off): 30 passed; open: slack; not applicable: frozen, antenna, faults

DRC draws
=========

Sign-off's drc check runs the deck on a draw of the die's 10 um windows
in each run, and ``--seed`` draws others. On the GDS of this run the
partition's drc check passed with seeds 2 to 9 (``make
pchan-drc-seeds``, 6 to 8 minutes a run on 3 cores), and with the
full run's draw they check all 60 of its windows
(``scripts/drc_window_cover.py``, ``make drc-cover-pchan``)::

   build/signoff/pchan_drc_seed9: 36 windows, 1 not in the runs before, 60 of 60 so far
   windows checked: 60 of 60
   RESULT PASS

The tile's drc check passed with seeds 2 to 4 (about 42 minutes each on
6 cores), and the four draws check about 633 of its 1,456 windows: 290,
then 156, 105 and 82 not checked before. The script could not place 5
of the tile's windows, whose cells stand lopsided in them, so the count
is approximate.

Not run or not judged
=====================

* DRC has not covered every window of the tile (above).
* Flat timing across the hierarchy is the project's own check, and
  sign-off does not judge it.
* The log macro has a typical model only, so the macro's timing, power
  and the tile's drop are estimates.
