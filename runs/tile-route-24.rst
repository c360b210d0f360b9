.. ----------------------------------------------------------------------
.. tile-route-24.rst
.. Shift hold at partition 0's outputs by its test chain's flavour
.. ----------------------------------------------------------------------

==========================================================================
Run tile-route-24: test chain flavours for shift hold
==========================================================================

Run tile-route-24 took the tile of run tile-route-23 from its shift ECO
stage on, in a copy of that run's build cache, with the test hold stage
(``flow/tile/test_hold.tcl``) added after the shift ECO. It rebuilt the
final database, GDS and the tile's views of both modes, and ran the
timing part of the tile's sign-off.

Cause
=====

Sign-off of run tile-route-23 missed shift hold at FF by 4.4 ps on 15
endpoints and at TT by 1.2 ps on 1, all from partition 0's log write
outputs into the log lanes of cluster 0
(``u_pchan0/log_wr_addr[2]`` to ``u_log0.u_lane0.write_addr[2]_reg/D``).
The test level stage levels the partitions' ``test_clk`` pins at SS
alone, where partition 0's pin stood 3.5 ps early; these paths have no
cell between the partition pin and the register, so the shift ECO's
swaps could not reach them. A timer session on the shift ECO stage's
database gave, for each slower flavour of the two cells of partition
0's test chain, the worst hold through the partition's log write
outputs and into its inputs::

   TRY base                   SS out_of_pc0 3.91 into_pc0 50.37
   TRY base                   FF out_of_pc0 -4.43 into_pc0 5.99
   TRY test_trim0_025699->L   FF out_of_pc0 -1.83 into_pc0 5.99
   TRY test_trim0_025699->R   SS out_of_pc0 24.75 into_pc0 26.30
   TRY test_trim0_025699->R   FF out_of_pc0 4.07 into_pc0 5.99
   TRY test_trim0_125698->R   FF out_of_pc0 -0.61 into_pc0 5.99

Test hold stage
===============

After the shift ECO, each partition whose outputs miss shift hold at SS
or FF (1 ps aim) takes the next slower flavour on a cell of its test
chain, from the front, while the hold of its own inputs stays at or
above the aim at both corners; the read window's ports and outputs are
left out, as in the ECO stages. The first two attempts crashed in the
timer's first update (``sta::Genclks::copyGenClkSrcPaths``), with TT
loaded and then while searching through the partitions' read outputs;
the stage therefore times SS and FF, as the ECO stages do, and leaves
the read outputs out. It gave partition 0's first chain cell
HB1xp67 in RVT in place of SLVT and changed nothing else::

   Pin        out SS   in SS  out FF   in FF  out SS   in SS  out FF   in FF
   u_pchan0      3.9    50.4    -4.4     6.0    24.7    26.3     4.1     6.0

(before, then after; the other partitions read 2.9 ps or more out and
1.1 ps or more in at FF, and were left as they were).

Sign-off
========

The new models equal the committed ones after ``make handoff-update``,
and the timing groups of sign-off ran on the rebuilt tile
(``signoff run signoff/hci_tile.toml --only
rebuilt,equiv,parasitics,electrical,slack,corners,clocks -j 6``)::

   PASS  rebuilt      5 of 5 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  parasitics   3 of 3 items passed, 2121 s
   PASS  electrical   13 of 13 items passed, 2122 s
   FAIL  slack        35 of 36 items passed, 2122 s
           fail hold/shift/FF: -0.000503 ns (at least 0), pc4_tsv_rd_lane1[55] to u_pchan4/tsv_rd_lane1[55]; 2 of 22570 endpoints miss, by 0.000893 ns in all
   PASS  corners      11 of 11 items passed, 2122 s

Partition 0's misses are gone, and TT passes. Two of partition 4's TSV
inputs miss hold at FF by 0.5 and 0.4 ps; sign-off times each corner in
a session of its own, and the ECO stages' session, with SS and FF
loaded together, read +1.1 ps on ``pc4_tsv_rd_lane1[55]``. The test
hold stage changed nothing near partition 4, so these are likely 2 of
tile-route-23's 15 misses at FF, whose report lists the worst paths
only. Listed in ``signoff/pending``.

Not run
=======

* Every other group of the tile's sign-off on this database: lock and
  function, placement, grid, routing, power, ir, drc, lvs, sdc,
  constrained, exceptions, levels, goals and record. The change from
  tile-route-23 is one cell's flavour in its footprint, on which that
  run's placement, grid, lvs, power, sdc, constrained and exceptions
  passed; its routing, ir and drc had not ended.
* The measurements, lane report and scan simulation, which were run on
  tile-route-23's final databases.
