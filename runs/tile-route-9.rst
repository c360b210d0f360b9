.. ----------------------------------------------------------------------
.. tile-route-9.rst
.. Tile on the signed-off partition, log cluster 0 late
.. ----------------------------------------------------------------------

=====================================================
Run tile-route-9: tile on the partition of route-9
=====================================================

Run tile-route-9 is the committed tile flow of commit 2241cba (far
groups, the levelling loop's fix for EST-0104) on the views of the
signed-off partition of run route-9. It ran to the final database and
GDS in about 75 minutes on 4 threads (8 for detailed routing), and the
router ended with no violation.

Log cluster 0
=============

The clock report of the routed tile, before the trim (SS, extracted,
ps)::

   Group                                  Pins      Least       Mean    Largest     Spread
   clk_core top registers                 4359      477.8      509.1      606.2      128.4

   Cluster    Pins     Least      Mean   Largest    Target     Gated    Direct    Macros
   log0        572     528.3     563.4     606.2     515.6     562.5     540.6     570.0

Log cluster 0 came out 47 ps after its target, and its far group (PC0's
register bus stage, 40 registers held beside the partition's pins at
x = 66 um) up to 606 ps. The worst hold path at SS, -37.4 ps from a log
read address register into a scan input of a log write data register,
shows the cause in its capture clock::

     5   58.0   94.1   37.9  379.5 ^ log0_tap13488/Y (BUFx8_ASAP7_75t_L)
     1    2.4   42.1  121.2  500.7 ^ u_log0.u_write_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

The far group's buffer hung on the cluster's tap, 157 um away, so the
tap drove 56 fF with 91 ps of slew, and both of the cluster's clock
gates were slowed by their input slew. The levelling at global routing
cannot make a cluster earlier, since its chains only add delay.

After the clock trim and the flavour-swap ECO the final reports read
``clk_core`` skew over the top's registers of 99.1 ps at SS and 94.2 ps
at FF, ``clk_core`` hold +0.1 ps at SS but -31.6 ps at FF, and the read
window at the tile pins -3.0 ps of setup and +3.1 ps of hold at SS
(+4.2 and +11.9 ps at FF). Sign-off was not run on this tile.

Fix
===

The wires to a cluster's far groups now hang on a feed buffer beside
the tap (BUFx12f in SLVT), which the tap drives over a short wire. At
global routing the log clusters' skew fell from 138.7 to 68.3 ps and
the latest log cluster register from 618.4 to 551.0 ps (run
tile-route-10).
