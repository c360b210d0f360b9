.. ----------------------------------------------------------------------
.. integration.rst
.. Conditions for placing the tile in the base die
.. ----------------------------------------------------------------------

=============================
Gelada-HCI integration notes
=============================

1 Tile
======

Gelada-HCI (``hci_tile``) is one HBM base-die channel interface tile in
ASAP7 at 1.125 GHz, serving eight pseudo-channels between the host PHY
and the stack's TSVs. The base die carries eight tiles. Ports, registers
and behaviour are specified in the interface specification
(``doc/interface.rst``), and the structure and budgets in the
specification (``doc/specification.rst``).

The outline and pins below are as planned. They will be confirmed by the
first placed run of the tile, and the outline then joins the locked
limits.

2 Outline and pins
==================

The tile is an L. It is delivered as a rectangular die of 1,033.992 x
137.430 um (run tile-place-1) whose northwest notch, x 0 to 210 um and
y 71.28 to 137.43 um, holds no cells
or wiring of the tile. The LEF marks the notch with an overlap shape, and
the stack's test-port and thermal-sensor block stands in it.

The ports are placed on three edges, as listed below.

.. table:: Pin placement (run tile-place-1)

   ============================  ========================================================  ======
   Edge                          Ports                                                     Count
   ============================  ========================================================  ======
   South                         PHY ports of each pseudo-channel below its partition,     4,704
                                 PC0 west, lane 0 west within each
   North, above the partitions   TSV ports of each pseudo-channel above its partition's    4,544
                                 TSV pins, on the notch's south edge (y = 71.28 um)
                                 for PC0 and most of PC1
   North, at x = 517 um          ``clk_core``, ``test_clk``, ``rst_n``, ``test_mode``,     53
                                 ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
   East                          APB ports, ``pclk``, ``presetn``                          90
   Total                                                                                   9,391
   ============================  ========================================================  ======

Signals use M1 to M7 inside the tile, and M8 and M9 carry only power.
Pins are planned on M5 on the north and south edges and on M4 on the east
edge. All ports except the 32 ``wdqs`` clock ports has a buffer inside
the tile.

3 Clock alignment and port timing
=================================

The budgets at the tile's ``clk_core`` ports count from the mean
``clk_core`` arrival at the tile's registers, not from the edge at the
``clk_core`` pin. The stack's TSV interface and the PHY's alert and
throttle receivers must therefore be clocked by a ``clk_core`` aligned to
that arrival. The arrival at each corner will be given with the tile's
timing models once its clock tree is built. The port registers sit within
30 ps of the mean arrival.

The port budgets at the tile pins are listed below. Each port is timed
with a BUFx4_ASAP7_75t_R driver and a 10 fF load.

.. table:: Tile port budgets

   ==============================================  ==========  =====================================
   Ports                                           Clock       Budget
   ==============================================  ==========  =====================================
   ``pc<N>_wr_lane<L>_*``                          ``wdqs``    Input 60 ps min, 380 ps max after
                                                               the ``wdqs`` edge at the pin
   ``pc<N>_rd_lane<L>_*``, ``pc<N>_rd_valid``      ``rdqs``    Within +-45 ps of the ``rdqs`` edge
                                                               at the pin
   ``pc<N>_tsv_wr_*``                              clk_core    Output 400 ps
   ``pc<N>_tsv_rd_*``, ``pc<N>_tsv_status_*``      clk_core    Input 440 ps
   ``pc<N>_alert``, ``pc<N>_throttle``             clk_core    Output 350 ps
   ``apb_*``                                       ``pclk``    Input and output 4.0 ns
   Scan ports (shift mode)                         test_clk    Input and output 2.0 ns
   ==============================================  ==========  =====================================

4 Conditions on the partners
============================

The tile is correct only under the conditions below. Each is an
assumption of the design and is not checked by the tile.

.. table:: Conditions

   ============  ==============================================================  ============================
   Partner       Condition                                                       Reason
   ============  ==============================================================  ============================
   Stack         The TSV receiver resets with ``rst_n``                          Replay state after a reset
   Stack         One status per received burst, in send order, within            Replay and quiet period
                 S = 24 cycles of the burst leaving the tile
   Host PHY      No write burst later than R = 16 cycles after ``throttle``      Log overflow
                 rises at the pin
   Host PHY      Lane-to-lane ``wdqs`` skew at the pins at most 0.75 T           Capture FIFO depth
                 (667 ps)
   Stack, PHY    ``clk_core`` aligned to the mean arrival at the port            Port budgets
                 registers (section 3)
   Base die      Notch of about 210 x 66 um at the northwest corner              Log bus channel
   Base die      Supply bumps on a 50 um pitch over the tile                     IR budget
   ============  ==============================================================  ============================

After a failed burst the stack must discard all later bursts until the
failed one arrives again, and return a status for each discarded burst.
A stack slower than S stays correct as long as its statuses come before
the quiet period ends after a reset, but above 31 cycles ``throttle``
limits the sustained write rate.

A notch wider than about 210 um would move PC1's log buses under it as
well, putting about 1,050 wires into the 24 um channel between the notch
and the partitions, which is more than the channel can carry. The notch
is therefore a condition of the floorplan.

5 Power
=======

The tile is fed at M8 and M9 from bumps on a 50 um pitch, which is an
assumption of the power grid. The static drop is limited to 3% per rail
from the bumps to the cells, shared as 2.5% for the tile's grid down to
the partitions' pins and 0.5% inside each partition. Each of the 32 log
macros is taken as 2 mW, 64 mW in all. The macro has only a typical
model, so this figure is an estimate. The tile's total power will be
given from the sustained workload on the final netlist.

6 Software sequence after reset
===============================

Registers are reached over APB at byte address 0x100 N + 4 A for
register address A of pseudo-channel N. Writes must set
``apb_pstrb[1:0]`` to 2'b11. After ``rst_n`` all partitions are disabled,
and software brings each one up as follows:

1. Wait at least 6 ``pclk`` cycles after ``rst_n`` rises. An access that
   starts earlier can end with ``apb_pslverr`` and changes nothing.
2. Write the known TSV repairs to ``WR_MAP<L>`` (byte offset 0x10 + 4 L)
   and ``RD_MAP<L>`` (byte offset 0x20 + 4 L). Lanes without a repair
   keep the reset value 0.
3. Write ``THRESHOLD`` (byte offset 0x08) if a value other than the
   default 40 is wanted.
4. Set ``CTRL.ENABLE`` (byte offset 0x00, bit 0).
5. Read ``STATUS`` (byte offset 0x04) until ``READY`` (bit 2) is 1. The
   lanes open once the quiet period of 48 core cycles has passed, and
   ``throttle`` then falls.

Repairs found later can be written at any time. A write map takes effect
when the sender has drained and a read map in the first cycle without a
read burst, and ``STATUS`` shows each map as pending until then.

7 Test mode
===========

The tile is tested by full scan from one test clock, with the rules
below.

* ``test_mode`` changes only while all clocks are stopped.
* In the functional mode ``test_mode`` and ``scan_en`` are 0.
* With ``test_mode`` at 1, all clock roots are switched to ``test_clk``,
  at most 200 MHz. The PHY's strobes are not needed.
* ``scan_en`` at 1 shifts all chains by one bit per rising edge of
  ``test_clk``, and ``scan_en`` at 0 is the capture cycle.
* There are 24 chains. Chains 0 to 15 pass through the partitions from
  ``u_pchan0`` to ``u_pchan7``, and chains 16 to 23 hold the top's
  flip-flops.
* After ``test_mode`` returns to 0, ``rst_n`` must be asserted before
  traffic, because scan leaves the registers in an arbitrary state.

8 Hand-off views
================

The tile is handed over with its GDS, its LEF with the notch shape, its
Liberty models at SS, TT and FF, the netlist, SPEF, the constraints of
each mode (func and shift) and the lane report of all 32 lanes at SS and
FF. The same views of the partition are handed over with it. None of
these has been built yet.
