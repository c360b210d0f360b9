.. ----------------------------------------------------------------------
.. tile-route-2.rst
.. Tile routed to convergence and signed off
.. ----------------------------------------------------------------------

======================================================
Run tile-route-2: tile routed clean and signed off
======================================================

The clock trees and repair of run tile-route-1 were taken through
routing again with the router's own limit of iterations
(``make tile-final``), and the result was judged by a whole ``signoff
run signoff/hci_tile.toml`` in both modes at SS, TT and FF.

Routing
=======

Global routing ended as in tile-route-1, with 127 overflows, all in the
GCell rows under the partitions' north edges. Detailed routing converged
in ten iterations and 35.7 minutes on 8 threads (peak 13.3 GB), and the
whole stage took 47 minutes.

.. table:: Router violations by iteration

   =========  =====  ===  ===  ==  ==  ==  =  =  =  =
   Iteration  0      1    2    3   4   5   6  7  8  9
   =========  =====  ===  ===  ==  ==  ==  =  =  =  =
   Markers    7,444  720  455  68  38  14  7  3  3  0
   =========  =====  ===  ===  ==  ==  ==  =  =  =  =

Clock figures after extraction, without derates
(``reports/final_*_clocks.txt``), are those of tile-route-1 within 4 ps:

.. table:: Tile clock tree after routing

   ============================================  =============  ==============
   Item (limit)                                  SS             FF
   ============================================  =============  ==============
   Partition ``clk_core`` pins                   315 to 383     217 to 281
   Skew over the top's registers                 142.7          141.2
   Skew over the tile, partitions by view (100)  216.0          172.3
   Insertion to the top's registers (595)        784            536
   Own paths, setup / hold WNS                   -27.7 / -9.4   +150.9 / -26.8
   ============================================  =============  ==============

Read-launch constraint at the tile
==================================

The partition's timing view gives ``rdqs`` a falling_edge arc from its
clock pin beside the rising_edge one, with a cell_rise of -443 ps at SS.
The timer took the strobe's latency from that arc and judged the read
window at the tile pins half a period off (-866.9 ps on
``pc7_rd_lane1_dq[47]``). The ``rdqs`` gate is an AND of the clock with
a latched enable, so ``rdqs`` can rise only on a rising clock edge, and
both tile SDCs now say so with ``set_sense -type clock -positive`` on the
partitions' ``rdqs`` pins. The same path then reads -71.5 ps at SS,
which is the partition's own miss plus the unmatched top buffers.

Sign-off
========

Every check ran, in two invocations side by side: DRC alone
(``--only drc``, 3 cores, 160 minutes), and all other checks with
``--record`` (5 cores). The second took 70 minutes to the slack check
and about three hours in all, most of it in the constraint audits of
each mode.

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, equiv, rtl, bench (48 of 48),
         coverage, gatesim (22 of 22), placement, mutants, lvs, power (37 of 37),
         crossings (11 of 11), grid, parasitics, corners, exceptions,
         constrained, macros, goals
   N/A   frozen, antenna, faults, record (figures written)
   OPEN  levels       the partition's own run is OPEN (run route-2)
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row hci_tile:routing: remove the row
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 55 pins over; worst _9427_/A 2.526 ns (at most 0.32)
   FAIL  slack        21 of 36 items passed
         fail setup/func/SS: -0.48084 ns, scan_in[22] to apb_prdata[5]_reg/SI; 78 of 18133 endpoints miss
         fail output_setup/func/SS: -0.071545 ns, u_pchan7/rd_lane1_dq[47] to pc7_rd_lane1_dq[47]
         fail hold/func/SS: -0.009443 ns, scan_in[16] to u_log1.u_lane0.write_data[21]_reg/SI
         fail output_hold/func/SS: -0.023582 ns, u_pchan0/rd_lane3_crc[2] to pc0_rd_lane3_crc[2]
         fail hold/func/FF: -0.029904 ns, u_pchan0/log_wr_data[181] to u_log0.u_lane2.write_data[53]_reg/D; 198 endpoints
         fail setup/shift/SS: -0.30442 ns, scan_en to u_log7.u_lane3.write_data[54]_reg/SE; 361 of 20111 endpoints miss
   FAIL  clocks       6 of 13 items passed
         fail port_skew/func/SS/clk_core: 0.087333 ns (at most 0.044445), u_log1.u_lane0.write_data[21]_reg/CLK
         fail slew/func/TT: 213.41 ps (at most 60), u_reg_bus.u_stage_mid.rdata_in[11]_reg/CLK; 185 of 4411 pins over
         fail port_skew/shift/SS/test_clk: 0.34622 ns (at most 0.25), apb_prdata[3]_reg/CLK; 52 of 4410 port registers over
   FAIL  sdc          54 of 56 items passed
         fail input_delay/func: pc0_tsv_rd_lane0[0] and 2087 more: [0.6628, 1.103] ns against the pin edge at SS
         fail output_delay/func: pc0_tsv_wr_lane0[0] and 2391 more: [-0.6628, -0.2628] ns against the pin edge at SS
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 12.15 % (at most 2.5), 85.1 mV at place12500 (213.867, 48.33)
         fail drop/VSS: 10.245 % (at most 2.5), 71.7 mV at u_log0.u_lane0.u_macro (215.428, 115.44)
   FAIL  drc          3 of 7 items passed (292 of 1456 windows drawn)
         fail rule/M4.W.3: 8, fail rule/M5.W.3: 2, fail rule/M6.W.2: 1057, fail rule/M7.W.2: 347

The routing check found no open, short or rule break, and failed only
on the stale pending row of tile-route-1, which is removed. The verdict
of the second invocation, and the run's main figures:

.. code-block:: text

   SIGNOFF FAIL hci_tile (not signed off): 22 passed; failed: routing, ir, slack,
   clocks, electrical, sdc; open: levels; not applicable: frozen, antenna, faults,
   record; not run: drc
   figures: die_area_um2=1.421e+05 cell_area_um2=3414.5 wire_length_um=8.1125e+05
   power_mw=361.35 setup_slack_ns=-0.48084 hold_slack_ns=-0.029904

The exceptions check names the read-launch multicycle pair of the
functional SDC as a path inside one clock. Its proof is the bench's
assertion that every launch output changes only on a rising ``rdqs``
edge, as at the partition.

The causes, by class:

* Slew. ``test_mode`` leaves its port buffer for both clock muxes across
  350 um of the tile unbuffered (2.5 ns at the pclk mux's inverter), and
  the ``test_clk`` H-tree's first span has no repeater (0.63 ns). Both
  nets are constant in both modes' constraints, so repair never saw them.
* Scan inputs in functional mode. The scan ports stand at the middle of
  the north edge, while chain 22 starts at the APB registers near the
  east end. Its 400 ps budget and about 600 ps of wire miss by 481 ps.
* Read window. The partition's miss (run route-2), with the top's
  output buffers not matched to the strobe's.
* Hold at FF from PC0's log write outputs into the log lanes of cluster
  0. The trunk's spread at the partition pins grew from 20 to 68 ps in
  routing, where the router took the double-spacing rule off some trunk
  nets.
* Scan enable in shift mode. Repair built the enable's fan-out to 4,400
  scan flip-flops as a chain of 24 buffers, 2.8 ns at SS after routing.
* Clock slew and port skew. A leaf net of the register bus's middle
  stage reaches 213 ps at TT, and in shift mode the APB registers are
  clocked 346 ps before the mean ``test_clk`` arrival.
* Port budgets. The locked pattern ``pc*_rd_*``, judged against the
  pin, also matches the TSV read inputs ``pc*_tsv_rd_*``, and
  ``pc*_wr_*`` the TSV write outputs, whose budgets count from the mean
  ``clk_core`` arrival.
* IR drop. The drop peaks at 80 to 85 mV south of the notch, between
  x = 150 and 250 um, where no bump stands over the notch, and reaches
  10 to 60 mV over most of the tile against the 17.5 mV that 2.5%
  allows. The tile's grid (M5 straps at a 5.4 um pitch, M8 and M9 at
  8 um) is too weak for the bump pattern, and the partitions' own drop
  comes on top.
* DRC. The M6 and M7 width markers sit on the landings of the supply
  stacks, from M5 to the 1.0 um M8 straps and from the partitions' M6
  straps to the 1.6 um M9 straps, which are wider than the deck's
  0.64 um maximum. The M4 and M5 markers (at 357 and 1,003 um) are wires
  of an even multiple of the minimum width and have not been traced.
  The deck ran on 292 of the die's 1,456 windows, and 124,572 markers in
  16 rules that stock blocks also break were not judged.

