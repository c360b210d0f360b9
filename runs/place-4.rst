.. ----------------------------------------------------------------------
.. place-4.rst
.. Partition port budgets after the first tile placement
.. ----------------------------------------------------------------------

=====================================================
Runs place-4 and place-5: budgets between the levels
=====================================================

The first tile placement (run tile-place-1) timed the top's own share
of each partition budget. Two interfaces needed more than the first
split gave the top.

.. code-block:: text

   Tile paths at SS, placed, to and from partition pins against the
   partition's port budgets (ps)
   Interface         Endpoints          WNS          TNS
   register bus            197       -100.7      -1017.7
   TSV ports              4544        -55.6     -81190.4

The TSV ports stand on the tile's north boundary, 90 um of wire above
the partition pins, and a register bus stage drives up to four
partitions. The partition registers both kinds of signal at its pins and
used less than half of its share, so the split moved toward the top: the
TSV inputs from 500 to 590 ps and outputs from 460 to 550 ps, and the
register bus and ``rst_n`` from 500 ps, first to 700 ps (place-4) and
then to 650 ps (place-5), which left the partition 36 ps instead of 4 ps.

.. table:: Partition placed at each split

   ========  ==================  ============  ============  ============
   Run       Register bus (ps)   TSV in / out  Setup (ps)    Hold (ps)
   ========  ==================  ============  ============  ============
   place-3   500                 500 / 460     +37.4         +12.6
   place-4   700                 590 / 550     +4.1          +13.8
   place-5   650                 590 / 550     +36.2         +14.3
   ========  ==================  ============  ============  ============

In place-4 the worst path was a register bus output, from its register
through the port buffer in 158 ps against 162 ps. The tile's own share
was not timed again at the new split in these runs.
