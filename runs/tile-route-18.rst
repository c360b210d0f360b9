.. ----------------------------------------------------------------------
.. tile-route-18.rst
.. Read window trimmed bit by bit on the routed tile
.. ----------------------------------------------------------------------

=====================================================================
Run tile-route-18: read window trimmed bit by bit
=====================================================================

The read window at the tile pins misses by about 2 ps at SS after the
read trim of runs tile-route-13 to release-2, which gives each
partition's strobe buffer, and all its bits' buffers together, one of
three flavours. This run tried a finer trim, bit by bit, with port
buffers of other sizes, on the routed tile of run release-2. It was
stopped in the routing of the changed buffers' nets and changed no
database of the flow.

Cause
=====

Each bit's setup and hold at the tile pins add up to what the window
leaves that bit, whatever its arrival. From the final report's
parasitics of release-2 at SS (2,312 read ports, setup and hold of each
in one session):

.. table:: Window of each bit and spread of the bits, release-2 at SS (ps)

   ====  ================================  ========================  ==================
   Part  Setup plus hold, least / largest  Setup of the bits, range  Worst setup / hold
   ====  ================================  ========================  ==================
   PC0   1.38 / 2.09                       -1.85 to +1.65            -1.85 / +0.23
   PC1   0.75 / 1.65                       -0.44 to +3.10            -0.44 / -1.82
   PC2   1.32 / 2.01                       -1.98 to +1.62            -1.98 / +0.14
   PC3   0.64 / 1.50                       -0.77 to +3.13            -0.77 / -1.89
   PC4   0.76 / 1.60                       -0.53 to +3.10            -0.53 / -1.73
   PC5   0.75 / 1.56                       -0.32 to +3.17            -0.32 / -1.83
   PC6   0.63 / 1.45                       -0.71 to +3.07            -0.71 / -1.82
   PC7   1.09 / 1.88                       -1.71 to +1.76            -1.71 / -0.16
   ====  ================================  ========================  ==================

Every bit fits the window alone, by 0.6 to 2.1 ps, but each partition's
bits arrive over 3.5 ps. Of a bit's path at SS, 247.6 ps late and
221.8 ps early is the partition's arc from ``clk_core`` to its pin
(``pc0_rd_lane3_dq[55]``), derated whole, and 1.4 ps separates two
bits' arcs; the strobe's arc is 274.5 and 247.9 ps. To place every
bit inside its own window, its buffer's delay must move in steps well
under a picosecond.

Trial
=====

Sizes that fit in the BUFx12f's footprint (BUFx6f, BUFx8, BUFx10,
BUFx12, BUFx12f), each in three flavours, step a bit's arrival by 0.5
to 1.5 ps at SS (``pc0_rd_lane3_dq[55]``: setup -1.6 ps for BUFx16f,
-2.6 for BUFx6f, -3.3 for the LVT BUFx12f, -4.2 for BUFx10). Every
entry is slower than the SLVT BUFx12f, and the late derate costs a
slowed bit or strobe about a tenth of the added delay in window. The
read trim stage was rewritten to give each strobe buffer and then each
bit the entry that leaves the bit the most of setup and hold, measured
on three bits of each partition and corrected on the bits' own slacks.
Its report, the same in run tile-route-19, which made the same choice
on the same parasitics:

.. table:: Bit-by-bit trim in the timer, on the wires of release-2 at SS (ps)

   ====  =============  ====  ============  ======  =====
   Part  Strobe buffer  Bits  Least window  Before  After
   ====  =============  ====  ============  ======  =====
   PC0   BUFx12 LVT     289   1.73          -4.64   +0.12
   PC1   BUFx12 LVT     289   1.66          -4.94   +0.06
   PC2   BUFx12 LVT     289   1.67          -4.78   +0.02
   PC3   BUFx12 LVT     289   1.53          -5.11   +0.10
   PC4   BUFx12 LVT     289   1.66          -4.96   +0.10
   PC5   BUFx12 LVT     289   1.67          -4.73   +0.11
   PC6   BUFx12 LVT     289   1.53          -5.19   +0.06
   PC7   BUFx10 LVT     289   1.45          -4.52   -0.02
   ====  =============  ====  ============  ======  =====

"Before" is the database ahead of any read trim (every buffer an SLVT
BUFx12f), "After" the worst of setup and hold once the choice is made,
on the old wires. 2,219 of the 2,320 buffers change size.

The changed sizes move the buffers' pins, so their 4,430 nets lost their
wires and were routed again on the routed tile, the rest keeping theirs.
The detailed router's first pass read::

   Completing 10% with 0 violations.
   Completing 20% with 299771 violations.
   Completing 30% with 628010 violations.

against 1,414 at 20% in the tile's own route. The count was the same
with the guides of every net kept in the database (299,612 and 627,159),
with only the changed nets' guides (27,513 guides), and with the fill
placed after routing, so neither the guides nor the fill are the cause.
The markers sit on untouched nets (``scan_enable_0_0_net20608`` on M2
at (104.6, 59.9)). Each try was stopped at 30%. Run tile-route-19
found the cause: the stage had extracted the wires in its own session
for the timer, and the router then read them back broken. Routing the
same 4,624 nets of the read ports without the extraction, with or
without the buffers swapped, read 6 to 12 markers at 20 to 30% of the
first pass.

Result
======

Not taken in this run: the flow kept release-2's read trim. Run
tile-route-19 routed the same choice (``runs/tile-route-19.rst``).
