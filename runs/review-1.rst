.. ----------------------------------------------------------------------
.. review-1.rst
.. Runs that cover the design review's tile findings
.. ----------------------------------------------------------------------

==============================================
Run review-1: design review cases at the tile
==============================================

The review findings DR-1, DR-9, DR-10 and DR-11 name a run of the tile
as their test. They were read from the tile of this pass, placed on the
views of the routed partition (run route-2) and routed as run
tile-route-1. Figures are in ps at SS unless stated.

DR-9: register bus to PC0
=========================

The placed tile's timing against the partition's port budgets
(``build/hci_tile/reports/place_interfaces.txt``):

.. code-block:: text

   Interface         Endpoints          WNS          TNS
   register bus            197          3.2          0.0
   register bus             3.2  u_reg_bus.u_stage_west.sel_out_reg/QN -> u_pchan0/reg_sel

The worst register bus path ends at ``u_pchan0`` and meets its 650 ps
budget with 3.2 ps to spare. Flat timing of the placed tile with the
routed partition netlist and ideal clocks (``make measure-flat-timing
MEASURE_CLOCKS=ideal`` on the stitched tile) gave +378.3 ps setup and
+242.0 ps hold into ``u_pchan0``'s register inputs, and +466.5 ps and
+153.2 ps out of its ``reg_rdata`` and ``reg_ack``. The pipeline stages
therefore close the 1,036 um run in one cycle each. The tile's sign-off
timing on the routed tile is in the section on DR-1.

DR-10: log area
===============

The floorplan check in CI holds the macro orientations (MY and R0 pairs)
and pin sides. The placed tile's global route ended with no overflow on
any layer, the log area included (``place_route.txt``):

.. code-block:: text

   M4             2160342        144674            6.70%             0 /  0 /  0
   M5             2159039        690608           31.99%             0 /  0 /  0
   Total         12559516       1320918           10.52%             0 /  0 /  0

After the clock trees, global routing ended with 127 overflows, all in
the GCell rows under the partitions' north edges, where the partition
obstruction leaves no capacity, and none in the log area.

DR-11: top cell count
=====================

.. table:: Top cell counts (tile-place-3)

   ==================================  ========  ============================
   Count                               Cells     Estimate
   ==================================  ========  ============================
   Synthesized, own cells              9,131     14,000
   Placed, own cells                   19,780    18,000 to 20,000
   Port buffers among them             9,359     about 9,360
   Scan flip-flops                     4,410     4,208 log retiming and more
   Taps and end caps (not counted)     13,105
   ==================================  ========  ============================

The placed count lies inside the re-estimate. Hold repair on the macro
inputs rests on the macro's typical-only model.

DR-1: core-clock port budgets
=============================

See the tile's sign-off run in run tile-route-1, whose slack items for
``pc*_tsv_*``, ``pc*_alert`` and ``pc*_throttle`` are quoted there.
