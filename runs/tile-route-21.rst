.. ----------------------------------------------------------------------
.. tile-route-21.rst
.. Read window: last bits moved on their own wires
.. ----------------------------------------------------------------------

=====================================================================
Run tile-route-21: read window ECO on the routed wires
=====================================================================

Run tile-route-19 left the read window at the tile pins 0.3 ps short in
setup (PC7) and 0.2 ps in hold (PC2) at SS. The read trim had chosen
each bit's port buffer on the clock trim stage's wires, and the nets of
the resized buffers were then routed again; their new wires moved a few
bits by up to about 1 ps, and a second round that routed them again
(run tile-route-20) moved them as far the other way. This run adds a
stage (``read_eco``) that changes no wire, on the routed tile of run
tile-route-19 from its read trim on.

The stage
=========

``flow/tile/read_eco.tcl`` extracts the read trim stage's routed tile
and reads, at SS, each read port whose setup or hold is short of
0.3 ps. Each tries the 15 port buffers of the read trim's palette (five
sizes that fit in a BUFx12f's footprint, three flavours each) and takes
the one that leaves it the most, by at least 0.05 ps, among those that
keep its wires:

* around each via that lands on the cell, out to twice M1's spacing, the
  new master brings no metal of another pin or of its own insides that
  the present one lacks, and covers the via with the same pin at least as
  the present one does;
* around each via that lands on a neighbour in the row, the new master
  brings no metal at all that the present one lacks;
* its footprint takes only the row's fill.

Since no wire changes, the timer reads the final wires. A session of
its own (``flow/tile/read_eco_apply.tcl``) makes the swaps on the read
trim stage's database, fills the rows again and runs the router's own
check over the swapped cells' rows before and after; the stage stops on
any marker that is new. The swaps are not made in the extracting session:
the router's check read 88 markers, among them shorts on M4 between
untouched nets, in a box of about 3 um on a database written after extraction,
and none in the same box of a database written without it (the cause of
run tile-route-18's 299,771 markers).

``make tile-read-eco-selftest`` gives eight port buffers a BUFx12f in
SLVT that the stage refuses (``tests/cases/read_eco_bad_swaps.txt``).
The check reads 0 markers before and 11 after, and the stage stops::

   Router check markers in the boxes: 0 before, 11 after, 11 new
   tile-read-eco-selftest: PASS (bad swaps refused)

Results
=======

On the wires of run tile-route-19, 313 ports were short of 0.3 ps,
1,282 palette entries were refused as not keeping the wires, and 78
buffers took another entry (``reports/read_eco.txt``):

.. table:: Worst of setup and hold of the short ports at SS, in the stage's timer (ps)

   ====  =====  =====  ======  =====
   Part  Short  Moved  Before  After
   ====  =====  =====  ======  =====
   PC0   30     12     +0.12   +0.18
   PC1   24     8      +0.06   +0.11
   PC2   49     10     -0.19   +0.11
   PC3   49     6      +0.07   +0.13
   PC4   33     8      +0.00   +0.13
   PC5   28     6      +0.11   +0.11
   PC6   40     6      +0.05   +0.09
   PC7   60     22     -0.31   -0.04
   ====  =====  =====  ======  =====

The router's check read the same 2 markers over the swapped rows before
and after, both on the pin of the write data port
``pc2_wr_lane1_dq[57]`` at the die's edge, where the route stage's
router had counted none. The functional and shift flavour ECO, the
final database and the GDS followed as in the flow, and the tile's views were written again
from it (one corner a session); the abstract is unchanged and the timing
views differ in the 78 ports' arcs.

No palette entry that keeps the wires places two bits of PC7 inside the
window. Their best entries, in the timer on these wires:

.. table:: PC7's last bits at SS (ps)

   =======================  =============  =============  ==========================
   Port                     Buffer         Setup / hold   Best other entry
   =======================  =============  =============  ==========================
   ``pc7_rd_lane0_dq[19]``  BUFx6f SLVT    +0.58 / -0.04  BUFx12f LVT: -0.22 / +1.20
   ``pc7_rd_lane0_dq[23]``  BUFx12f LVT    -0.00 / +1.14  BUFx6f SLVT: +0.72 / -0.01
   =======================  =============  =============  ==========================

The step between the two entries is 0.8 ps of setup and 1.2 ps of
hold, and no other size or flavour lies between them: the larger sizes
load the partition's pin more and come out slower, the smaller ones
drive the pin's load slower (BUFx2 to BUFx5 at -3.5 to -35 ps of setup,
BUFx16f and BUFx24 at -1.5 ps or worse). ``pc7_rd_lane0_dq[39]`` kept
its buffer at -0.002 ps of setup although BUFx6f in SLVT gives it
+0.01 ps, since the stage takes an entry only for 0.05 ps more; it
would not change the verdict while the two bits above miss.

Sign-off
========

``signoff run signoff/hci_tile.toml --only slack,lvs -j 4`` on the final
database of this run (21 minutes for slack, 14 for LVS):

.. table:: Read window at the tile pins, sign-off's slack check (ps)

   ======  ========================================  ================================
   Corner  tile-route-19                             tile-route-21
   ======  ========================================  ================================
   SS      setup -0.3 (6 endpoints), hold -0.2 (2)   setup -0.004 (2), hold -0.035 (1)
   TT      setup +4.0, hold +6.3                     setup +4.0, hold +6.2
   FF      setup +4.6, hold +10.2                    setup +4.6, hold +10.1
   ======  ========================================  ================================

::

   fail output_setup/func/SS: -4e-06 ns (at least 0), u_pchan7/rd_lane0_dq[23] to pc7_rd_lane0_dq[23]; 2 of 4762 endpoints miss, by 6e-06 ns in all
   fail output_hold/func/SS: -3.5e-05 ns (at least 0), u_pchan7/rd_lane0_dq[19] to pc7_rd_lane0_dq[19]; 1 of 4762 endpoints miss, by 3.5e-05 ns in all
   PASS  lvs          7 of 7 items passed, 842 s

Every other item of the slack check passed, both modes at the three
corners. The whole sign-off of this flow is that of run release-3,
``make signoff`` from a clean checkout, whose tile equals this run's
(``runs/release-3.rst``).
