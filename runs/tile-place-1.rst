.. ----------------------------------------------------------------------
.. tile-place-1.rst
.. First placement of the tile
.. ----------------------------------------------------------------------

===============================
Run tile-place-1: placed tile
===============================

``make tile-place`` with the partition outline of run place-3 (119.448 x
41.310 um) and its views written at placement. The die is 1,033.992 x
137.430 um with the northwest notch of 210 x 66 um blocked, partition
pitch 129.168 um (channels 9.72 um), and the 32 log macros in facing
MY/R0 pairs in the north band, PC0's pairs in a second row just east of
the notch above PC1's.

.. table:: Cells of the top

   ==========  ==========  =====================================================
   Stage       Own cells   Breakdown
   ==========  ==========  =====================================================
   Synthesis   9,131       4,410 flip-flops, 4,390 inverters, 16 clock gates
   Placement   23,543      9,359 port buffers, about 5,000 repair buffers, 56 ties
   ==========  ==========  =====================================================

Taps and end caps (13,105) are not counted. The placed count is above
the 18,000 to 20,000 estimated in the specification. The tile's own
paths meet the period at SS with ideal clocks:

.. code-block:: text

   Interface         Endpoints          WNS          TNS
   APB                     218        360.4          0.0
   register bus             78         83.1          0.0
   log bus                6744        163.6          0.0
   reset                    15        184.2          0.0

Against the partition budgets of the first split the top's segments to
and from the partition pins read as below. These figures moved the
split (runs place-4 and place-5): the TSV budgets gave the top 90 ps
more and the register bus and ``rst_n`` 150 ps more, which turns the
worst of each positive (+55.7 ps for the TSV ports, +130.7 ps for the
reset, computed from this run's arrivals, not rerun).

.. code-block:: text

   Interface         Endpoints          WNS          TNS
   log bus                4216        255.0          0.0
   register bus            197         24.0          0.0
   reset                     8        -19.3        -19.3
   TSV ports              4544        -34.3     -76800.0
   PHY ports              2352          6.4          0.0

Global routing of the placed tile ended with no overflow (M5 the
busiest layer at 25.6%, 803,500 um of wire), so no soft blockages were
needed at the channel mouths.

Open after this run:

* Paths through the partitions cannot be judged with the views written
  at placement. The clock pin of the SS view carries 1,374 ps of clock
  insertion from the unbuffered placed clock net, and every whole path
  into a partition then misses by about 1.1 ns. Views written after the
  partition's clock tree replace them.
* The place stage's gate fails on ``check_setup``: the eight ``pc*_rdqs``
  ports and ``scan_out[15:0]``, which the unstitched views give no arc.
* The stage took 37 minutes, most of it in timing repair of the long
  port nets.

.. image:: hci_tile_place.png
   :width: 100%
