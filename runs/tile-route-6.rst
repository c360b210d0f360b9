.. ----------------------------------------------------------------------
.. tile-route-6.rst
.. Tile routed without top read buffers
.. ----------------------------------------------------------------------

====================================================
Run tile-route-6: tile without top read port buffers
====================================================

The first tile run on a fresh machine took the partition of run route-5,
rebuilt from the committed flow with views equal to those committed. It
differed from tile-route-5 in four ways:

* the read outputs (``rd_*``, ``rdqs``) were wired straight from the
  partition pins, with no port buffer of the top;
* the registers at PC0's register bus pins were held 2 um above those
  pins through global placement;
* the tree stage kept 15 ps more hold margin on every TSV input in the
  functional mode (20 ps in shift mode) and 40 ps more on the APB
  registers' paths into core registers in shift mode;
* repair in shift mode cut wires at 150 um with 20% slew margin.

Placement, the trees and detailed routing (53 minutes, 8 threads, no
violation) ran on that flow. The clock trim, the ECO and the final
database ran on the committed trim, which also levels the partitions'
trunk feeds.

Read window
===========

Without top buffers the window at the tile pins read -1.2 ps of setup
and +0.7 ps of hold at SS, and -1.5 and +20.1 ps at FF (final reports),
against -5.2 and -1.0 ps at SS with BUFx4 buffers in tile-route-5.
Sign-off's electrical check wants a buffer of the top's at every port
that switches, so the buffers came back in tile-route-7 as BUFx12f in
SLVT, whose cost the specification derives in section 11.3.

Clock tree
==========

The routed trunk brought PC0 and PC1 25 to 30 ps after the other
partitions. Its west second-level net came out at 22.7 fF and 3.86 kohm
against 15.3 to 18.5 fF on the others. PC0's clock pin stands at the
east end of its register bus pins, where the held cells sat on its feed.
The trim then gave the six earlier feeds slower flavours:

.. code-block:: text

   Partition  Feed                     Pin before  Pin after
   u_pchan0   BUFx8_ASAP7_75t_L             284.2      290.7
   u_pchan1   BUFx8_ASAP7_75t_SL            288.1      288.1
   u_pchan3   BUFx8_ASAP7_75t_R             257.9      272.6
   u_pchan7   BUFx8_ASAP7_75t_R             260.2      275.0

The log clusters east of the notch landed 25 to 40 ps before their
targets once routed, beyond what the chain flavours can take back. Two
register bus registers held by PC0 (``reg_wdata[14]`` and
``reg_wdata[15]``) hung on a leaf of log cluster 0 whose wire took
37.3 ps, with 121 ps of slew at the clock pin, and they set the largest
arrival (573.1 ps at SS). ``make measure-core-clock`` read a flat skew of
113.5 ps at SS and 100.0 ps at FF against 100 ps. In tile-route-7 the
held cells stand 10 um west of the pins, the clusters are aimed 25 ps
late on the global routes, and the extra TSV margin covers the status
inputs alone, since on the read data it put 834 hold cells into the
channels.

Timing
======

The final reports read +0.6 ps of setup and +12.2 ps of hold at SS, and
-8.8 ps of hold at FF on a scan link from log cluster 2 into log
cluster 0, whose clock reaches it 86 ps later at FF.

.. code-block:: text

   log_rd_data[561]_reg/QN -> log_rd_data[246]_reg/SI   FF   -8.8 ps
   launch clock through log2_feed, capture through log0_feed (trunk_l2_0: 55.8 ps)

``make measure-flat-timing`` ran twice. With each copy's lane and core
exceptions applied to every path from its lanes, the scan links into the
next partition lost the tile's clock latency and read -217.4 ps of setup
at SS. With the exceptions ending at the copy's own registers, the worst
setup is -45.0 ps on the TSV read inputs, which carry the hold cells of
the extra margin, and hold passes at SS. At FF, flat hold reads -8.8 ps
(the scan link above) and the pairing of the partitions' minimum input
delays fails on 11 of 16 entries, down to -8.2 ps on PC5's log read data
against 10 ps, because the clusters launch early.

The lanes (``make measure-lanes``), area, SLVT share, pass-through and
four-state checks passed.
