.. ----------------------------------------------------------------------
.. tile-route-13.rst
.. Partition views indexed by input slew, and the tile built on them
.. ----------------------------------------------------------------------

=====================================================================
Run tile-route-13: slew-indexed partition views and the tile on them
=====================================================================

Flat timing of run release-1 missed setup by 33.8 ps at SS on the TSV
status inputs and by 18.4 ps from ``reg_sel[1]_reg`` into ``u_pchan1``,
while the tile's sign-off, which times each partition through its view,
passed both. Run tile-route-13 found the two causes in the views, wrote
new ones and built the tile on them from placement. The partition's
layout is that of run release-1 (route-9's flow), and only its views
changed.

Cause: the views
================

The views came from ``write_timing_model``, which gives scalar setup and
hold constraints and clock-to-output tables over load alone, all at the
input slew of its session, which was ideal, and all without the
derates. Both matter at the tile:

* Slew. Written from the partition's routed database at data input
  slews of 0, 40, 80 and 160 ps, every input constraint moved by about
  a third of the slew, at SS and FF alike: on ``tsv_status_seq[3]`` at
  SS, setup -82.2, -68.3, -52.9 and -22.9 ps, hold 112.5, 98.6, 83.1
  and 53.2 ps (rising data). Over all 1,700 setup constraints the move
  from 0 to 80 ps was 15.7 to 29.6 ps at SS (median 25.0) and 8.8 to
  26.3 ps at FF. The tile drives the partitions' data pins at 7 to
  310 ps (release-1, per pin in the tile's session at SS and FF), so the
  views gave too little setup and too much hold at every slow pin. A
  clock slew of 25 ps at ``clk_core`` moved every arc and constraint by
  4.3 ps, and 25 ps at a ``wdqs`` pin by 2.5 to 4.9 ps.
* Derates. ``write_timing_model`` leaves the derates out (the models
  with and without ``unset_timing_derate`` are equal), and the tile's
  timer derates the view's arcs but no constraint. The paths behind an
  input thus lose 5% of their data and clock delays at the tile. In the
  partition's own session at SS, ``tsv_status_seq[3]`` falling at a
  120 ps slew has 175.1 ps of data and 212.8 ps of clock path without
  the derates; the derates cost its worst setup slack 19.4 ps and its
  hold 18.7 ps.

Fix
===

``flow/common/slew_model.tcl`` writes, in each corner's session, one
model for every pair of data input slew (0, 20, 40, 80, 160, 320 ps) and
clock input slew (0, 40 ps), and records for each data input what the
constraints' derates cost its worst setup and hold slack at that grid
point. ``flow/common/views_merge.py`` makes one view of the twelve: the
constraints become tables over the constrained and the related pin's
transition with the derate cost added, the clock-to-output arcs tables
over load and clock transition, and the clock tree path values tables
over clock transition. The merge stops if a clock-to-output value moves
by more than 1 ps with the data slew (``rdqs``'s falling arc moves by
0.55 ps at SS between 0 and 320 ps), and sorts each pin's timing groups,
since ``write_timing_model`` gives ``rdqs``'s two groups in either order
from one session to the next. The tile's hand-off views use the same
two scripts. ``make views-merge-selftest`` (in CI) merges a two-point
grid of a small block and must stop on a grid whose arc moves with the
data slew.

Timed through the new views, the routed tile of release-1 reads what
flat timing reads:

.. table:: Release-1 tile at SS through three views (ps)

   ============================================  =========  ===========  ================  ==========
   Path                                          Old view   Slew tables  Slew and derates  Flat
   ============================================  =========  ===========  ================  ==========
   ``reg_sel[1]_reg`` into ``u_pchan1``          +16.6      +1.5         -18.3             -18.4
   ``pc7_tsv_status_seq[3]`` into ``u_pchan7``   +11.1      -24.1        -43.7             -33.8 (*)
   Worst setup of the tile                       -0.2       -24.1        -43.7             -33.8
   ============================================  =========  ===========  ================  ==========

(*) Flat timing places the port budgets at a register 10.4 ps earlier
than the tile's session does, since the mean register arrival there
includes the partitions' own registers. Input paths thus read about
10 ps better flat, and their hold about 10 ps worse.

Partition sign-off on the new views (the ``rebuilt`` check compares the
committed views): SIGNOFF PASS, 29 checks, figures as in release-1.

Tile rounds
===========

The tile was built from placement on the new views, with the register
bus capture registers at 12 ps more hold uncertainty in the tree stage's
repair (from run tile-route-12). Detailed routing ran on 8 threads.

Round 1: the TSV status inputs kept the functional repair's 15 ps of
extra hold margin. After routing, setup at SS read -90.5 ps on
``pc4_tsv_status_fail`` into ``u_pchan4``: an HB4 hold cell drove
6.6 fF of wire in 171.5 ps. ``clk_core`` paths at SS summed -3,910 ps.
The run was stopped after routing.

Round 2: without the 15 ps (the views no longer overstate those pins'
hold), functional repair left ``pc2_tsv_status_seq[0]`` without a hold
cell (+67.9 ps of setup at placement), but shift-mode repair, which sees
none of the functional budgets, put an HB4 beside the port: on global
routes it drove 7.8 fF in 178.4 ps, -119.3 ps of functional setup at SS.
The run was stopped during routing.

Round 3: the shift-mode hold cells take the smallest of HB1 to HB4 that
keeps their hold at the 6 ps margin (342 of 373 smaller), and those on
a port's net stand beside their load, so that the port drives the long
wire (303 moved). On global routes, functional setup at SS read
-30.1 ps, on TSV read inputs behind functional HB4 hold cells; after
detailed routing the worst ``clk_core`` capture was -1.75 ps at SS
(``u_pchan7/tsv_rd_lane3[3]``), hold -6.3 ps at FF, and the read window
-4.4 to -5.1 ps before the trims.

Round 3 went on to GDS, the views of both levels and the project's
scripts. The figures below are of that round.

.. table:: Tile of run tile-route-13 against release-1

   =================================================  ======================  ===========================
   Figure                                             release-1               tile-route-13
   =================================================  ======================  ===========================
   Final report, ``clk_core`` setup at SS, all paths  +9.4 ps                 +1.6 ps
   Final report, ``clk_core`` hold at SS / FF         +12.1 / +1.0 ps         +4.7 / +1.4 ps
   Read window at the tile pins, final report, SS     -0.2 ps setup           -2.0 ps setup, -1.8 ps hold
   Flat setup, SS / FF                                -33.8 / +6.4 ps         +2.3 / +6.5 ps
   Flat hold, SS (read window bits)                   -3.0 ps                 -4.8 ps (2,096 paths)
   Flat hold, FF                                      -5.1 ps (register bus)  +0.1 ps
   Register bus ``rdata_in`` hold, flat FF            -5.1 ps                 +34.3 ps
   Log read data, least delivered at FF (stated 10)   11.4 ps                 7.7 ps (``u_pchan7``)
   Flat ``clk_core`` skew / insertion, SS             71.5 / 555.5 ps         63.0 / 535.5 ps
   Capture lanes, insertion / skew at SS              136.8 / 15.9 ps         136.3 / 15.9 ps
   Read offsets at the tile pins, SS (nominal)        -18.9 to -5.4 ps        -20.1 to -6.9 ps
   Top's own cells / cell area                        37,579 / 3,926 um2      40,620 / 4,618 um2
   Placed cells, whole tile                           195,443                 198,484
   =================================================  ======================  ===========================

Flat timing (``make measure-flat-timing``) now meets setup at both
corners: the TSV status inputs and ``reg_sel`` into ``u_pchan1`` pass.
It still fails two items. Hold at SS on the read window bits at the tile
pins reads -4.8 ps, where sign-off's model reads -1.8 ps after the read
trim: the trim centres each partition on the model, and flat timing
puts the bits about 3 ps earlier against ``rdqs`` than the model does.
The pairing check of the minimum input delay fails at FF on
``u_pchan7``'s log read data, which the tile delivers 7.7 ps after the
partition's mean register arrival against the 10 ps that the
partition's constraints state (release-1 delivered at least 11.4 ps):
with the views now exact at those pins, the tile's hold repair leaves
less beyond what the partition's own hold needs, and flat hold at FF
passes (+0.1 ps), so the shortfall is against the partition's stated
minimum, not a hold miss. The rest of ``make measure`` passes.

The lane report (``make lane-report HANDOFF_RUN=tile-route-13``) finds
no lane over its limits at SS or FF, and the shift simulation of the
final netlists passes 16 chains of the partition and 24 of the tile.
The partition's ``signoff run --release`` gives SIGNOFF PASS under the
release bars.

The top's cell area grew by 692 um2. The tree stage's repair now sees
the setup that slow slews at the partitions' pins cost, and the shift
round's hold cells were re-sized; the cause of the growth was not
split further.

Sign-off
========

``signoff run`` of the tile (``-j 8 --record``) on the round-3
databases, the partition's views and the partition's ``--release`` run
beside it:

.. table:: Sign-off of run tile-route-13

   =========  ===================================================================  ======================
   Level      Result                                                               Verdict
   =========  ===================================================================  ======================
   hci_pchan  29 checks pass, 5 not applicable, also under ``--release``           SIGNOFF PASS
   hci_tile   27 pass; slack open (read window); clocks and electrical fail        SIGNOFF FAIL
   =========  ===================================================================  ======================

The tile's slack check fails only on the read window at SS, under its
pending rows: setup -2.0 ps on ``pc2_rd_lane0_dq[48]`` (415 of 4,762
endpoints), hold -1.8 ps on ``pc5_rd_lane2_crc[7]`` (961). Every other
path meets setup and hold in both modes at SS, TT and FF: worst setup
+1.6 ps at SS (``pc7_tsv_rd_lane3[3]``), worst hold +1.4 ps at FF in
both modes. Two checks fail on pins over their slew limits, which were
put on the pending list after the run had read it::

   fail slew/func/TT: 110.11 ps (at most 60), scan_lockup_23_0/CLK; 2 of 4414 pins over
   fail slew/func/SS: 1 pins over; worst _8975_/A 0.338 ns (at most 0.32)

(the same in shift mode). ``signoff run --only electrical`` with the row
in place reads electrical OPEN; the clocks check was not run again. The
lockup latch stands 90 um from the other sinks of log cluster 7's leaf
that clocks it, and the scan link's 26.5 fF of wire was left uncut by
the tree stage's repair; release-1 had neither. DRC, LVS, routing,
static drop (2.02% on VDD, 2.12% on VSS), clocks' port skew, sdc,
exceptions, levels and rebuilt pass. ``runs/signoff.csv`` holds the
figures of this run (``--record``).
