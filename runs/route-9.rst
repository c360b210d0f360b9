.. ----------------------------------------------------------------------
.. route-9.rst
.. Partition signed off: equal launch gates, BUFx4 SLVT strobe chain
.. ----------------------------------------------------------------------

=====================================================
Run route-9: partition with equal launch gates
=====================================================

Runs route-6 and route-8 each met the read window at one corner. Route-6
kept the strongest gate on every lane and passed at SS, route-8 built the
``rdqs`` delay chain of BUFx4 in SLVT and passed at FF, but its tree
stage sized the gates of lanes 1 to 3 down to ICGx4 and lane 1 came out
latest once routed. Run route-9 takes both: the gate sizing loop of the
tree stage is gone, so the four launch gates and the ``rdqs`` gate stay
ICGx8DC in SLVT, and the chain is built of BUFx4 in SLVT (specification,
section 4.3). ``make pchan-final`` ran on 4 threads from commit 61ca640's
flow.

Tree stage
==========

On placement parasitics the lanes' mean launch clock arrivals were 157.1,
150.6, 150.4 and 156.0 ps at SS, and the chain ended at five stages
with setup -1.0 ps and hold +1.9 ps before routing.

Trim
====

Trim report at the partition pins (ps), worst of each group routed,
levelled against its latest bit, then trimmed and levelled:

::

   Corner Group      Setup      Hold     Setup      Hold     Setup      Hold
   SS     lane0       -0.2       5.4      -0.2       7.3       2.1       2.5
   SS     lane1        1.1       3.3       1.1       6.7       3.1       2.9
   SS     lane2        4.8       1.7       4.8       3.5       3.3       3.1
   SS     lane3        2.6       3.7       2.6       5.3       2.7       3.0
   SS     valid       -3.9      15.6      -3.9      15.6       2.8       8.0
   FF     lane0        6.0      15.5       6.0      16.4       6.2      15.6
   FF     lane1        7.8      13.2       7.8      14.7       8.1      14.1
   FF     lane2       11.2      11.9      11.2      12.7      10.3      13.3
   FF     lane3        8.8      14.3       8.8      15.2       8.3      15.0
   FF     valid       10.2      18.2      10.2      18.2      11.9      16.4

Lane 1, the late lane of every earlier run, now has 3.1 ps of setup at SS.
The setup plus hold of the worst lane is 4.6 ps at SS, against 0.8 ps in
run route-5.

ECO and first sign-off
======================

The first ``signoff run`` failed on slack alone, and not on the read
window::

   FAIL  slack        29 of 31 items passed
         fail output_setup/func/SS: -0.000452 ns (at least 0),
         log_wr_data[22]_reg/QN to log_wr_data[22]

The flavour-swap ECO had read that path at +0.2 ps on its own extraction
and stopped at zero. The ECO now repairs setup up to +1.5 ps (hold stays
at zero), which made 87 swaps against 81 and read +1.7 ps of setup at SS
in its own session. The partition's views were written again from the
new final database, one corner a session.

Sign-off
========

The second ``signoff run`` (commit 1ceaa94's flow, 6 jobs, 11 minutes)
gave::

   PASS  slack        30 of 30 items passed, 260 s
   PASS  clocks       22 of 22 items passed, 544 s
   PASS  drc          3 of 3 items passed, 592 s
   SIGNOFF PASS hci_pchan: 29 passed; not applicable: frozen, macros,
         antenna, levels, faults

.. table:: Sign-off of route-5 and route-9 (ps)

   ====================================  ============  ============
   Item                                  route-5       route-9
   ====================================  ============  ============
   Read window setup, SS                 -0.2          +2.1
   Read window hold, SS                  +1.0          +2.5
   Read window setup, FF                 -0.8          +6.1
   Read window hold, FF                  +21.4         +13.3
   Worst setup, all paths, SS            -0.2          +1.0
   Worst hold, all paths, FF             +1.0          +0.1
   Verdict                               OPEN (slack)  PASS
   ====================================  ============  ============

The worst hold at FF is +0.1 ps on a scan link into a log write data
register (``tsv_wr_lane1[71]_reg`` to ``log_wr_data[0]_reg/SI``), well
short of the 5 ps of hold margin that flat timing may need at the tile.
The flat timing script has not been run on this partition.
