.. ----------------------------------------------------------------------
.. place-2.rst
.. Placement of the partition at depth 6
.. ----------------------------------------------------------------------

================================
Run place-2: placed partition
================================

``make pchan-place`` on the RTL with depth 6 and the registered bus and
reset inputs. The die is 119.448 x 41.310 um (core 117.288 x 39.150 um)
from synth-2's 2,662 um2 with scan flip-flops at 58.0%, an aspect of
2.9:1. Timing is read at SS with the functional constraints, 5% derates,
3% setup uncertainty and ideal clocks.

.. code-block:: text

   Clock        Setup (ps)    Hold (ps)
   clk_core           31.3         13.6
   wdqs0             177.9         40.7
   wdqs1             185.6         40.7
   wdqs2             189.5         40.7
   wdqs3             181.6         40.7
   rdqs             -103.8        109.3

The partition's own paths meet the period. The ``rdqs`` group holds the
289 launch registers against the forwarded strobe. With ideal clocks the
strobe has no latency, while data leaves 100 ps after the edge (flip-flop,
the inverter on the scan flip-flop's QN, and the port buffer). The
strobe's matched delay is built with the clock tree, so this group is
judged after that stage and not at placement.

Run place-3 repeated this with the north pin split moved from 55% to 65%
of the width, so that PC1's log pins stand east of the tile's notch at
this narrower outline. ``clk_core`` then read +37.4 ps of setup and
+12.6 ps of hold, the lanes at least +176.5 ps, and ``rdqs`` -102.2 ps,
with 17,015 placed cells.

The placement gate passed in both runs: every SDC object matches, ``check_setup``
names only the ``rdqs`` port itself (a forwarded clock, set aside with
its reason), and every supply pin is connected. 16,970 cells were
placed, 5.6% of them SLVT.

.. image:: hci_pchan_place.png
   :width: 100%
