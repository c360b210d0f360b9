.. ----------------------------------------------------------------------
.. route-1.rst
.. First clock tree and routing of the partition
.. ----------------------------------------------------------------------

=============================================
Run route-1: partition trees, routing and GDS
=============================================

The first pass of ``make pchan-cts`` and the routing stages ran on the
placed partition of run place-3, before stitching. Detailed routing ran
with two router iterations only, to reach a sign-off timing run early,
so it ended with 15,356 routing violations and is not a routed result.
The figures below locate the work that the next pass takes on. Skew,
insertion and slack are in ps, after the tree from placement wires and
at the end from extracted parasitics.

.. table:: Clock trees and read window

   ======================================  ===========  ===========  ==========  ==========
   Item (target)                           Tree, SS     Tree, FF     Final, SS   Final, FF
   ======================================  ===========  ===========  ==========  ==========
   ``clk_core`` skew / insertion (55/350)  39 / 331     27 / 189     58 / 266    38 / 154
   Lane trees skew / insertion (25/150)    10 / 154     7 / 90       11 / 136    8 / 79
   ``rdqs`` group skew (15)                25           18           38          24
   Read window setup / hold, worst lane    -47 / -24    -24 / +5     -34 / -10   -16 / +9
   ======================================  ===========  ===========  ==========  ==========

Global routing ended with no overflow (218,239 um of wire). The cell area
grew to 3,336 um2, 73% of the core. ``signoff run --only timing`` on the
final database passed parasitics, corners, exceptions, constrained and
sdc, and failed these:

.. code-block:: text

   fail output_setup/func/FF: -0.03002 ns, rd_lane1_dq[29]_reg/QN to rd_lane1_dq[29]; 289 of 877 endpoints miss
   fail hold/shift/SS: -0.032125 ns, wr_lane3_dq[5] to u_capture_fifo3.g_entry[5].entry_word[5]_reg/D; 832 of 13554 endpoints miss
   fail slew/func/TT: 125.23 ps (at most 60), log_wr_data[118]_reg/CLK; 641 of 4482 pins over
   figures: setup_slack_ns=-0.057261 hold_slack_ns=-0.032125

The causes found so far:

* The read window of +-35 ps loses 34.7 ps to clock uncertainty on the
  same-edge check and about 20 ps a side to the 5% derates on the
  unshared clock paths of the launch registers and the ``rdqs`` chain.
  The split of the window in the specification leaves neither out yet,
  and ``rd_valid``, clocked without a gate, arrives about 30 ps later than
  the data bits.
* Clusters of up to 80 sinks in the core tree gave a clock slew of 125 ps
  at TT against the 60 ps limit. Clusters of 24 to 30 are the next
  setting.
* The ``test_clk`` balancing ahead of the lane muxes delays the lanes by
  134 ps, and no session repairs hold in shift mode, which leaves the
  capture-mode hold misses that the review case R2-3 predicted.
* The router did not converge in two iterations; the packed lane
  clusters (exclusive regions at about 70%) are the first suspect.

Not run: the routing to convergence, DRC, LVS, antennas beyond the
check, IR drop, and the views after routing.
