.. ----------------------------------------------------------------------
.. specification.rst
.. Design, clocking, floorplan and derived budgets
.. ----------------------------------------------------------------------

=============================
Gelada-HCI specification
=============================

1 Design
========

Gelada-HCI is an HBM base-die channel interface tile in ASAP7, built for
1.125 GHz (T = 888.9 ps) and timed at SS (0.63 V, 100 C) and FF. The stack's
base die carries eight such tiles. One tile serves eight pseudo-channels
of 32 DQ each, and each pseudo-channel moves one 256-bit write or read
burst per core cycle (288 Gb/s).

A write burst arrives from the host PHY as four byte lanes, each with
64 data bits, 8 CRC bits and a valid, on the lane's forwarded strobe
``wdqs<L>``. Each lane is written into a capture FIFO on its strobe and
read on ``clk_core``. The four FIFOs are popped together, each lane's
CRC-8 is checked, and a good burst is written into the pseudo-channel's
replay log in the top. The sender reads the log in order, adds a fresh
CRC-8 per lane, steers each lane around its failed TSV and drives the
burst onto the TSVs with its log index as a sequence number. The stack
returns one status per burst. A failed status rewinds the sender to that
burst, and all later bursts are sent again in order while new bursts keep
landing in the log. Read bursts come from the TSVs, are steered back to
64 bits per lane, given a CRC-8 and launched to the PHY with ``rdqs``.

What is seen at the ports and registers is specified in the interface
specification (``doc/interface.rst``), which this document does not
repeat.

2 Levels and units
==================

The tile is built in two levels, whose names are fixed by the sign-off
configurations.

.. table:: Levels

   ==========  ===============  ==================================  =====================
   Level       Module           Instances                           Estimated cells
   ==========  ===============  ==================================  =====================
   Partition   ``hci_pchan``    8 (``u_pchan0`` to ``u_pchan7``)    22,000 each
   Top         ``hci_tile``     1                                   14,000 synthesized,
                                                                    18,000 to 20,000
                                                                    placed
   ==========  ===============  ==================================  =====================

Each partition contains the units below, one module per file.

.. table:: Partition units

   =====================  =================================================================
   Unit                   Function
   =====================  =================================================================
   ``capture_fifo`` (x4)  Lane FIFO, written on ``wdqs<L>``, read on ``clk_core``
   ``lane_align``         Pops the four FIFOs together into the capture read register
   ``crc8_check`` (x4)    CRC-8 check of each lane
   ``replay_ctrl``        Write, send and acknowledge pointers, status compare, rewind
   ``write_sender``       CRC-8 generation, write steering, TSV output register
   ``read_path``          TSV input register, read steering, CRC-8, launch, ``rdqs``
   ``alert_ctrl``         Alert pulses, throttle, lane opening
   ``pchan_regs``         Register map of the pseudo-channel on the register bus
   =====================  =================================================================

The top contains the 32 log macros (``fakeregfile_64x64``, four per
pseudo-channel, one per byte lane, each behind a ``log_ram`` wrapper),
one ``log_port`` per pseudo-channel holding the log registers beside its
macros, the APB4 slave on ``pclk`` with its crossing to ``clk_core``, the
pipelined register bus, the reset synchronizers and the clock muxes.
Clock gates, synchronizers and clock muxes are instantiated at both
levels through the wrappers ``clock_gate``, ``sync_cell`` and
``clock_mux``.

3 Interface assumptions
=======================

The design rests on the conditions below, which the partners of the tile
must meet. They are repeated as conditions in the integration notes.

.. table:: Interface assumptions

   ===================================================  ======  ==================
   Assumption                                           Symbol  Value
   ===================================================  ======  ==================
   Maximum status latency of the stack                  S       24 cycles
   Host response to ``throttle``                        R       16 cycles
   Host lane-to-lane ``wdqs`` skew at the pins          K       0.75 T (667 ps)
   Quiet period after core reset (set by the design)    Q       48 cycles
   Reset of the stack's TSV receiver                            With ``rst_n``
   Supply bumps (section 10.2)                                  50 um grid
   Notch for the stack's test-port and thermal block            210 x 66 um
   ===================================================  ======  ==================

The quiet period Q must cover two things. Statuses of bursts sent before
a core reset arrive at most S = 24 cycles after it, so Q must exceed S
plus the skew between the tile's and the stack's reset release, and 48
cycles leave 24 cycles for that skew. The host must also have stopped
sending before the lanes open (section 7.4), which needs Q above R plus
the capture path of about 4 cycles, or 20 cycles.

4 Clocks
========

4.1 Clock list
--------------

The clocks are listed below. Setup uncertainty is 3% of each period and
hold uncertainty is 8 ps.

.. table:: Clocks

   ====================  ==============  =========  ==========  ========================================
   Tile port             Partition port  Period     Modes       Source
   ====================  ==============  =========  ==========  ========================================
   ``clk_core``          ``clk_core``    888.9 ps   func        Base-die PLL, tile pin
   ``pc<N>_wdqs<L>``     ``wdqs<L>``     888.9 ps   func        Host PHY, mesochronous to ``clk_core``
   ``pc<N>_rdqs``        ``rdqs``        888.9 ps   func        Generated from ``clk_core`` on the port
   ``pclk``              none            10 ns      func        APB, asynchronous
   ``test_clk``          ``test_clk``    5 ns       shift       Tester
   ====================  ==============  =========  ==========  ========================================

The ``wdqs<L>`` domains are crossed only by the capture FIFOs, the
synchronizers of the lane opening handshake and the lane reset. The FIFO
storage is read under a synchronized write pointer. An entry is written
at the same edge as its pointer, and the pointer passes two synchronizer
stages before the entry can be popped, so the storage-to-read paths are
bounded at one core period. ``pclk`` is crossed only by the APB request
and acknowledge handshake, whose address and data stay stable while the
request is high, and by the synchronized core reset state.

4.2 Core clock
--------------

``clk_core`` enters at the middle of the tile's north edge (x = 517 um,
over the channel between PC3 and PC4) and passes the
top's ``clock_mux``. A balanced trunk reaches the eight partition clock
pins and the eight log clusters with equal length. Its nets carry a rule
of triple width and double spacing on M4 to M7, because the deck
rejects a wire whose width is an even multiple of the least width. The
rule ends at a buffer 4 um above each partition pin, since the global
router takes the rule off any net that crosses the overflowed GCell row
under a partition's top edge (run tile-clock-1). The top's
trees (log registers, register bus, APB core side, reset fan-out) are
balanced at each corner to the partitions' extracted pin-to-register
latency. Each log cluster is balanced at SS to its partition pin's
arrival plus the late latency of the partition's view, at the tree
stage and again on the global routes. Aiming at the
middle of the early and late latencies gave a smaller tile skew at the
tree stage (66.8 against 84.0 ps) but 262 more hold buffers, so the late
latency is used (run tile-route-3). The log macros' clock pins are taken
off the macro tree and driven from the register tree beside them.

Inside a partition, ``clk_core`` passes a second ``clock_mux`` and
drives one tree to all core registers. The insertion and skew targets of
each level are derived in section 11.4.

4.3 Read strobe
---------------

``rdqs`` is ``clk_core`` through a clock gate and a chain of delay cells
matched to a launch bit's clock-to-pin delay. The launch registers of the
four lanes (288 data and CRC bits) and ``rd_valid``, the four launch
gates, the ``rdqs`` gate and its enable register hang on a branch of
their own. One buffer (``read_launch_node``) takes the branch from the
partition's clock mux ahead of the core tree and drives the five gates,
so the launch registers are clocked about 80 ps before the core tree's
registers at SS. They are listed in the sign-off configuration as
registers clocked apart for pin timing. The requirement's skew limit has
no exception for them, and with them the partition misses it
(section 11.4).

The tile times a partition by its timing model, in which the arcs from
``clk_core`` to ``rd_*`` and to ``rdqs`` are derated whole, with no
credit for the path they share. The branch keeps both arcs short and
alike (section 11.3). At the tile each read output passes one port
buffer of the top, a BUFx12f for data and strobe alike, the fastest
cell with the closest rising and falling delays. The buffers start in
SLVT. A scripted stage on the routed tile then centres each bit in the
window at the tile pins by its buffer's size and flavour, and routes
the nets of a changed size again (section 11.3). Each launch bit's register, inverter and port
buffer stand in a fixed column of three cells above its lane's pins,
clear of the tap cells. A lane's pins span about 15 um, narrower than
its columns side by side, so the columns stand in tiers and the bits'
pin wires differ by tier. Every launch register drives the same load,
since its scan link and any other load hang behind a buffer of their
own. The strobe
leaves through the data ports' buffer cell. Each lane's gate drives
three buffers of that cell, each over a third of the lane's columns,
which drive 24 launch registers apiece. With the gate on all 72
registers the clock slew at TT reached 89.6 ps against 60 ps, and the
slower edge spread the registers' early and late arrivals further apart
than the derates alone do (run route-4). The four launch gates and
the ``rdqs`` gate are all ICGx8DC in SLVT, so that every arc from the
clock pin passes the same kind of gate, and the trim may slow the gates
of the earlier lanes by flavour only. Sizing each lane's gate to
bring its registers level with the latest lane on placement estimates
left lane 1 latest once routed, with no faster flavour left for the
trim (runs route-5 and route-8), so the gates are not sized apart.

The delay chain is made of BUFx4 in SLVT, whose delay keeps a larger
share of its SS value at FF than that of BUFx2 in a slower flavour, as
the launch registers' clock-to-output does. Buffers are added while
half a stage still narrows the gap between the window's setup and hold
slacks, and the last stage takes the one among six buffer cells
(BUFx4, BUFx3 and BUFx2, SLVT and slower flavours) that centres the
window best. ``rd_valid``'s register has no gate. Delay buffers on its
clock pin bring it level with the launch registers, and the trim levels
it as a group of its own.

The delay chain is built at the tree stage on placement parasitics and
trimmed on the routed partition by a scripted stage. It measures, one
corner a session on extracted parasitics, how each threshold flavour of
each delay cell and gate moves each lane's window, and how each flavour
of a bit's register, inverter and port buffer moves that bit. The gates,
each lane's three split buffers (which change together) and the chain
take the flavours that give the largest worst slack at SS and FF with
every lane levelled against its latest bit. Each bit then
takes the flavours of its own three cells that leave it the most slack
on both sides. The flavours of a cell share its footprint and pins, so
the wires stay as routed.

4.4 Lane trees
--------------

Each ``wdqs<L>`` passes a ``clock_mux`` and a root buffer and drives one
ICG per FIFO entry, all in a cluster of about 30 x 8 um beside the lane's
strobe pin. The lane budgets are 150 ps of insertion and 25 ps of skew
from the pin. Cell delay and wire delay change differently between
corners, so a tree whose delay lies almost all in cells keeps its skew at
SS and FF. The lane trees are kept short and cell-dominated for that
reason, following "Understanding clock net routing with shrinking
technology" (section "Cell delay variation vs. Net delay variation") and
"Special Net Routing" (section 6.4, "Clock Net Routing").

4.5 Test clock
--------------

Every clock root at both levels passes a ``clock_mux`` that selects
``test_clk`` when ``test_mode`` is 1. These are ``clk_core`` and ``pclk``
in the top, and ``clk_core`` and the four ``wdqs<L>`` in each partition.
The ``test_clk`` branches ahead of the muxes are balanced in the clock
tree stage, so that capture between the lane and core domains holds on
``test_clk`` (section 6).

At the tile, each partition's ``test_clk`` pin is balanced against the
shift arrival at its ``clk_core`` pin less the partition's own
``test_clk`` lead, the difference between the latest clock tree paths
of the two pins in its timing model (70.6 to 84.4 ps at SS, by the
pins' slews). The tree stage balances on placement parasitics, on which
the long repeater chains of the test branches read slow: once routed,
the partitions' ``test_clk`` pins came 47.7 to 87.9 ps early and the
``pclk`` root's registers 48.7 ps early against the core root's (run
tile-route-22). Two stages on the routed database therefore level them
on extracted wires, between the functional and the shift ECO stages: a
chain of hold cells beside each partition's ``test_clk`` pin, whose
nets alone are routed again, and then a flavour for each cell of those
chains and of the ``pclk`` root's test chain, which keeps the wires. In
run tile-route-23 the pins end within -6.1 and +3.5 ps of their target
and the ``pclk`` root 4.2 ps late, all at SS. Levelled at SS alone,
partition 0's log write outputs still missed shift hold by 4.4 ps at FF
and 1.2 ps at TT in sign-off. A third stage, after the shift ECO, gives
a partition whose outputs miss shift hold at SS or FF a slower flavour
on a cell of its test chain, while its inputs keep their hold; in run
tile-route-24 partition 0's first chain cell went from SLVT to RVT
(hold of its outputs +4.1 ps at FF, of its inputs +6.0 ps).

The shift constraints refer their port budgets to the register nearest
the mean ``test_clk`` arrival. The ECO and test stages time SS and FF
in one session, which picks that register over both corners, while
sign-off times one corner a session and picks it at that corner alone:
run tile-route-24 read +1.1 ps of shift hold at FF on
``pc4_tsv_rd_lane1[55]`` into ``u_pchan4`` in those stages and -0.5 ps
in sign-off. A last stage therefore reads shift hold with FF alone
loaded and gives each path under 1 ps a slower flavour on its data
cells, next to the endpoint first, and a functional session at SS alone
keeps only the swaps that leave functional setup through the cell at 2
ps or more. In run tile-route-25 that session read -0.50 ps on the same
endpoint, as sign-off had, and six TSV input buffers and one buffer on
the scan link into ``log_rd_data[895]_reg`` went from LVT to RVT, which
brought all seven shift hold endpoints under 1 ps at FF to 1 ps or
more; the least functional setup through a swapped cell was +88.7 ps.

5 Resets
========

Two asynchronous, active-low inputs reset the tile. Each is synchronized
by two flip-flops in each domain that it resets, so a domain enters and
leaves reset on one of its clock edges. All flip-flops use a synchronous
reset because the ASAP7 scan flip-flops have no reset pin. The reset
fan-out is a timed path and is pipelined where its size needs, with
equal latency in all copies. An asynchronous assertion would otherwise
let part of a register group clear one edge before the rest.

The table gives the effect of each domain's reset when it is asserted
alone.

.. table:: Reset domains

   ============  =======================  ==========================================================
   Domain        Reset                    Effect when asserted alone
   ============  =======================  ==========================================================
   Core          ``rst_n``, synchronized  Log pointers and registers clear. ``throttle`` is
                 on ``clk_core`` in the   high, nothing is sent, statuses and TSV read bursts are
                 top and distributed      ignored, APB accesses end with ``apb_pslverr``. After
                 through registers        release the partition stays disabled until software
                                          sets ``CTRL.ENABLE``, and sends nothing for Q cycles
   Lane L        ``rst_n``, synchronized  The lane closes and captures nothing. It reopens only by
                 again on ``wdqs<L>``     the lane start rule (section 7.4)
   APB           ``presetn``,             The slave and the ``pclk`` side of the handshake go idle.
                 synchronized on          Partitions, traffic and registers are unaffected, and an
                 ``pclk``                 access already committed completes in the core domain
   ============  =======================  ==========================================================

All partitions and the top's core registers leave core reset at the same
``clk_core`` edge. The four lanes of a partition leave reset on different
``wdqs`` edges, which is why the lanes open by a handshake and not at
reset release. Port behaviour during and after each reset is given in
the interface specification, section 11.

6 Modes
=======

The tile has two modes, each with its constraints at both levels.

.. table:: Modes

   ======  =============  ===========  ================================================
   Mode    ``test_mode``  ``scan_en``  Timing
   ======  =============  ===========  ================================================
   func    0              0            Functional clocks at 888.9 ps and 10 ns
   shift   1              0 or 1       All roots on ``test_clk`` at 5 ns (200 MHz)
   ======  =============  ===========  ================================================

In shift mode ``test_mode`` is held at 1 by case analysis and ``scan_en``
is left free. A capture cycle has ``scan_en`` at 0, so the functional
paths between registers, including those between the lane and core
domains, are timed on ``test_clk`` together with the shift paths. Port
budgets in shift mode are 2.0 ns in and out. ``test_mode`` changes only
while the clocks are stopped. The partition's timing model carries the
arcs of its shift mode on ``test_clk`` beside the functional ones, so
the tile's shift mode times the scan links between partitions, the scan
ports and every other partition port on ``test_clk``.

The tile has 24 scan chains. Chains 0 to 15 pass through the partitions
from ``u_pchan0`` to ``u_pchan7`` in order, and chains 16 to 23 hold the
top's flip-flops. All flip-flops are scan flip-flops.

7 Write path and replay
=======================

7.1 Pipeline
------------

A write burst takes the stages below from the capture read. The table
adds where each register stands and what it drives. The port-level
latencies are those of the interface specification, section 5.4.

.. table:: Write pipeline

   =====  ===============================  ======================================  ==========================================
   Cycle  Register                         Placed                                  Path into the register
   =====  ===============================  ======================================  ==========================================
   0      Capture read register            Partition, above each lane's pins       FIFO read mux under the synced pointer
   1      ``log_wr_*``, ``alert``          Partition, below the log pins           CRC check, full test
   2      Log write register (top),        Top register channel beside the         Log bus, up to about 200 um (PC0),
          ``log_rd_*`` (partition)         macros, partition north edge            and the send decision
   3      Macro write, read address        Macro, top register channel             Log write register, and the log bus
          register                                                                 for the read address
   4      Macro read                       Macro                                   Read address register
   5      Log read data register           Top register channel                    Macro output, 218 ps after the clock
                                                                                   (typical model, estimate)
   6      Log read data register           Partition, below the log pins           Log bus, up to about 200 um (PC0)
   7      CRC generation register          Partition, toward the TSV pins          64-bit CRC per lane
   8      TSV output register              Partition, below the TSV pins           Steering mux
   =====  ===============================  ======================================  ==========================================

The pass-through from the capture read to the TSV output register is 8
cycles, 3 within the 11 allowed. The stack's write latency fixes it, so
the log buses cannot take more stages, and each crossing of the tile on
a log bus is one register-to-register cycle.

7.2 Replay rules
----------------

The partition keeps write, send and acknowledge pointers of 7 bits (an
index and a wrap bit). A good burst is logged at the write index in cycle
1. The sender requests the entry at the send pointer whenever it differs
from the write pointer, and the write of cycle 1 is seen by that decision
in cycle 2, which is the only bypass. Each burst leaves with its index in
``tsv_wr_seq``.

The stack returns one status per received burst in send order. After a
failed burst it discards all later bursts until the failed one is sent
again, so the statuses of the discarded bursts are stale. The partition
registers the status and decides in the next cycle. It acts only on a
valid status whose sequence equals the acknowledge index while at least
one burst is outstanding. A pass advances the acknowledge pointer. A
fail sets the send pointer to the acknowledge pointer and requests that
entry in the same cycle. Bursts already requested and not yet in the TSV
output register are squashed, so the failed burst is the next one on the
TSVs, six cycles after the decision. The decision is a 6-bit compare and
a pointer select, kept to one cycle. Any other status is ignored and
counted.

A pending write map holds the sender. No new read is requested until the
send pipeline is empty, and the map is then loaded. A TSV that fails
permanently keeps the log replaying and the sender busy, and this hold
is what lets a map write repair it. Statuses are handled as usual during
the hold.

7.3 Log occupancy and stale statuses
------------------------------------

The occupancy is the write pointer less the acknowledge pointer, from 0
to 64. A burst finding 64 is dropped and counted as an overflow. An
entry is written again only after it has been acknowledged, and at most
64 bursts are outstanding.

The 64-entry bound is what makes the 6-bit sequence enough. Let a be the
acknowledge index when a fail arrives. The bursts sent after burst a and
before its resend carry indices a + 1 to a + k, and since at most 64
bursts are outstanding, k is at most 63. None of them equals a modulo 64,
so none of their stale statuses can be taken for the resend. The stack
returns statuses in send order, so all of them arrive before the status
of the resent burst, and the acknowledge pointer cannot pass a while they
are still due.

At full rate a burst is counted in the occupancy from its log write in
cycle 1 until the acknowledge, one cycle after its status is registered.
With a status latency s after the TSV output register, that is 8 + s
cycles, so the steady occupancy at one burst per cycle is 8 + s. It stays
below the default threshold of 40 for s up to 31 cycles, so the maximum
status latency S = 24 keeps full rate with 8 entries to spare. A stack
slower than 31 cycles would raise the steady occupancy above the
threshold, and ``throttle`` would then limit the write rate. No threshold
could give both full rate and a safe margin against overflow (section
11.6) at such a latency, because 8 + 32 + 22 exceeds 64, which is why S
is set at 24.

7.4 Lane start
--------------

After core reset all lanes are closed. The lanes open once
``CTRL.ENABLE`` is 1 and the quiet period Q has passed. ``throttle`` has
been high since reset, and Q exceeds R plus the capture path, so the host
has stopped by then and no burst is in flight. Each lane learns of the
opening through a synchronizer on its strobe and captures from the first
valid that follows a cycle with valid low. The core side learns through a
synchronizer that each lane is open. ``throttle`` falls only when all four
lanes are open, so all lanes start on the same burst.

7.5 Alerts and throttle
-----------------------

A burst that fails its CRC in any lane, or finds the log full, is dropped
and raises one alert pulse at cycle 1, so alerts reach the host in burst
order. ``throttle`` is registered and is high while the partition is not
ready or while the occupancy is at or above ``THRESHOLD``. The default
threshold is derived in section 11.6.

8 Read path
===========

A read burst is registered at the TSV input register below the TSV pins,
steered back to 64 bits per lane with a fresh CRC in the next cycle, and
launched from registers beside the south edge in the cycle after. The
path crosses the partition from its north to its south edge in these
three cycles. The read maps are loaded from their shadows in any cycle in
which the TSV input register holds no valid burst. The launch registers
and ``rdqs`` form the skew group of section 4.3.

9 Floorplan
===========

9.1 Tile
--------

The tile is an L, built as a rectangular die whose northwest notch holds
no rows and carries a full placement and routing blockage. Its LEF marks
the notch with an overlap shape. The regions are listed below, with
coordinates from the southwest corner.

.. table:: Tile regions (as built in run tile-place-1)

   ========================  ==========================================  ============================================
   Region                    Extent (um)                                 Contents
   ========================  ==========================================  ============================================
   Die                       1,033.992 x 137.430                         Bounding box of the L
   South strip               x 0 to 1,034, y 0 to 6                      Port buffers of the PHY ports
   Partition row             x 5.184 to 1,028.8, y 6 to 47.31            PC0 (west) to PC7, all R0, 9.72 um channels
   Channel under the notch   x 0 to 210, y 47.31 to 71.28                PC0's log buses, repeaters, TSV wiring
   North band                x 210 to 1,034, y 47.31 to 137.43           Log registers, log macros, register bus,
                                                                         APB slave at the east end
   Notch                     x 0 to 210, y 71.28 to 137.43               Stack's test-port and thermal block
   ========================  ==========================================  ============================================

The die width and height follow from the partition outline W x H
(section 11.1). The first estimate of 130 x 44 um gave a tile of
1,120 x 140 um, and the outline as built gives the figures below.

* Width = 8 W + 7 x 9.72 um + 2 x 5.184 um = 1,034 um for W = 119.448 um,
  with partition origins on the 0.432 um track grid.
* Height = 6 um (south strip) + H + 24 um (log register band) + 2 x 28 um
  (two macro rows) + about 10 um (TSV port buffers) = 137.4 um for
  H = 41.31 um. The notch's height of 66 um sets the top of the die.

The plain channels between partitions are 9.72 um, within the 12 um
allowed.

9.2 Partition row and pins
--------------------------

The partitions stand in one row, long side south, all in R0. Pins are
placed as below, on M5 along the north and south edges.

.. table:: Partition pin placement

   ======  ==========================================================================
   Edge    Pins, from west to east
   ======  ==========================================================================
   South   Per lane, lane 0 west, ``wr_lane<L>_*``, ``wdqs<L>`` and ``rd_lane<L>_*``.
           ``rdqs`` and ``rd_valid`` at the middle, ``alert`` and ``throttle``
           beside them (588 pins)
   North   TSV pins by lane in the west 65%, then clock, reset, test and register
           bus, then the log buses in the east 35% (1,172 pins)
   ======  ==========================================================================

The north edge carries 1,172 pins on 130 um, one per 0.11 um, or 2.3 M5
tracks at the 48 nm pitch. Inside the partition, lane L's capture FIFO
and launch registers sit above its pin group on the south edge, the TSV
registers and ``write_sender`` below the TSV pins, and the log registers
below the log pins.

The order of the north edge keeps PC1's log pins east of the notch. They
start at x = 15 um + 1 W + f W, where f is the share of the width west of
the split. The plan's split of 55% put them at 216.5 um for the first
estimate of W = 130 um, 6.5 um east of the notch. The outline built from
the first synthesis is 119.4 um wide (section 11.1), where 55% would
start them at 200 um, under the notch, so the split was moved to 65%. The
log pins then start at 212 um, and the 526 log pins take 41.8 um, one
per 79 nm or 1.7 M5 tracks.

9.3 Log macros
--------------

All 210 signal pins of ``fakeregfile_64x64`` (8.36 x 28 um) lie on M4
along one side edge, and the macro blocks M1 to M4. No orientation makes
its pins face the registers below. Each pseudo-channel's four macros
therefore stand as two facing pairs, one MY and one R0, around a register
channel of about 13 um that holds the pair's log registers and hold
buffers. A pair is 2 x 8.36 um + 13 um = 29.7 um wide, and a
pseudo-channel's log is about 62 um. R90 is not used, because it would
put the M4 pins along a horizontal edge.

.. table:: Log placement

   ============  =============================  ==========================
   Log           x (um)                         Macro row y (um)
   ============  =============================  ==========================
   PC1 to PC7    73 + 140 n to 135 + 140 n      74 to 102
   PC0           213 to 275 (above PC1's log)   102 to 130
   ============  =============================  ==========================

The logs of PC1 to PC7 stand above the east part of their partition,
over its log pins. PC0's log cannot stand under the notch, because the
channel there (24 um) is lower than a macro (28 um). It stands just east
of the notch in a second row above PC1's log, and its buses (526 wires)
run under the notch, about 200 um. The channel has 500 M4 and 375 M6
tracks, and PC0's buses use 60% of them. M2 is left to the repeaters and
the cells in the channel. A notch wider than about 210 um would put PC1's
buses there too, 1,052 wires, beyond the channel. TSV wiring passes over
the macros on M5 and M7.

9.4 Top pins and layers
-----------------------

Each partition's PHY ports stand on the tile's south edge below that
partition in the partition's pin order. The TSV ports stand on the
tile's north boundary above their partition's TSV pins, which is the
notch's south edge for PC0 and most of PC1. ``clk_core`` is at the
middle of the north edge (x = 517 um) with the test and reset ports
beside it. The APB
ports, ``pclk`` and ``presetn`` are on the east edge. Every tile port
has a buffer in the top except the ``wdqs`` clock ports, which go
straight to their partition pins.

The partitions route signals on M1 to M6 and the top on M1 to M7. M8 and
M9 carry only power. The register bus runs about 1,000 um from the APB
slave at the east end to PC0, and carries pipeline registers near the
middle of the tile and at the notch's east edge. Its latency is free because the APB
crossing waits for ``reg_ack``. The registers at PC0's register bus
pins, with the inverters between, are held 2 um above the partition and
10 um west of their pins during global placement, clear of PC0's clock
pin at the east end of those pins. Left free, PC0's select register was
placed at x = 830 um and its wire back to PC0 missed setup by 13.2 ps at
SS (run tile-route-5). Held there, they hung on log cluster 0's ungated
tree over one long wire and arrived 74 ps after the top's mean (run
tile-route-7). The tree stage therefore gives every register more than
40 um from each log cluster's centre a far group of its own: a buffer
at the group's centre with a delay chain levelled to the cluster's
gated registers. A group spans at most 30 um, the tree builder's leaf
diameter, so PC0's register bus registers form one group of 40 and five
more groups lie along the partition row. The wires to a cluster's far
groups hang on a feed buffer (BUFx12f in SLVT) beside the cluster's tap.
Fed from the tap itself, the 157 um wire to PC0's group gave the tap
56 fF and 91 ps of slew at SS, which slowed log cluster 0's clock gates
and left the cluster 47 ps after its target once routed (run
tile-route-9).

10 Power grid
=============

10.1 Grid
---------

Each partition has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The pins are horizontal straps 0.288 um wide, a VDD and a
VSS strap 0.096 um apart in each pair, with the pairs on a 5.4 um pitch.
The top adds the layers below over the whole tile and connects them down
to the partitions' M6 pins, to the log macros' M4 pins and to the rails
of the top's rows. M6 and M7 carry power only as via landings, and M8
and M9 carry only power.

.. table:: Tile grid

   =====  =========  ==========  ===============  ============================================
   Layer  Direction  Width (um)  Pitch per rail   Placement
                                 (um)
   =====  =========  ==========  ===============  ============================================
   M1/M2  H          0.018       0.54             Rails on the rows
   M5     V          0.12        1.2              VSS and VDD 0.072 um apart
   M8     H          1.6         5.382            Rails alternate every 2.691 um, cut 0.5 um
                                                  around the partitions
   M8     H          1.6         10.8             Over each partition, one strap between two
                                                  pin pairs, over 1.3 um from the landings
   M9     V          1.6         5.382            Rails alternate every 2.691 um, the tile's
                                                  supply pins
   =====  =========  ==========  ===============  ============================================

The mesh pitch of 5.382 um is the partition step of 129.168 um divided
by 24, so every partition sees the same M9 straps and the same stacks
onto its pins. The width of 1.6 um leaves 1.091 um between the rails,
above the 1.0 um that the kit asks beside a wide strap. M5 gives about
a quarter of its tracks to the grid.

The stacks between the layers are listed below. The deck limits M6 and
M7 to 0.64 um across the wire, so each stack that passes those layers
has at most as many cuts as keep its landings within that width.

.. table:: Supply stacks

   ==============  ===============================  ===========================
   Stack           Cuts                             Landing width
   ==============  ===============================  ===========================
   M2 to M5        At every rail crossing
   M5 to M8        6 rows at 0.114 um               M6 0.624 um high
   M6 to M9        3 rows x 4 columns at 0.114 um   M7 0.630 um wide
   (partition)
   M8 to M9        Full crossing at 0.114 um
   M4 to M5 (log   At every pin crossing
   macro)
   ==============  ===============================  ===========================

10.2 Bump array
---------------

The tile is fed at M9 from the base die's supply bumps, which must stand
as below. This is a condition on the base die (integration notes,
section 8).

* The bumps stand on a 50 um square grid with its origin at x = 20 um,
  y = 10 um from the tile's southwest corner, so in columns at x = 20 +
  50 i um (i = 0 to 20) and rows at y = 10, 60 and 110 um.
* VDD stands where i + j is even (j the row) and VSS where it is odd, so
  each rail has a pitch of 100 um along rows and columns and 70.7 um on
  the diagonal.
* Each pad is 16 um square and lies wholly over the tile. No pad stands
  over the notch, so the four bumps of the top row west of x = 218 um
  are left out.
* Two more bumps stand half a pitch east of the first column clear of
  the notch (x = 245 um): VSS in the top row (y = 110 um) and VDD half a
  pitch lower (y = 85 um). The array then holds 31 VDD and 30 VSS
  bumps. These two stand off the grid, 25 um from their nearest
  neighbours centre to centre, with 9 um between pads, so the base die
  must allow a bump pitch of 25 um there.
* Each pad feeds the M9 straps of its own rail that lie wholly under it,
  two or three straps. The feed points of the drop analysis lie only
  there, at 2 um steps along each strap, and none lies over the notch.

The lowest row stands 10 um above the south edge so that the middle row
(pads from y = 52 to 68 um) stays clear of the notch's south edge at
71.28 um and feeds the channel under the notch.

The notch leaves the log macros beside its east edge fed from the east
and the south only, and on the plain grid the drop there reached 2.61%
on VDD and 3.74% on VSS against the tile's 2.5% (run tile-route-6). Of
the places tried for one more bump of each rail, those above gave the
least drop: 2.11% on VSS and 2.01% on VDD, against 2.88% for VSS half a
pitch lower and 2.40% for VDD one column further east (run tile-ir-1).

10.3 Drop
---------

The static drop is limited to 3% per rail. The drops of the two levels
add, so the limit is shared out as below.

.. table:: Static IR budget

   ================================  ===========  ==========================
   Level                             Budget       At 0.7 V
   ================================  ===========  ==========================
   Tile, bumps to partition pins     2.5%         17.5 mV
   Partition, M6 pins to cells       0.5%         3.5 mV
   Total                             3.0%         21.0 mV
   ================================  ===========  ==========================

The grid is sized from the tile's power on the workload, 361.35 mW at TT
(run tile-route-2), which is 516 mA on each rail, or about 17.5 mA for
each bump. Of that, 78.1 mW is the eight partitions' (9.76 mW each, run
route-2) and 74.6 mW the log macros'. Each log macro is taken as 2 mW
beside the 0.33 mW that its model gives at TT. The macro has only a
typical model, so this figure is an estimate. M8 and M9 are taken at 0.4 ohm per square.
A mesh of 1.6 um straps on a 5.382 um pitch is then 1.35 ohm per square
in each direction, and spreading from a bump to a cell 50 um away, the
furthest that the array leaves, costs about 6 mV. The rest of the budget goes to the M5 straps, the
rails and the stacks under the densest register channels between the
log macros. The partition's share is the smaller one because its grid
spans only 44 um and is fed from directly above at its M6 pins.

The drop of this grid was estimated on the placed tile with OpenROAD's
own analysis, fed at the bump points above (run tile-pdn-1). The power
of each rail was that of the workload, shared out as stated above, and
the top's 208.7 mW was spread over its cells in proportion to their
area. The results are listed below.

.. table:: Static drop of the tile (run tile-pdn-1, estimate)

   =====================================  ===============  ===============
   Item                                   VDD              VSS
   =====================================  ===============  ===============
   Worst cell                             17.2 mV (2.46%)  17.6 mV (2.52%)
   Worst partition pin                    14.5 mV (2.07%)  15.4 mV (2.20%)
   Worst log macro                        11.6 mV (1.66%)  13.4 mV (1.91%)
   Cells above 17.5 mV                    0                4
   =====================================  ===============  ===============

The mesh itself drops 5 to 10 mV over most of the tile. The worst cells
sit in the register channels of logs 0 and 1 and in the log registers
beside the notch's east edge (x = 200 to 250 um, y = 48 to 80 um),
where no grid stands over the notch to the west. Four VSS cells there
exceed the tile's share by up to 0.1 mV. The figure rests on the assumed
spread of the top's power and is to be confirmed by the sign-off drop
check on the routed tile.

11 Budgets and sizes
====================

11.1 Partition outline
----------------------

The partition size follows from the first synthesis at a starting
utilization of 58% and an aspect of 3:1. The cell area A counts each
flip-flop as its scan twin and includes the clock gates.

* Core area = A / 0.58
* H = square root of (core area / 3), rounded up to the 0.27 um row
* W = core area / H, rounded up to the 0.054 um site

The table gives the first estimate and the first synthesis.

.. table:: Partition outline

   ==================================  ==========  ============  ==========  ==============
   Source                              Cells       A (um2)       Core (um2)  W x H (um)
   ==================================  ==========  ============  ==========  ==============
   First estimate                      22,000      3,318         5,720       130 x 44
   First synthesis, depth 4 (synth-1)  12,727      2,305         3,974       not built
   Depth 6 (run synth-2), as built     14,369      2,662         4,592       117.3 x 39.2
   Depth 6 (run synth-3)               14,526      2,674         4,592       117.3 x 39.2
   ==================================  ==========  ============  ==========  ==============

The first estimate implies an average cell of 0.151 um2. The partition
is mostly wide pipeline registers, so the first synthesis gave 42% fewer
cells than planned. The capture FIFO depth, the one size left free, was
set to 6 (section 11.5), and the outline was built from that synthesis.
W x H is the core, with a 1.08 um margin on each side the die is
119.448 x 41.310 um, an aspect of 2.9:1. The tile then measures
1,033.992 x 137.430 um (run tile-place-1). The outline joins the locked
limits at RTL freeze.

11.2 Port budget reference
--------------------------

The budgets of the ``clk_core`` ports count from the mean ``clk_core``
arrival at the registers, as sign-off reads them. Read against the edge
at the tile pin, a TSV output launched after up to 595 ps of insertion
could not meet a 400 ps output delay, since 888.9 - 26.7 - 400 = 462 ps
remain in the cycle. The top's registers are balanced to the partitions'
internal latency, so the mean arrival stands for the partitions' port
registers too, and those registers sit within 30 ps of it. The stack's
and the PHY's clocks must be aligned to that arrival, a condition in the
integration notes.

11.3 Partition port budgets
---------------------------

Each partition budget is the tile budget, or for internal buses the
cycle, less the share that the top keeps for its buffers and wires. The
write budgets count from the ``wdqs<L>`` edge and the read window from
the ``rdqs`` edge at the pins. All others count from the mean
``clk_core`` arrival and have a minimum of 0, except the register bus
inputs (25 ps) and the log read data (10 ps).

.. table:: Partition port budgets

   ==============================================  ==============  ==========================  ==================
   Ports                                           Tile budget     Top's share                 Partition budget
   ==============================================  ==============  ==========================  ==================
   ``wr_lane<L>_*``                                60 / 380 ps     0 to 50 ps, data buffer     60 / 430 ps
   ``rd_lane<L>_*``, ``rd_valid``                  +-45 ps         matched buffers             +-45 ps
   ``tsv_wr_*``                                    Out 400 ps      150 ps                      Out 550 ps
   ``tsv_rd_*``, ``tsv_status_*``                  In 440 ps       150 ps                      In 590 ps
   ``alert``, ``throttle``                         Out 350 ps      50 ps                       Out 400 ps
   ``log_wr_*``, ``log_rd_en``, ``log_rd_addr``    862 ps cycle    600 ps                      Out 600 ps
   ``log_rd_data``                                 862 ps cycle    600 ps                      In 10 / 600 ps
   ``reg_*``                                       862 ps cycle    650 ps                      In 25/650, out 650
   ``rst_n``                                       862 ps cycle    650 ps                      In 650 ps
   ``scan_in``, ``scan_out`` (shift)               2.0 ns          none                        2.0 ns
   ==============================================  ==============  ==========================  ==================

The derivations are these:

* The write strobe goes straight from the tile pin to the partition pin,
  while the data passes a port buffer. The data can only arrive later,
  by up to 50 ps, so the maximum grows to 430 ps and the minimum stays
  60 ps.
* The read window of +-45 ps is specified at the partition pins, so the
  partition takes all of it. The top carries the read data and ``rdqs``
  through matched buffers, and the tile's own check of the same window at
  its pins shows what the buffers and the model's whole derates cost.
* The TSV ports reach the tile's north boundary through a buffer and
  90 um of wire across the north band, for which the top keeps 150 ps.
  The first tile placement (run tile-place-1) needed about 95 ps of the
  60 ps first given, while the partition used less than half of its
  share. At 150 ps the worst TSV port has 56 ps to spare (run
  tile-place-2).
* ``alert`` and ``throttle`` cross only the 6 um south strip and a
  buffer, for which the top keeps 50 ps.
* The log buses have one cycle, 888.9 - 26.7 = 862 ps. The top takes
  600 ps for up to 200 um of buffered wire and the register beside the
  macros. The partition keeps 262 ps, because its log registers stand
  below the log pins.
* The register bus and ``rst_n`` come from the top's pipeline registers
  in 650 ps, since a stage serves up to four partitions. The partition
  registers them at its pins and keeps 212 ps for that. The first tile
  placement (run tile-place-1) missed the 500 ps first given by 19 ps on
  ``rst_n``, and earlier trial placements by up to 100 ps on the register
  bus. At 650 ps the worst has 139 ps to spare (run tile-place-2).
* With a minimum of 0 on the register bus and log read inputs, hold
  repair at FF put up to 230 ps of hold buffers on them and took the SS
  setup budget (run route-2). The tile's registers deliver the register
  bus at least 28.4 ps and the log read data at least 11.7 ps after the
  mean arrival at FF (run tile-route-3, at the first cell inside each
  partition pin), so the minimums are 25 ps and 10 ps. The flat timing
  script checks both in every partition copy. In run tile-route-13 PC7's
  log read data came 7.7 ps after the mean at FF, with +52 ps of hold
  through the view, so hold repair did not see them. The tile's tree
  stage therefore holds each log read data pin to its own bound: its
  earliest arrival at FF, without the derates, at least 15 ps (the
  10 ps minimum and 5 ps for the later levelling of the log clusters)
  after the partition's ``clk_core`` pin plus the view's late clock tree
  path. That latency is the partition's latest register, never earlier
  than the mean, so the bound implies the minimum. A pin short of it
  gets a hold cell ahead of the inverter or buffer that drives it, so
  that the flop's scan link keeps its timing (run tile-route-14). In
  run tile-route-14 ``u_pchan6``'s register bus came 24.6 ps after the
  mean at FF, so the register bus inputs take the same bound at 30 ps
  (the 25 ps minimum and 5 ps) from run tile-route-16.
* The TSV inputs have a minimum of 0 against the mean arrival and are
  captured inside the partitions, which the trunk reaches at its
  extracted arrival only after routing. With 6 ps of hold margin at the
  tree stage, PC1's status inputs missed hold by 4.3 ps at FF in
  sign-off (run tile-route-5). Hold repair at the tile's tree stage
  therefore keeps 15 ps more on the status inputs in the functional mode
  and 20 ps more in shift mode, where the APB registers' paths into the
  core registers keep 40 ps more for the drift of the ``test_clk``
  branches (-25.9 ps at SS in run tile-route-5). The same margin on the
  TSV read data put 834 hold cells into the channels (run tile-route-6),
  and those inputs had not missed.
* The partition is closed with each input driven by a BUFx4 at its pin
  (the constraints' driving cell), about 20 ps of slew, and its view
  gives setup and hold over the pin's slew. The TSV inputs' port buffers
  stand at the north edge and drive up to 90 um of wire to the
  partition pins, which reached them at up to 119.5 ps of slew at SS,
  where the view asks 64.6 ps of setup against about 31 ps at 20 ps
  (``pc6_tsv_rd_lane3[9]``, -2.9 ps in run tile-route-16). The slew is
  the wire's: port buffers sized up to BUFx12f left 989 of 1,068 such
  pins over 50 ps on the placement estimate. The tile's tree stage
  therefore puts a repeater, a BUFx4 of the port buffer's flavour,
  halfway along each TSV input whose pin is over 50 ps on the placement
  estimate at SS, from run tile-route-17. The view's hold at FF rises
  as the slew falls; those pins had 47 ps or more of hold at FF in run
  tile-route-16.

Sign-off does not check that the budgets of the two levels match, so the
project's flat timing script checks the linked netlists across the
boundary.

The read window is checked on one ``clk_core`` edge, with the setup
uncertainty (26.7 ps) and the hold uncertainty (8 ps) taken from its
90 ps. The rest must hold the derates and the spread of the bits against
the strobe. The two levels pay the derates on different lengths.

* At the partition pins the launch and strobe paths share the clock
  mux and ``read_launch_node``, and only the paths after the node differ,
  from the gates through the launch registers, the inverter and the port
  buffer on one side and through the delay chain on the other.
* At the tile the partition is timed by its model. The arcs from
  ``clk_core`` to ``rd_*`` and to ``rdqs`` are derated whole, with no
  credit for the path they share, and the top's port buffers and wires
  come on top.

The table gives the arcs of the model at 11.5 fF and the budget that
follows at the tile, for the views of run route-4 and of run route-5,
in which each launch gate drives three split buffers (section 4.3).

.. table:: Read window at the tile from the partition's model

   ==============================================  ===============  ===============  ===============  ===============
   Item                                            SS, route-4      FF, route-4      SS, route-5      FF, route-5
   ==============================================  ===============  ===============  ===============  ===============
   Data arcs, earliest and latest bit              234.3, 244.3 ps  130.7, 149.5 ps  224.3, 231.1 ps  133.9, 141.0 ps
   ``rdqs`` arc, rising                            247.7 ps         142.5 ps         237.9 ps         137.1 ps
   Window less setup and hold uncertainty          55.3 ps          55.3 ps          55.3 ps          55.3 ps
   Derates on both arcs, setup and hold checks     48.7 ps          28.4 ps          46.6 ps          27.5 ps
   Left for the bits' spread                       6.6 ps           26.9 ps          8.7 ps           27.8 ps
   Spread of the data arcs                         10.0 ps          18.8 ps          6.8 ps           7.0 ps
   Setup and hold slack from the arcs alone        -2.9, -0.5 ps    -3.3, +11.6 ps   +1.6, +0.3 ps    +0.5, +20.3 ps
   ==============================================  ===============  ===============  ===============  ===============

With arcs of about 230 ps at SS, the derates take 46.6 ps of the 55.3 ps
that the uncertainty leaves. In run route-4 each lane's gate reached its
72 registers 10 to 24 ps apart once routed. With the split the launch
registers lie within 6.8 ps at SS, the arcs' spread falls below what the
derates leave, and the arcs alone meet the window at both corners. At
the partition pins the window reads -0.2 ps of setup and +1.0 ps of
hold at SS after the trim, and -0.8 ps of setup at FF (run route-5).
With equal launch gates and the BUFx4 chain it reads +2.1 ps of setup
and +2.5 ps of hold at SS, and +6.1 and +13.3 ps at FF, in sign-off
(run route-9). At the
tile pins the top's port buffers come on top. Every port needs a buffer
of the top's own, and a buffer of delay d with a falling delay f costs
the setup check about 1.05 f - 0.95 d and the hold check about 0.1 d.
With BUFx4 on 10 fF (42.5 ps falling data, 35.8 ps rising strobe) the
window read -5.2 ps of setup and -1.0 ps of hold at SS (run
tile-route-5). A BUFx12f in SLVT takes 19.9 and 21.7 ps at SS, about
3.9 ps of setup. Without top buffers the window read -1.2 ps of setup
and +0.7 ps of hold at SS on the routed tile (run tile-route-6), so the
tile pins cannot meet the window with any buffer while the partition's
own arcs leave so little.

With the partition of run route-9, every bit keeps at least 4.0 ps of
setup plus hold at the tile pins at SS, but its latest bits missed
setup by up to 3.0 ps while its earliest kept 3 ps of hold (run
tile-route-9). A flavour of a bit's port buffer moves that bit alone,
and a flavour of the strobe's buffer moves every bit of the partition
the other way. At SS an RVT BUFx12f makes a bit about 9 ps later than
the SLVT one, and an LVT lies between. Up to release 1.1 the read trim
stage measured these shifts on the extracted tile at SS, on four bits
of each partition, then gave the strobe the flavour, and each bit the
flavour under it, that left the partition's ports the largest worst
slack.

From run tile-route-13 the partition's views give every clock-to-output
arc over the ``clk_core`` pin's transition as well as the load, and the
input constraints over both pins' transitions with the derates' cost
(integration notes, section 10). The tile drives the partitions' clock
pins at 22 to 29 ps at SS, where the data arcs come out longer than
through the earlier views at an ideal slew by more than ``rdqs``'s: the
routed tile of release-1 reads -2.4 ps of setup and +0.2 ps of hold at
the tile pins through them, against -0.2 and +0.4 ps, so the window is
about 2.3 ps narrower. After the read trim on those views the window
reads -2.0 ps of setup and -1.8 ps of hold at SS in the final report of
run tile-route-13, and -2.0 ps of setup and -1.9 ps of hold in sign-off
of release 1.1 (run release-2), met at TT and FF. The worst setup and
the worst hold of each partition's bits then add to -1.7 to -2.7 ps:
the bits' spread exceeds the window by that much, and only a step finer
than a flavour's, on one bit against another, could close it. This is
the tile's one open miss.

Taken bit by bit, every bit fits the window alone: its setup and hold
add to 0.6 to 2.1 ps at SS in run release-2, while each partition's
bits arrive over 3.5 ps. Port buffers of the sizes that fit in the
BUFx12f's footprint (BUFx6f to BUFx12f, three flavours each) step a
bit by 0.5 to 1.5 ps, every one of them slower than the SLVT BUFx12f,
and the late derate costs a slowed bit or strobe about a tenth of the
added delay. The read trim stage gives each strobe, and then each bit
under it, the best of those on the clock trim stage's parasitics. The
timer then reads -0.02 to +0.12 ps on the old wires, with 2,219 of the
2,320 buffers of another size, whose 4,430 nets the stage routes again
on the routed tile. On the new wires the window reads -0.3 ps of setup
(PC7, 6 endpoints) and -0.2 ps of hold (PC2, 2 endpoints) at SS in
sign-off of run tile-route-19, +4.0 and +6.3 ps at TT, and +4.6 and
+10.2 ps at FF. A bit's new wires move it by up to about 1 ps against
what the timer read on the old ones: a second round that gave the bits
still short another buffer read -1.0 ps of hold in PC7 once their nets
were routed (run tile-route-20), and was not taken.

The read ECO stage therefore moves the last bits without new wires. On
the extracted routed tile, each bit short of 0.3 ps at SS takes the
palette entry that leaves it the most among those whose M1, out to
twice the spacing around every via that lands on the cell or on its
row's neighbours, brings no metal of another pin and covers the via as
before, so that the timer reads the final wires. The router's own check
over the swapped rows runs before and after, and the stage stops on a
new marker. On the wires of run tile-route-19 it swaps 78 buffers, and
sign-off reads -0.004 ps of setup (2 endpoints, ``pc7_rd_lane0_dq[23]``)
and -0.035 ps of hold (1 endpoint, ``pc7_rd_lane0_dq[19]``) at SS, +4.0
and +6.2 ps at TT, and +4.6 and +10.1 ps at FF (run tile-route-21, and
release-3 from a clean checkout). Those two bits have no entry inside
their window: the two nearest lie 0.8 ps of setup and 1.2 ps of hold
apart. In run tile-route-23, whose test clock balance counts the
partition's longer ``test_clk`` path, the same stages leave the window
met at SS in sign-off, by 0.1 ps of setup (``pc2_rd_lane3_dq[5]``) and
0.0 ps of hold (``pc7_rd_lane0_dq[19]``). The margin is nil: met with
margin, the window at the tile pins needs shorter or less derated arcs
from ``clk_core`` to the read ports in the partition's model.

11.4 Clock skew and insertion
-----------------------------

The core clock limits are 80 ps of skew within a partition and 100 ps
across the tile, with 350 ps of insertion within a partition and 595 ps
from the tile pin. Skews add across the levels. Two trunk branches of
about 600 um with different RC shares drift about 16 ps between SS and
FF, so a partition tree at its full 80 ps would leave too little for the
trunk. The partition tree is also built well short of its 350 ps, since
every picosecond it keeps is taken from the trunk, which must cross
about 520 um from the tile pin to the outer partitions. The targets are
split as below.

.. table:: Clock targets

   =========================  =====================  =============  ==============================
   Tree                       Insertion at SS        Skew           Requirement
   =========================  =====================  =============  ==============================
   Partition ``clk_core``     265 ps from its pin    55 ps          80 ps skew, 350 ps insertion
   Trunk and top trees        330 ps                 45 ps          Share of the tile's limits
   Tile ``clk_core``          595 ps from the pin    100 ps         100 ps skew, 595 ps insertion
   ``rdqs`` skew group                               15 ps          Share of the read window
   Lane tree                  150 ps from ``wdqs``   25 ps          25 ps skew, 150 ps insertion
   =========================  =====================  =============  ==============================

The ``rdqs`` group's 15 ps is a target for the tree stage only. Once
routed, the read window at the partition pins binds the group, since it
leaves the bits about 9 ps of spread at SS (section 11.3).

Counted over every ``clk_core`` register, the read launch branch
included, the partition's skew is 149.8 ps at SS and 99.5 ps at FF
(run tile-route-22), over its 80 ps limit. The ``rdqs`` enable register
arrives at 106.2 ps, the branch's other registers at 156.4 to 166.1 ps
and the core tree at 224.6 to 256.0 ps. This is a miss of the design
as built. Over the flat tile, every ``clk_core`` register counted, the
skew is 177.8 ps at SS and 104.1 ps at FF against 100 ps, with 533.9
and 349.7 ps of insertion against 595 ps (run tile-route-23): the
branches reach 356.1 to 423.9 ps at SS and the core trees 474.5 to
533.9 ps (59.5 ps of skew without the branches, 35.1 ps at FF).
Meeting either limit needs the branch at the core tree's arrival, which
lengthens the partition's arcs to the read ports that the tile's read
window already binds on, and has not been attempted. The core tree
figures below leave the branch out.

The trunk's 330 ps is the tile's 595 ps less the partition's 265 ps. The
partition's core tree, without the read launch branch, reaches 220.3 to
255.3 ps at SS (skew 35.0 ps) and 135.4 to 160.5 ps at FF (25.1 ps)
after routing (run route-5). Over the flat tile ``clk_core`` reaches
every register within 464.2 to 542.9 ps at SS (skew 78.7 ps) and 303.8
to 364.7 ps at FF (60.9 ps) (run tile-route-5). The first split gave the partition 350 ps
and the trunk 245 ps. The partition then took 337 ps (run route-2) and
the trunk 250 to 284 ps to the partition pins (run tile-route-3), so the
tile missed its 595 ps.

11.5 Capture FIFO depth
-----------------------

The capture FIFOs have no full flag, because the PHY cannot be stalled,
so the depth D alone must keep an entry from being written again before
it is popped. A pointer change that just misses the first synchronizer
flip-flop is seen one cycle later, passes the second stage in the next,
and loads the pop register in the third, so a lane's entry is popped up
to 3T after it is written. The pop waits for the latest lane, which can
trail the earliest by K at the pins. The earliest lane's entry is
therefore read up to 3T + K after its write, and its slot is written
again D T after the write. The depth must satisfy

   D T > 3 T + K + m

where m covers the difference of lane tree insertion, the core skew
between the synchronizer and the pop register (55 ps at most) and the
flip-flops' timing.

.. table:: Capture FIFO depth

   =====  ===============  ==========================
   D      D T - 3T - K     Result
   =====  ===============  ==========================
   3      -667 ps          Fails with any skew
   4      222 ps           Legal
   5      1,111 ps         Legal
   6      2,000 ps         Legal, chosen
   =====  ===============  ==========================

At depth 3 a lane only 100 ps ahead rewrites an entry with burst n + 3
before the pop, and that lane joins the other lanes of burst n with a
matching CRC, so no alert is raised. Depth 4 leaves 222 ps for m, and the
range 4 to 6 is legal with Johnson or Gray pointers. The depth does not
change the throughput or the pass-through, so it was set by size. The
first synthesis at depth 4 (run synth-1) gave 13,733 cells against the
planned 22,000, and depth 6 comes nearest the plan. It also leaves a full
period more than depth 4 for lane skew.

11.6 Throttle threshold
-----------------------

The default threshold is the log size less the bursts that can still
reach the log after the occupancy reaches the threshold. The interface
specification bounds these by R + D + 2, and with R = 16 and D up to 6
that is 24, which gives a default of 64 - 24 = 40.

The exact count shows the margin. Let the occupancy reach the threshold
at edge e. The bursts logged after e are those popped at e or later, and
they were written within the window below, counted in core cycles.

.. table:: Window of bursts after the threshold

   ===============================================================  ==========
   Term                                                             Cycles
   ===============================================================  ==========
   Capture path, lane pin to pop register, with lane insertion      3.25
   Throttle register                                                1
   Throttle from its register to the pins (350 ps budget)           0.6
   Host response R                                                  16
   Lane-to-lane skew K                                              0.75
   Window                                                           21.6
   ===============================================================  ==========

A window of 21.6 cycles holds at most 22 bursts at any legal depth, so
the occupancy stays at or below 40 + 22 = 62 and two entries remain free.
The bound R + D + 2 equals this count at depth 4 and exceeds it at depths
5 and 6.

11.7 Cell estimates
-------------------

The estimated cell counts and those of the first synthesis are given below.

.. table:: Cell counts

   =============================  ============  ==================  ========================
   Level                          Estimate      First synthesis     Placed
                                                (run synth-1)
   =============================  ============  ==================  ========================
   Partition (each)               22,000        12,727 (depth 4)    17,050 (run place-6)
                                                14,526 (depth 6)
   Top                            14,000        9,131               23,283 (run tile-place-2)
   Tile (8 partitions and top)    190,000       125,339             159,683
   =============================  ============  ==================  ========================

Placed counts leave out taps and end caps. The corrected planned size is
about 18,700 placed cells a partition (18,714 in run route-2) and about
173,000 for the tile (8 x 18,714 and the top), at capture FIFO depth 6.
The first estimate of 22,000 a partition assumed wider capture and log
datapaths than the interface specification asks for; the synthesized
partition is 14,526 cells at depth 6 (run synth-3), and the clock trees,
scan and timing repair bring it to about 18,700 placed. No function was
added to reach the first estimate. The sign-off configuration's planned
count (``cells``) is the size check's ceiling for synthesis, set at
twice the first estimate, and is not a target. The top's placed count
is above the 18,000 to 20,000 estimated below, since timing repair of
the long port nets added about 5,000 buffers.

The top's estimate is nearly taken by two groups. The 9,391 tile ports
less the 32 ``wdqs`` ports need about 9,360 port buffers, and the eight
log ports hold 8 x 526 = 4,208 retiming flip-flops, together about
13,600. Hold repair on the 2,496 macro inputs then adds buffers, so the
placed top is estimated at 18,000 to 20,000 cells. The hold repair rests
on the macro's typical-only model and is an estimate. The estimate of 14,000
counts the port buffers whether synthesis or the flow inserts them.

12 Verification plan
====================

12.1 Testbench
--------------

The self-checking testbench runs at the tile with the partitions as RTL
and scores each burst against a transaction-level reference model. Its
runs are listed below.

.. table:: Testbench runs

   ================  ====================================================================
   Run               Content
   ================  ====================================================================
   ``workload``      One burst per cycle of writes and reads in all eight partitions,
                     passing statuses, throughput figures and pass-through
   ``tsv_fail``      Single and back-to-back fails, failed resends, fails near a full
                     log, stale statuses and statuses with nothing outstanding
   ``crc``           CRC errors in one and in several lanes, back to back, alert order
                     and latency, ``CRC_ERRORS<L>``
   ``throttle``      Host obeying R without overflow, and a host ignoring ``throttle``
                     with overflows counted
   ``steering``      Every spare position on both paths and all lanes, set over APB
   ``apb``           Reset values, access types, counter saturation and clearing,
                     ``apb_pslverr`` cases, unmapped addresses
   ``reset_core``    ``rst_n`` alone in mid-traffic, lanes released between strobe
                     edges, bursts split around a reset, a fail before the resend, a
                     repair lost at reset, and the first access after release
   ``reset_write``   Five ``rst_n`` pulses of 3 T to 200 ns in mid-traffic while every
                     host writes for R cycles after ``throttle`` rises, at full rate
                     and with gaps, every later burst scored
   ``reset_apb``     ``presetn`` alone in mid-traffic and during a write, and the first
                     access after release
   ``lane_phase``    Each lane's ``wdqs`` phase stepped across a period with lane skew
                     up to K, all bursts scored, at depth 6
   ``map_change``    A read map written during reads, and a write map that repairs a
                     permanently failing TSV while replay runs
   ================  ====================================================================

The ``workload`` run must give 288 Gb/s per partition, so its stack
model returns statuses within S = 24 cycles (section 7.3). Depths 4 and 5
need a parameter override and are not run by the testbench.

12.2 Replay models
------------------

The replay protocol is model-checked in Murphi before ``replay_ctrl`` is
written, at the smallest size at which requests collide. One model holds
the messages between the partition and the stack, with a core reset. The
other holds the ``replay_ctrl`` pipeline cycle by cycle with its only
bypass and the send hold. Both check ownership of log entries, data,
order and freedom from deadlock. ``make model`` runs them outside CI.
Each counterexample becomes a testbench case, and the models' sizes,
results and omissions are recorded with the models.

12.3 Project scripts
--------------------

The checks that sign-off does not make are covered by the project's own
scripts below. Each writes a report under ``build/reports`` and fails on
a miss or on an input it cannot read, and each has a self-test on a bad
input in ``tests/cases`` that runs in CI.

.. table:: Project scripts

   ==========================  ======================================================  ==========================
   Script                      Check                                                   Target
   ==========================  ======================================================  ==========================
   Scan shift simulation       A pattern shifts through every chain of the stitched    ``make scan-sim``
                               or final netlists in shift mode (Icarus)
   Four-state reset check      No control output is unknown after reset (Icarus)       ``make measure-four-state``
   Flat timing                 Both levels linked with their parasitics, every         ``make measure-flat-timing``
                               partition copy, SS and FF
   Lane figures                Capture skew and insertion from each ``wdqs`` pin and   ``make measure-lanes``
                               launch spread against ``rdqs``, 32 lanes, SS and FF
   Lane report                 The same for each lane beside its limit, at the         ``make lane-report``
                               partition and the tile pins, as a hand-off document
   Core clock report           ``clk_core`` skew and insertion in the partition and    ``make measure-core-clock``
                               over the flat tile, SS and FF
   Utilization and channels    Cell area over free row area, channels between          ``make measure-area``
                               partitions
   SLVT share                  At most 28% of cells                                    ``make measure-slvt``
   Pass-through                At most 11 cycles, from the ``workload`` figure         ``make measure-pass-through``
   ==========================  ======================================================  ==========================

Insertion and skew are the late rising arrivals at edge-triggered
register clock pins, without derates, and skew is the largest less the
least arrival. The capture registers of a lane are those clocked by its
``wdqs``. A launch bit's offset is its arrival at the pin less that of
``rdqs`` at its pin, on both data edges. The four-state check leaves out
the read data and CRC (qualified by ``rd_valid``), the TSV write data and
sequence (qualified by ``tsv_wr_valid``) and ``apb_prdata`` outside the
cycle that ends a read.

A floorplan check in CI also holds the placed design and the flow's
settings to the utilization, keep-outs, pin sides, macro orientation,
scan flip-flops and routing layers.

13 Status
=========

RTL freeze is declared on the RTL of commit 6f405cf. It differs from the
RTL of the first full pass (commit 63cb6ff) only in the capture FIFO's
overwrite assertion, which synthesis ignores. Both levels synthesize to
netlists byte for byte those of commit 63cb6ff, and sign-off proves the
final netlists against this RTL. Later RTL changes need a reason from a
report, a review or a failing test.
Release 1.0 is commit 1ea5aef, built and signed
off from a clean checkout in run release-1, and release 1.1 is commit
25b70c2, built and signed off the same way in run release-2: the
partition passes, and the tile is open on the read window at its pins
alone (section 11.3). The outlines are among the
locked limits, as goals on the die area (partition 4,934.4 um2, tile
142,102 um2). Figures that rest on the
macro's typical-only model are marked as estimates: the macro read time,
the hold repair on the macro inputs, the top's placed cell count and the
macro power.
