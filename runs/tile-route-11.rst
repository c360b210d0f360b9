.. ----------------------------------------------------------------------
.. tile-route-11.rst
.. Tile with the read trim and a shift-mode ECO round
.. ----------------------------------------------------------------------

=======================================================
Run tile-route-11: read trim and shift-mode ECO
=======================================================

Run tile-route-10 missed two items in sign-off: the read window at the
tile pins by 3.0 ps of setup at SS, and hold at FF in shift mode by
2.5 ps on PC1's TSV read inputs. Run tile-route-11 is the flow of
commit 1eb3ad3 on the routed database of tile-route-10, whose inputs
up to the clock trim did not change. Two stages were added.

Read trim
=========

Sign-off reads the read window at the tile pins from the partition's
model, whose arcs are derated whole. With the views of route-9 each bit
keeps at least 4.0 ps of setup plus hold at SS, but the latest bits
missed setup while the earliest kept about 3 ps of hold. The read trim
stage (``flow/tile/read_trim.tcl``) gives each partition's strobe buffer
and each read port's buffer the flavour that leaves the partition's
ports the largest worst slack at SS, from shifts measured on four bits
of each partition. Its report (ps, worst of setup and hold at SS)::

   Part  Strobe buffer                Bits    Before  Expected     After
   PC0   BUFx12f_ASAP7_75t_L            24      -2.4       0.4       0.4
   PC1   BUFx12f_ASAP7_75t_L            11      -2.9      -0.1      -0.1
   PC2   BUFx12f_ASAP7_75t_L            20      -2.8      -0.0      -0.0
   PC3   BUFx12f_ASAP7_75t_L            13      -2.6       0.2       0.2
   PC4   BUFx12f_ASAP7_75t_L            12      -3.0      -0.2      -0.2
   PC5   BUFx12f_ASAP7_75t_L            33      -2.3       0.4       0.3
   PC6   BUFx12f_ASAP7_75t_L            12      -2.8      -0.1      -0.1
   PC7   BUFx12f_ASAP7_75t_L            17      -2.7       0.1       0.1

Every strobe buffer took LVT and 142 of the 2,312 data buffers another
flavour. A flavour step moves a bit by about 4.5 ps at SS, more than
half of the 4.0 ps that the worst bit keeps, so four partitions stay
0.1 to 0.2 ps short. The first version of the stage invalidated the
timer's delays before each query and had not finished the second
partition after 30 minutes; querying incrementally, the stage takes
about 3 minutes.

Shift-mode ECO
==============

The flavour-swap ECO now runs a second round with the shift mode's
constraints after the functional round. It made 17 swaps and read hold
+0.1 ps at FF in its own session, against 41 swaps in the functional
round.

Result
======

.. table:: tile-route-10 and tile-route-11 (ps, final reports)

   ==========================================  =============  =============
   Item                                        tile-route-10  tile-route-11
   ==========================================  =============  =============
   Read window at the tile pins, SS            -3.0 / +3.1    -0.2 / +0.4
   Read window at the tile pins, FF            +4.2 / +11.9   +5.1 / +10.8
   ``clk_core`` setup / hold, SS               +9.4 / +10.4   +9.4 / +10.4
   ``clk_core`` hold, FF                       +0.1           +0.1
   Top registers' spread, SS / FF              53.0 / 68.6    53.0 / 68.6
   ==========================================  =============  =============

Sign-off
========

``signoff run`` on the tile (8 jobs, on commit 3d51384's pending list)
passed lock, rebuilt, size, structure, design, rtl, equiv, bench,
coverage, gatesim, mutants, grid, crossings, placement, macros, power,
lvs, parasitics, electrical, corners, ir and drc. Slack failed on two
items::

   fail hold/shift/FF: -0.000405 ns (at least 0), pc1_tsv_rd_lane1[31] to
        u_pchan1/tsv_rd_lane1[31]; 3 of 20112 endpoints miss
   fail output_setup/func/SS: -0.000245 ns (at least 0), u_pchan4/rd_lane0_dq[19]
        to pc4_rd_lane0_dq[19]; 4 of 4762 endpoints miss

The static drop read 2.02% on VDD and 2.11% on VSS against 2.5%, with
the two bumps beside the notch, and the DRC found no marker beyond the
rules that stock blocks break in 292 of the die's 1,456 windows. The
shift-mode ECO had read +0.1 ps of hold in its own session, about
0.5 ps from sign-off's figure. After the single-threaded constraint
audits of each mode at SS (about 23 minutes each), the clocks (13 of
13), exceptions, constrained and sdc (56 of 56) checks passed at
5,607 s. The levels check had not reported when the record was
written.

``make measure`` on this run passed the lane, core clock (flat skew
71.5 ps at SS, 68.6 ps at FF), area, SLVT, pass-through and four-state
checks, and failed flat timing at SS and FF (``signoff/pending``).

``make scan-sim SCAN_SIM_STAGE=final`` shifted every chain of the final
netlists (``scan_shift_sim: PASS 24 chains of hci_tile``, with the
partition's chains in each of the eight copies).

Not run
=======

The lane report of the hand-off was not run on this database.
