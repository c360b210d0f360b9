.. ----------------------------------------------------------------------
.. tile-route-22.rst
.. Both levels rebuilt on timing models of both modes
.. ----------------------------------------------------------------------

==========================================================================
Run tile-route-22: both levels on timing models of both modes
==========================================================================

Run tile-route-22 rebuilt both levels from an empty ``build/`` on 15
cores, at the commits from 6f405cf to 2484aef. Each partition timing
model is now written in a functional and a shift session, and the shift
model's arcs on ``test_clk`` are added to the functional one
(``flow/common/views_modes.py``). The tile's shift-mode sessions read
these models, and its functional sessions the functional model alone.
The run ended in the tile's shift ECO stage when the session ran out,
so the tile has no final database, views or sign-off from it.

Partition
=========

The partition's layout is release 1.2's. Its functional models and LEF
equal the committed ones byte for byte, and each corner's model gains
2,597 arcs on ``test_clk`` over 1,745 pins (every ``scan_out`` from
``test_clk``, every input against it). Sign-off on the RTL of commit
6f405cf, whose netlists equal those of the frozen RTL byte for byte,
passes::

   SIGNOFF PASS hci_pchan: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Its DRC draws with seeds 2 to 9 beside the full run's pass, and together
they check all 60 windows (``make drc-cover-pchan``: windows checked 60
of 60). The core clock measurement over every ``clk_core`` register
reads 149.8 ps of skew at SS and 99.5 ps at FF against 80 ps, and the
core tree without the read launch branch 31.5 and 23.4 ps.

Tile: test clock balance
========================

The first tile attempt read the new models in every session, and the
placement gate stopped::

   Warning: There are 8 unclocked register/latch pins.
     u_pchan0/test_clk
   Warning: There are 6808 unconstrained endpoints.
   CHECK FAILED: check_setup is not clean

The timer counts the parked ``test_clk`` pins as unclocked and every
input that they constrain as unconstrained, although each is timed on
its functional clock. Functional sessions therefore read the functional
model (sign-off's constrained check, which reads every mode, passes on
the merged model in CI's early run).

The second attempt reached the shift repair with release 1.2's test
clock balance, which matches the partitions' ``test_clk`` pins to the
shift arrival at their ``clk_core`` pins. Read through the new models,
shift mode then missed hold on partition inputs::

   [INFO RSZ-0046] Found 5514 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -69.641 | -112051.844 | u_pchan0/tsv_status_seq[4]
   [INFO RSZ-0032] Inserted 6422 hold buffers.

The partition's model gives its ``test_clk`` pin a latest clock tree
path 66 ps longer than its ``clk_core`` pin's at an ideal slew, so its
registers ran that much later in shift mode than the balance assumed.
Release 1.2's tile carries the same balance, so its capture cycles in
shift mode miss hold by up to about 70 ps on the placement estimate.
The run was stopped, and the balance now matches the ``test_clk`` pins
that lead ahead of the ``clk_core`` pins (84.4 ps at the pins' slews).

.. table:: Test clock balance in shift mode at SS, placement parasitics (ps)

   ====================================  =================  =================
   Figure                                Release 1.2 rule   Lead counted
   ====================================  =================  =================
   Partition ``clk_core`` pins, mean     454.0              551.7
   Partition ``test_clk`` pins, mean     462.6              462.6
   Core mux test input chain             1 cell             3 cells
   Shift hold misses before repair       5,514 (-69.6)      478 (-73.8)
   Hold cells added by shift repair      6,422              488
   ====================================  =================  =================

The worst of the 478 misses left is on the reset synchronizer's first
stage, and the repair closes them (+0.6 ps once legalized).

Tile: read window
=================

With the new balance the tile's read trim and read ECO stages read the
window at the tile pins on the final wires at SS, before the shift ECO::

   Part  Short Moved   Before    After
   PC2      46    10    -0.18     0.12
   PC7      50    21    -0.25     0.03

Every partition reads +0.03 ps or more there. Sign-off has not read it.

Not run or not judged
=====================

* The tile's shift ECO stage, final database, GDS, views and sign-off.
  The committed tile views are release 1.2's and have no arc on
  ``test_clk``, so the next full run's rebuilt check will differ until
  ``make handoff-update`` takes the new ones.
* The tile's core clock skew over every register, flat timing, the lane
  report and the scan shift simulation of the final netlists.
