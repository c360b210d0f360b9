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
and the stack's TSVs. The base die carries eight tiles. Each tile holds
eight hardened partitions (``hci_pchan``, ``u_pchan0`` to ``u_pchan7``)
in one row along its south edge and their replay logs, 32
``fakeregfile_64x64`` macros, in a north band. Ports, registers and
behaviour are specified in the interface specification, and the
structure and budgets in the specification.

The tile is handed over as a hard block with the views of section 10.
Its outline and pins are fixed by the committed outline and pin table
(sections 2 and 3). The figures below come from run release-3, the
build of release 1.2 from a clean checkout, unless another run is named;
the views committed in ``handoff/`` are those of run tile-route-25,
which adds the shift mode's arcs on ``test_clk`` to the timing models
indexed by input slew (section 10). Release-3's partition and clock
trees are those of run release-2 (release 1.1), whose figures stand
where that run is named. Release 1.0 (run release-1) was
built on views at an ideal slew; where a figure of it is still given,
its run is named. Both levels read SIGNOFF PASS in both modes on the
layout of run tile-route-25; the misses that concern an integrator are
stated where they arise.

2 Outline and notch
===================

The tile is an L. It is built as a rectangular die of 1,033.992 x
137.430 um whose northwest notch holds no cells and no wiring of the
tile on any layer, M1 to M9 and Pad. The stack's test-port and
thermal-sensor block is placed in the notch. Coordinates below are in
um from the tile's southwest corner, as placed in R0.

.. table:: Outline

   ====================  ==============================================  ===================================
   Region                Extent (um)                                     Contents
   ====================  ==============================================  ===================================
   Die                   x 0 to 1,033.992, y 0 to 137.430                Bounding box of the L
   Notch                 x 0 to 210.006, y 71.280 to 137.430             Free for the base die
   South band            x 0 to 1,033.992, y 0 to 71.280                 Partition row and PC0's log buses
   North band            x 210.006 to 1,033.992, y 71.280 to 137.430     Log macros, log registers, APB slave
   ====================  ==============================================  ===================================

The L has the six edges below, which name the pin sides in section 3.

.. table:: Edges of the L

   ===============  =============================  ====================================
   Edge             From (x, y)                    To (x, y)
   ===============  =============================  ====================================
   south            0, 0                           1,033.992, 0
   east             1,033.992, 0                   1,033.992, 137.430
   north            210.006, 137.430               1,033.992, 137.430
   notch_east       210.006, 71.280                210.006, 137.430
   notch_south      0, 71.280                      210.006, 71.280
   west             0, 0                           0, 71.280
   ===============  =============================  ====================================

The abstract LEF gives the L in two ways. Every obstruction covers the
two bands alone and leaves the notch open, and the two bands are also
given as ``OVERLAP`` shapes. The kit's technology LEF has its
``OVERLAP`` layer commented out, so a reader on that technology warns
once and skips these shapes, while the obstructions written before them
are kept. A technology that defines ``OVERLAP`` gets the rectilinear
outline for placement checks as well.

The outline and the edges are committed as ``handoff/hci_tile_outline.txt``,
generated from the frozen floorplan.

3 Pins
======

The tile has 9,391 signal pins. Every pin is a rectangle that lies
inside the L and touches one of its edges, 0.024 x 0.192 um on M5 along
the north and south edges and 0.192 x 0.024 um on M4 along the east
edge. The table gives the pins by edge and layer.

.. table:: Pins by edge and layer

   ===========  =====  =====================================================  ======  ===========================
   Edge         Layer  Ports                                                  Count   Span (um)
   ===========  =====  =====================================================  ======  ===========================
   south        M5     PHY ports of each pseudo-channel below its partition,  4,704   x 6.336 to 1,027.656,
                       PC0 west, lane 0 west within each, 588 per partition           588 pins per 117.1 um
   notch_south  M5     TSV ports of PC0 and PC1, 568 each                     1,136   x 6.288 to 202.680
   north        M5     TSV ports of PC2 to PC7, 568 each                      3,408   x 264.624 to 977.688
   north        M5     ``clk_core``, ``test_clk``, ``rst_n``, ``test_mode``,  53      x 513.240 to 520.752,
                       ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``             ``clk_core`` at 516.996
   east         M4     APB ports, ``pclk``, ``presetn``                       90      y 49.776 to 134.964
   ===========  =====  =====================================================  ======  ===========================

Each PHY and TSV port stands straight below or above the partition pin
that it serves, which keeps each port's wire into the tile short. The
supply pins ``VDD`` and ``VSS`` are the M9 straps of section 8.

The full table, with each pin's edge, layer and rectangle, is committed
as ``handoff/hci_tile_pins.txt``. ``make pin-table`` writes it from the
tile floorplan, and ``make check-pins`` fails on any pin of the built
tile that is missing, extra or differs in edge, layer or rectangle, and
on any change of the outline. The routed database of run tile-route-3
matches the table exactly, and the outline and pins of runs tile-route-5
to tile-route-7 are unchanged from it.

4 Clocks and port timing
========================

4.1 Core clock
--------------

``clk_core`` enters at the middle of the north edge and is distributed
by a balanced trunk to the eight partitions and the eight log clusters.
The port budgets of every ``clk_core`` port count from the mean
``clk_core`` arrival at the tile's registers and not from the edge at
the pin (design review DR-1). The stack's TSV interface and the PHY's
``alert`` and ``throttle`` receivers must therefore be clocked by a
``clk_core`` aligned to that mean arrival, which means that the edge
at the tile's ``clk_core`` pin leads their clock by the amounts below.

.. table:: clk_core arrival from the tile pin (run release-2, extracted, no derate)

   ========================================  ==========  ==========  ==========
   Figure                                    SS          FF          Limit
   ========================================  ==========  ==========  ==========
   Mean arrival at the top's registers       515.1 ps    329.4 ps
   Arrival at the partition pins             270.5 to    193.9 to
                                             279.1 ps    200.1 ps
   Largest insertion over the flat tile      544.8 ps    360.4 ps    595 ps
   Skew over the flat tile                   68.8 ps     45.5 ps     100 ps
   ========================================  ==========  ==========  ==========

The top's port registers are meant to sit within 30 ps of the mean
(specification, section 11.2). The written constraints of section 10
name the register nearest the mean as the reference pin of every
``clk_core`` budget, so that an integrator's timer places the budgets
where sign-off placed them. The register bus registers held at PC0's
pins have a clock branch of their own, a far group of log cluster 0
(specification, section 9.4).

4.2 Write strobes and read strobes
----------------------------------

Each ``pc<N>_wdqs<L>`` goes from its tile pin to the partition pin
without a buffer. Write data must change between 60 ps and 380 ps after
the rising ``wdqs`` edge at the tile pin, and lane-to-lane ``wdqs`` skew
at the pins must stay within K = 0.75 T (667 ps). ``pc<N>_rdqs`` is
``clk_core`` forwarded through a clock gate in the partition and a
BUFx12f port buffer in the top, the same cell as each read data bit's.
The read window puts every read data, CRC and ``rd_valid`` bit within
+-45 ps of the strobe's rising edge at the pins. The buffers' threshold
flavours are trimmed on the routed tile to centre each partition's
window, so the tile's timing views hold only for that database and are
written after the trim.

The tile's timing model gives arcs from ``clk_core`` to ``pc<N>_rd_*``
and to ``pc<N>_rdqs`` of about 500 ps at SS, most of them on a shared
clock path. A base die that derates these whole arcs against each other
takes more than the window leaves, so the read window must be timed
against ``rdqs`` with credit for the shared path, or on the flat tile.

The table gives the lane figures of runs release-1 and release-2
without derates, from the lane report of each run, which lists every
lane at SS and FF, and release-3's read launch offsets; release-3's
capture figures equal release-2's. The committed lane report
(Gelada-HCI lane report) is that of release-3. A partition pin is read there at the cell
that drives it.

.. table:: Lane figures (runs release-1, release-2 and release-3)

   ==============================================  ===================  ===================  ==========
   Figure                                          SS                   FF                   Limit
   ==============================================  ===================  ===================  ==========
   Capture insertion from the tile's ``wdqs`` pin  136.8 / 136.3 ps     85.3 / 85.1 ps       150 ps
   Capture skew from the tile's ``wdqs`` pin       15.9 / 15.9 ps       13.4 / 13.4 ps       25 ps
   Read launch offset at the tile pins, release-1  -18.9 to -5.4 ps     -13.7 to -1.9 ps     +-45 ps
   Read launch offset at the tile pins, release-2  -20.1 to -6.9 ps     -14.4 to -2.1 ps     +-45 ps
   Read launch offset at the tile pins, release-3  -19.6 to -8.2 ps     -15.2 to -3.4 ps     +-45 ps
   ==============================================  ===================  ===================  ==========

The read offsets are nominal. Sign-off checks the same window with the
setup and hold uncertainty and the 5% derates. At the partition pins it
passes with +2.1 ps of setup and +2.5 ps of hold at SS. At
the tile pins, on the partition's views indexed by slew, sign-off of
run release-3 reads -0.004 ps of setup (2 of 4,762 endpoints,
``pc7_rd_lane0_dq[23]``) and -0.035 ps of hold (1,
``pc7_rd_lane0_dq[19]``) at SS after the read trim and the read ECO
stage, +4.0 and +6.2 ps at TT, and +4.6 and +10.1 ps at FF; release 1.1
read -2.0 and -1.9 ps at SS (run release-2). Sign-off of run
tile-route-25 reads the window met at SS with no margin: +0.1 ps of
setup (``pc7_rd_lane0_dq[23]``) and +0.0 ps of hold
(``pc7_rd_lane0_dq[19]``). Flat timing of both netlists reads +2.3 ps
of setup and -4.0 ps of hold at SS on those bits (run tile-route-23),
so the window at the tile pins is met in sign-off and missed by 4.0 ps
of hold in flat timing. The capture
lanes meet their limits in every run.

4.3 Port budgets
----------------

The port budgets at the tile pins are listed below. Each port is timed
with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load. All ports except
the 32 ``wdqs`` pins have a buffer inside the tile.

.. table:: Tile port budgets

   ==============================================  ============  =====================================
   Ports                                           Clock         Budget
   ==============================================  ============  =====================================
   ``pc<N>_wr_lane<L>_*``                          ``wdqs<L>``   Input 60 ps min, 380 ps max after
                                                                 the ``wdqs`` edge at the pin
   ``pc<N>_rd_lane<L>_*``, ``pc<N>_rd_valid``      ``rdqs``      Within +-45 ps of the ``rdqs`` edge
                                                                 at the pin
   ``pc<N>_tsv_wr_*``                              ``clk_core``  Output 400 ps
   ``pc<N>_tsv_rd_*``, ``pc<N>_tsv_status_*``      ``clk_core``  Input 440 ps
   ``pc<N>_alert``, ``pc<N>_throttle``             ``clk_core``  Output 350 ps
   ``scan_in``, ``scan_out`` (functional mode)     ``clk_core``  Input and output 400 ps, idle
   ``apb_*``                                       ``pclk``      Input and output 4.0 ns
   Every port (shift mode)                         ``test_clk``  Input and output 2.0 ns
   ==============================================  ============  =====================================

``pclk`` (10 ns) is asynchronous to every other clock. ``test_clk``
(5 ns) runs only in test mode (section 7).

5 Resets
========

``rst_n`` and ``presetn`` are asynchronous and active low at the tile
pins. ``rst_n`` resets the core registers of the top and of every
partition and closes every capture lane. The top synchronizes it with
two flip-flops on ``clk_core`` and distributes it through registers, so
every core register enters and leaves reset at the same ``clk_core``
edges. ``rst_n`` must stay low for at least 8 ``clk_core`` cycles
(interface specification, section 2). The write strobes must keep
running during and after ``rst_n``.
``presetn`` resets only the APB slave and the ``pclk`` side of its
handshake.

While the partitions are in reset ``throttle`` is high, ``alert``,
``tsv_wr_valid`` and ``rd_valid`` are low, ``rdqs`` is held low, write
bursts are not captured, and statuses and TSV read bursts are ignored.
After release each partition stays disabled until software enables it
(section 6).

The stack's TSV receiver must reset with ``rst_n`` (design review
DR-4). A burst that failed before a reset would otherwise be awaited by
the stack forever, while the partition restarts its sequence numbers at
0. A partition goes on sending until it enters reset, four ``clk_core``
edges after the synchronizer first samples ``rst_n`` low, so up to four
bursts leave the tile while the stack is already in reset. The stack
must ignore them. For Q = 48 core cycles after ``rst_n`` is released, as
the partition sees it, the partition sends nothing and ignores every
status, so the statuses of bursts sent before the reset must arrive
within that quiet period. With the stack's status latency S = 24 cycles
this leaves 24 cycles for the skew between the release of the tile's and
the stack's reset.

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

7 Test mode and scan chains
===========================

The tile is tested by full scan from one test clock, with the rules
below.

* ``test_mode`` changes only while all clocks are stopped.
* In the functional mode ``test_mode`` and ``scan_en`` are 0, and the
  tester holds ``test_clk`` low.
* With ``test_mode`` at 1, every clock root of both levels is switched
  to ``test_clk``, at most 200 MHz. The PHY's strobes, ``clk_core`` and
  ``pclk`` are not needed.
* ``scan_en`` at 1 shifts all chains by one bit per rising edge of
  ``test_clk``, and ``scan_en`` at 0 is the capture cycle.
* After ``test_mode`` returns to 0, ``rst_n`` must be asserted before
  traffic, because scan leaves the registers in an arbitrary state.

The tile has 24 chains, entered at ``scan_in[n]`` and read at
``scan_out[n]`` on the north edge beside ``clk_core``. Chains 0 to 15
pass through the partitions from ``u_pchan0`` to ``u_pchan7`` in that
order, and chains 16 to 23 hold the top's flip-flops. The shift
simulation of every chain passes on the final netlists of both levels
(``make scan-sim SCAN_SIM_STAGE=final``).

8 Supply and bumps
==================

The tile is fed at M9 from the base die's supply bumps, and the bump
array below is a condition on the base die. Coordinates are from the
tile's southwest corner.

.. table:: Supply bump array

   =============================  ==============================================
   Item                           Condition
   =============================  ==============================================
   Grid                           50 um square, columns at x = 20 + 50 i um
                                  (i = 0 to 20), rows at y = 10, 60, 110 um
   Rails                          VDD where i + j is even, VSS where it is odd
                                  (j the row), so each rail is on a 100 um
                                  pitch along rows and columns
   Pad                            16 um square, wholly over the tile
   Notch                          No pad over the notch, so the four top-row
                                  bumps west of x = 218 um are absent
   Notch edge                     VSS at (245, 110) um and VDD at (245, 85) um,
                                  off the grid, 25 um from their nearest
                                  neighbours centre to centre (9 um
                                  between pads)
   Count                          31 VDD and 30 VSS
   Current                        516 mA on each rail, about 17 mA a bump
   =============================  ==============================================

Each pad must connect to the tile's M9 straps of its own rail that lie
under it, and to no others. The drop analysis feeds the tile only there,
never over the notch. The supply pins ``VDD`` and ``VSS`` of the tile
are mainly its M9 straps. They are 1.6 um wide, each rail on a 5.382 um
pitch with the two rails 2.691 um apart, and run from y = 0.53 um to
136.90 um, or to 1 um below the notch west of x = 210 um. The pins
also hold the ends of the M1, M2, M5 and M8 supply wires at the die
edges. M8 and M9 carry only power.

The static drop is limited to 3% per rail from the bumps to the cells.
The drops of the two levels add, so the limit is shared out as below
(specification, section 10).

.. table:: Static IR split

   ================================  ===========  ==========  ==========================================
   Level                             Budget       At 0.7 V    Measured
   ================================  ===========  ==========  ==========================================
   Tile, bumps to partition pins     2.5%         17.5 mV     2.02% on VDD, 2.12% on VSS (release-3)
   Partition, M6 pins to cells       0.5%         3.5 mV      0.32% (release-2)
   Total                             3.0%         21.0 mV
   ================================  ===========  ==========  ==========================================

Each of the 32 log macros is taken as 2 mW beside its model's own power.
The macro has only a typical model, so this figure and the tile's drop
are estimates. The tile's figure was estimated on the placed tile from
the bump points above, and the partitions' pins see at most 2.2%. Four
cells in the log registers beside the notch's east edge exceed the
tile's share on VSS by up to 0.1 mV. On the routed tile of run
tile-route-6 the sign-off drop check read 2.61% on VDD and 3.74% on VSS,
worst at the log macros beside the notch's east edge, so the tile's
share is missed there.

9 Conditions on the partners
============================

The tile is correct only under the conditions below. Each is an
assumption of the design and is not checked by the tile.

.. table:: Conditions

   ============  ==============================================================  ============================
   Partner       Condition                                                       Reason
   ============  ==============================================================  ============================
   Base die      ``rst_n`` low for at least 8 ``clk_core`` cycles                Sending stops before release
   Stack         The TSV receiver resets with ``rst_n``                          Replay state after a reset
                                                                                 (DR-4)
   Stack         One status per received burst, in send order, within            Replay and quiet period
                 S = 24 cycles of the burst leaving the tile
   Host PHY      No write burst later than R = 16 cycles after ``throttle``      Log overflow
                 rises at the pin, to the ``wdqs`` edge of the burst's
                 earliest lane
   Host PHY      Lane-to-lane ``wdqs`` skew at the pins at most 0.75 T           Capture FIFO depth
                 (667 ps)
   Stack, PHY    ``clk_core`` aligned to the mean arrival at the port            Port budgets (DR-1)
                 registers (section 4.1)
   Base die      Notch of 210.006 x 66.150 um at the northwest corner            Log bus channel
   Base die      Supply bump array of section 8, no pad over the notch           IR budget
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

10 Hand-off views
=================

``make handoff`` writes the views of both levels from their routed
databases into ``build/handoff/hci_pchan`` and ``build/handoff/hci_tile``.
Each timing model is written in a session with one corner and one mode
loaded, without a driving cell, with the clocks propagated through the
built trees and extracted parasitics. The model of a corner is the
functional one with every arc of the shift session on ``test_clk``
added (``flow/common/views_modes.py``), so the scan ports and the other
ports in shift mode are timed on ``test_clk`` by the same model. A base
die that parks ``test_clk`` in its functional mode and the functional
clocks in its shift mode, as the tile does with the partition's model,
reads each mode's arcs alone. The views are listed below.

.. table:: Views of each level

   ======================  ===================  ==========  =========================================
   View                    Corners or modes     Committed   Generator
   ======================  ===================  ==========  =========================================
   GDS                                          No          ``make pchan-final``, ``make tile-final``
   Netlist (Verilog)                            No          Final stage of each level
   Abstract LEF                                 Yes         Partition views, tile hand-off session
   Liberty                 SS, TT, FF           Yes         One session a corner and mode
   SPEF                    SS, TT, FF           No          Extraction in the same sessions
   SDC                     func, shift          No          Constraints read on the routed database
   ======================  ===================  ==========  =========================================

The LEF and Liberty of both levels are committed in ``handoff/``, each
under a comment that names its generator, and sign-off compares them
with the ones just built. ``make handoff-update`` copies new ones in.
The lane report of run release-3 (Gelada-HCI lane report), from
the same databases as the committed views, is committed beside them.
The kit has one extraction model, so the three SPEF files of a level
hold the same parasitics and differ only in the corner that names them.

In the timing models the read strobes ``rdqs`` and ``pc<N>_rdqs`` are
outputs with a clock-to-output arc from ``clk_core``, beside those of the
read data, so that the window of section 4.2 can be read from the arcs.
Because the strobe is a gated clock, it also has a ``falling_edge`` arc
for its fall after the falling clock edge. The strobe's rise must be
taken from the ``rising_edge`` arc alone, since the rise value of the
``falling_edge`` arc has no physical meaning.

Both levels' timing models are indexed by the input slews
(``flow/common/slew_model.tcl``). The first cell behind an input gains
about a third of its input slew in delay, 24 to 29 ps from an ideal
slew to 80 ps at SS and FF alike, and the tile drives the partition's
data pins at 7 to 310 ps (run release-1). Each session therefore writes
a model at every pair of data input slew (0, 20, 40, 80, 160 and
320 ps) and clock input slew (0 and 40 ps), and
``flow/common/views_merge.py`` makes one view of them:

* setup and hold constraints are tables over the constrained pin's and
  the clock pin's transition;
* clock-to-output arcs are tables over load and clock pin transition;
* the clock tree path values are tables over the clock pin's transition.

Beyond the last point the timer extrapolates. The timing model leaves
the derates out, and the level above derates the model's arcs but none
of its constraints, so each session also records what the level's own
derates cost the worst setup and hold slack through every data input,
and the merge adds that cost to the input's constraints (about 19 ps at
SS on the partition's TSV status inputs). Through views with single
values at an ideal slew and no derate, the tile of run release-1 read
+1.5 ps of setup from ``reg_sel[1]_reg`` into ``u_pchan1``, which flat
timing of both netlists reads at -18.4 ps; through the indexed views it
reads -18.3 ps. Flat timing (``make measure-flat-timing``) stays the
reference for paths between the levels.

The written SDC keeps the strobes as generated clocks. It names the
register nearest the mean arrival of ``clk_core``, ``pclk`` or
``test_clk`` as the reference pin of each port budget on that clock, so
it times the level with its own netlist and SPEF.

The log macro has a typical model only, which times the tile at every
corner under a 10% derate. The figures that rest on it are estimates:
the macro's read time, the hold repair on the macro inputs, the macro
power and with it the tile's static drop. No port arc of the tile's
timing models passes through a log macro. The kit has no layout of the
macro, so the tile's GDS holds the 32 macro instances as empty cells
with their outline, and the macro's layout must be merged by the
integrator.

Each view is rebuilt by the commands below, from a clean checkout.

.. table:: Rebuilding the views

   ====================================================  ====================================================
   Command                                               Result
   ====================================================  ====================================================
   ``make pchan-final``, ``make tile-final``             Routed databases, netlists and GDS of each level
   ``make handoff``                                      Every view of both levels under ``build/handoff``
   ``make lane-report HANDOFF_RUN=<run>``                Lane report of all 32 lanes at SS and FF
   ``make pin-table``, ``make check-pins``               Pin table and outline from the tile floorplan, and
                                                         the check of the built tile against them
   ====================================================  ====================================================
