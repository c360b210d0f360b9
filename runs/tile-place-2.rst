.. ----------------------------------------------------------------------
.. tile-place-2.rst
.. Tile placement at the moved budgets
.. ----------------------------------------------------------------------

=====================================
Run tile-place-2: placed tile again
=====================================

``make tile-place`` at the budget split of run place-5 and with the
partition views written from the stitched partition, so that
``scan_out`` has its arcs. The placement gate now passes: every SDC
object matches, every supply pin is connected, the 40 macros are legal,
and ``check_setup`` names only the eight forwarded ``pc*_rdqs`` ports,
which are set aside as clock sources.

.. code-block:: text

   Tile paths at SS, placed, between the tile's own registers, macros and ports (ps)
   Interface         Endpoints          WNS          TNS
   APB                     218        384.1          0.0
   register bus             78        118.5          0.0
   reset                    14        249.3          0.0
   log bus                6744        275.4          0.0

   Tile paths at SS, placed, to and from partition pins against the partition's port budgets (ps)
   Interface         Endpoints          WNS          TNS
   log bus                4216        264.1          0.0
   register bus            197        139.1          0.0
   reset                     8        241.0          0.0
   TSV ports              4544         56.0          0.0
   PHY ports              2352          6.4          0.0

.. table:: Before and after the budget split

   ==============  ==================  ==========  ==========  ==========
   Run             Register bus (ps)   Reset (ps)  TSV (ps)    Own cells
   ==============  ==================  ==========  ==========  ==========
   tile-place-1    +24.0               -19.3       -34.3       23,543
   tile-place-2    +139.1              +241.0      +56.0       23,283
   ==============  ==================  ==========  ==========  ==========

The worst PHY port, ``throttle`` of PC2 at +6.4 ps, leaves little of the
50 ps that the top keeps for its south strip. Paths through the
partitions still read about -1.19 ns, because the partition views come
from a database whose clock net is not yet buffered. The stage took
34 minutes.
