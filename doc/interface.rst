.. ----------------------------------------------------------------------
.. interface.rst
.. Ports, registers and behaviour at the boundaries
.. ----------------------------------------------------------------------

=============================
Gelada-HCI interface
=============================

1 Overview
==========

Gelada-HCI is one HBM base-die channel interface tile (``hci_tile``). It
contains eight pseudo-channel partitions (``hci_pchan``, instances
``u_pchan0`` to ``u_pchan7``) and their replay logs. Each partition
captures one 256-bit write burst per core cycle from the host PHY, checks
its CRC, logs it, sends it to the stack's TSVs with a fresh CRC and lane
steering, and replays it when the stack reports a failure. Read bursts
from the TSVs are steered, given a CRC and launched to the PHY.

This document states what is seen at the ports and registers. Every
number that verification needs is given here once. The symbols below are
used throughout.

.. table:: Symbols

   ======  =====================================================  ==========
   Symbol  Meaning                                                Value
   ======  =====================================================  ==========
   T       Core clock period                                      888.9 ps
   D       Capture FIFO depth (``CAPTURE_DEPTH``)                 6
   N       Log entries per pseudo-channel                         64
   R       Host throttle response, in core cycles                 16
   S       Maximum status latency, in core cycles                 24
   Q       Quiet period after core reset, in core cycles          48
   K       Lane-to-lane ``wdqs`` skew allowed at the pins         0.75 T
   ======  =====================================================  ==========

2 Clocks and resets
===================

All core clocks have the same frequency. The write strobes are
mesochronous to ``clk_core``, so their phase is fixed but unknown.

.. table:: Clocks

   ====================  =================  =========  =======================================
   Tile port             Partition port     Period     Source
   ====================  =================  =========  =======================================
   ``clk_core``          ``clk_core``       888.9 ps   Base-die PLL
   ``pc<N>_wdqs<L>``     ``wdqs<L>``        888.9 ps   Host PHY, one per byte lane
   ``pc<N>_rdqs``        ``rdqs``           888.9 ps   Output, ``clk_core`` through a gate
   ``pclk``              none               10 ns      APB, asynchronous
   ``test_clk``          ``test_clk``       5 ns       Tester, shift mode only
   ====================  =================  =========  =======================================

Every data signal is sampled on the rising edge of its clock. ``rst_n``
and ``presetn`` are asynchronous, active low, at the tile pins. Each is
synchronized by two flip-flops in each domain that it resets, so a
domain enters and leaves reset on one of its own clock edges.

.. table:: Reset domains

   ============  =============================================================
   Reset         Domain
   ============  =============================================================
   ``rst_n``     Core registers of the top and every partition, the capture
                 FIFO write side of every lane
   ``presetn``   APB slave and the ``pclk`` side of its handshake
   ============  =============================================================

At the partition, ``rst_n`` is synchronous to ``clk_core``. The top
synchronizes the tile pin and distributes the result through registers,
and each partition registers it once more at its pin. The top's own core
registers take a matching stage, so every core register of the tile
enters and leaves reset at the same ``clk_core`` edges. Counted from the
edge at which the synchronizer's first stage samples a change of
``rst_n``, the core registers are in reset from the fourth edge after a
fall through the third edge after a rise, and work from the fourth. The
port states of section 11 hold over the same edges. ``rst_n`` must stay
low for at least 8 ``clk_core`` cycles, so that every partition enters
reset and stops sending before ``rst_n`` rises. The write side of each
capture FIFO is held in reset while its lane is closed (section 5.2),
through a synchronizer on its own ``wdqs<L>``, so a core reset resets
every lane. The write strobes must keep running during and after
``rst_n``.

3 Tile ports
============

A partition's PHY and TSV ports appear at the tile with the prefix
``pc<N>_`` (``N`` from 0 to 7), for example ``pc3_wr_lane2_dq[63:0]``.
``L`` is the byte lane, from 0 to 3. Directions are those of the tile.

.. table:: Tile ports

   =============================  =====  ======  ===============  ==========================================
   Port                           Dir    Width   Clock            Function
   =============================  =====  ======  ===============  ==========================================
   ``clk_core``                   in     1                        Core clock
   ``pclk``                       in     1                        APB clock
   ``test_clk``                   in     1                        Test clock
   ``rst_n``                      in     1       async            Core and lane reset, active low
   ``presetn``                    in     1       async            APB reset, active low
   ``test_mode``                  in     1       static           Selects ``test_clk`` for every clock root
   ``scan_en``                    in     1       ``test_clk``     Scan shift enable
   ``scan_in[23:0]``              in     24      ``test_clk``     Scan chain inputs
   ``scan_out[23:0]``             out    24      ``test_clk``     Scan chain outputs
   ``pc<N>_wdqs<L>``              in     1                        Write strobe of lane L
   ``pc<N>_wr_lane<L>_dq``        in     64      ``wdqs<L>``      Write data
   ``pc<N>_wr_lane<L>_crc``       in     8       ``wdqs<L>``      Write CRC of the lane's 64 bits
   ``pc<N>_wr_lane<L>_valid``     in     1       ``wdqs<L>``      Write burst valid
   ``pc<N>_rdqs``                 out    1                        Read strobe
   ``pc<N>_rd_lane<L>_dq``        out    64      ``rdqs``         Read data
   ``pc<N>_rd_lane<L>_crc``       out    8       ``rdqs``         Read CRC of the lane's 64 bits
   ``pc<N>_rd_valid``             out    1       ``rdqs``         Read burst valid
   ``pc<N>_alert``                out    1       ``clk_core``     One pulse per rejected write burst
   ``pc<N>_throttle``             out    1       ``clk_core``     Host must stop sending write bursts
   ``pc<N>_tsv_wr_lane<L>``       out    73      ``clk_core``     TSV write lane, 72 bits and one spare
   ``pc<N>_tsv_wr_valid``         out    1       ``clk_core``     TSV write burst valid
   ``pc<N>_tsv_wr_seq``           out    6       ``clk_core``     Sequence number (log index)
   ``pc<N>_tsv_rd_lane<L>``       in     65      ``clk_core``     TSV read lane, 64 bits and one spare
   ``pc<N>_tsv_rd_valid``         in     1       ``clk_core``     TSV read burst valid
   ``pc<N>_tsv_status_valid``     in     1       ``clk_core``     Status of one sent burst
   ``pc<N>_tsv_status_fail``      in     1       ``clk_core``     The burst failed
   ``pc<N>_tsv_status_seq``       in     6       ``clk_core``     Sequence number of that burst
   ``apb_psel``                   in     1       ``pclk``         APB4 select
   ``apb_penable``                in     1       ``pclk``         APB4 enable
   ``apb_pwrite``                 in     1       ``pclk``         APB4 write
   ``apb_paddr``                  in     12      ``pclk``         APB4 byte address
   ``apb_pwdata``                 in     32      ``pclk``         APB4 write data
   ``apb_pstrb``                  in     4       ``pclk``         APB4 write strobes
   ``apb_pprot``                  in     3       ``pclk``         APB4 protection, ignored
   ``apb_prdata``                 out    32      ``pclk``         APB4 read data
   ``apb_pready``                 out    1       ``pclk``         APB4 ready
   ``apb_pslverr``                out    1       ``pclk``         APB4 error
   =============================  =====  ======  ===============  ==========================================

Scan chains 0 to 15 pass through the partitions from ``u_pchan0`` to
``u_pchan7`` in that order. Chains 16 to 23 hold the top's own
flip-flops.

4 Partition ports
=================

The partition has the PHY and TSV ports of section 3 without the prefix,
and the ports below toward the top.

.. table:: Partition ports toward the top

   =======================  =====  ======  ==============================================
   Port                     Dir    Width   Function
   =======================  =====  ======  ==============================================
   ``clk_core``             in     1       Core clock from the top's tree
   ``test_clk``             in     1       Test clock
   ``rst_n``                in     1       Core reset, synchronous to ``clk_core``
   ``test_mode``            in     1       Static test mode
   ``scan_en``              in     1       Scan shift enable
   ``scan_in[15:0]``        in     16      Scan chain inputs
   ``scan_out[15:0]``       out    16      Scan chain outputs
   ``log_wr_en``            out    1       Log write request
   ``log_wr_addr``          out    6       Log entry written
   ``log_wr_data``          out    256     Burst data, lane L in bits 64L+63 to 64L
   ``log_rd_en``            out    1       Log read request
   ``log_rd_addr``          out    6       Log entry read
   ``log_rd_data``          in     256     Entry read, four cycles after the request
   ``reg_sel``              in     1       Register access, one cycle
   ``reg_wr``               in     1       Write when 1, read when 0
   ``reg_addr``             in     6       Register address
   ``reg_wdata``            in     16      Write data
   ``reg_rdata``            out    16      Read data, valid with ``reg_ack``
   ``reg_ack``              out    1       Access done, one cycle
   =======================  =====  ======  ==============================================

5 Write path
============

5.1 Capture
-----------

The host sends one write burst per core cycle at most. In each of the four
lanes a burst is 64 data bits, 8 CRC bits and a valid, all sampled on the
rising edge of the lane's ``wdqs`` at the pins. Input data changes between
60 ps and 380 ps after that edge. The host cannot be stalled except by
``throttle``, so the capture FIFOs are written unconditionally while their
lane is open and have no full flag. Lane-to-lane ``wdqs`` skew at the pins
is at most K.

Each lane has its own capture FIFO of D entries. The core side pops all
four FIFOs in the same cycle once each holds an entry, which aligns the
lanes of one burst. The pop loads the capture read register, and that
edge is cycle 0 of the burst.

5.2 Lane start
--------------

After ``rst_n`` every lane is closed and captures nothing. A partition
opens its lanes when both of these hold:

* ``CTRL.ENABLE`` is 1.
* The quiet period Q has passed since core reset ended.

``throttle`` has been high through reset and the quiet period, and
Q is longer than R plus the capture pipeline, so the host has stopped
sending when the lanes open. Each lane learns of the opening through a
synchronizer on its ``wdqs`` and then captures from the first valid burst
that follows a cycle with valid low. The core side learns through a
synchronizer that each lane is open. Only when all four lanes are open
is the partition ready, and only then can ``throttle`` fall. A lane
counts as open once it has also seen a cycle with valid low, so a lane
whose valid stays high holds ``throttle`` high. Every lane
therefore starts on the same burst. Once open, lanes stay open until the
next ``rst_n``.

5.3 CRC check, logging and alert
--------------------------------

Each lane's CRC-8 uses the polynomial x^8 + x^2 + x + 1 (0x07), an
initial value of 0xFF, no reflection and no final inversion. Data bits
are taken from bit 63 down to bit 0.

.. code-block:: systemverilog

   crc = 8'hFF;
   for (int i = 63; i >= 0; i--) begin
     feedback = crc[7] ^ data[i];
     crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
   end

In cycle 1 each burst popped while the partition is ready takes exactly
one of three outcomes.

.. table:: Outcome of a popped burst

   =========================================  ===========================  =======  =================================
   Condition (first that holds)               Outcome                      Alert    Counter
   =========================================  ===========================  =======  =================================
   CRC mismatch in one or more lanes          Dropped                      Yes      ``CRC_ERRORS<L>`` of every failing lane
   Log full (occupancy 64)                    Dropped                      Yes      ``OVERFLOWS``
   Otherwise                                  Logged at the write index    No       none
   =========================================  ===========================  =======  =================================

A burst popped while the partition is not ready (disabled after being
enabled) is dropped without alert and counts in ``WR_DROPS``. Bursts
already logged are still sent, acknowledged and replayed while
``CTRL.ENABLE`` is 0. The full test uses the occupancy after the
previous edge, so an acknowledge in the same cycle does not make room
for the burst.

``alert`` is high for exactly one cycle for each rejected burst and is
loaded at cycle 1, one cycle after the capture read. Alerts therefore
reach the host in burst order, and back-to-back rejected bursts give
back-to-back alert cycles.

5.4 Write pipeline
------------------

A logged burst takes the stages below. The pass-through from the capture
read to the TSV output register is 8 cycles when nothing older waits to
be sent.

.. table:: Write pipeline

   =====  ==========  =================================================================
   Cycle  Level       Register loaded at this edge
   =====  ==========  =================================================================
   0      Partition   Capture read register, four lanes aligned
   1      Partition   ``log_wr_en``, ``log_wr_addr``, ``log_wr_data`` and ``alert``
   2      Top         Log write register beside the macros.
                      Partition ``log_rd_en`` and ``log_rd_addr`` for the same entry
   3      Top, macro  Entry written. Log read address register beside the macros
   4      Macro       Entry read
   5      Top         Log read data register beside the macros
   6      Partition   Log read data register
   7      Partition   CRC generation register
   8      Partition   TSV output register (``tsv_wr_lane<L>``, ``tsv_wr_valid``, ``tsv_wr_seq``)
   =====  ==========  =================================================================

A read request made at edge n returns its entry at the partition at edge
n+4 and leaves on the TSVs at edge n+6. ``tsv_wr_lane<L>`` carries the
lane's 64 data bits as bits 0 to 63 and a freshly generated CRC as bits
64 to 71, steered as section 8 states. ``tsv_wr_lane<L>`` and
``tsv_wr_seq`` hold their last values while ``tsv_wr_valid`` is low,
except at the edge at which the partition enters reset, where
``tsv_wr_lane<L>`` can load once more and ``tsv_wr_seq`` clears to 0.

6 Replay
========

6.1 Pointers
------------

The partition keeps three 7-bit pointers into its log, each an index in
bits 5 to 0 and a wrap bit.

.. table:: Log pointers

   ============  =============================================================
   Pointer       Meaning
   ============  =============================================================
   write         Next entry to be written
   send          Next entry to be read for sending
   acknowledge   Oldest entry not yet passed by the stack
   ============  =============================================================

Occupancy is write minus acknowledge, from 0 to 64. A request to read
the entry at the send pointer is made whenever send differs from write
and no send hold (section 8.3) is active. The write made at cycle 1 is
seen by that decision at cycle 2, which is the only bypass.

6.2 Statuses
------------

Each sent burst carries its log index in ``tsv_wr_seq``. The stack
returns exactly one status per received burst, in send order, at most S
cycles after the burst leaves the TSV output register. After a failed
burst the stack discards every later burst until the failed one is sent
again, and the statuses of those discarded bursts are stale.

The status inputs are registered at edge E. At edge E+1 the partition
compares the registered sequence number with the acknowledge index. A
status acts only if it is valid, its sequence equals the acknowledge
index, and at least one burst has been sent and not acknowledged. Any
other status is ignored and counts in ``IGNORED_STATUSES``.

* A pass advances the acknowledge pointer by one.
* A fail counts in ``REWINDS``, sets the send pointer to the acknowledge
  pointer and makes the read request for that entry at the same edge
  E+1. Every burst whose read request was made before E+1 and that has
  not yet been loaded into the TSV output register is squashed, so the
  first valid burst on the TSVs after the rewind is the failed one, at
  edge E+7. New bursts keep being logged meanwhile.

Because at most 64 bursts are outstanding and statuses come in send
order, a stale status never carries the acknowledge index.

6.3 Quiet period after reset
----------------------------

For Q cycles after core reset ends the partition sends nothing. It
ignores every status in that time and counts it in ``IGNORED_STATUSES``.
The stack's TSV receiver must reset with ``rst_n``, so that statuses of
bursts sent before the reset are either never returned or returned
within the quiet period.

7 Throttle
==========

``throttle`` is registered. At every edge it is loaded with 1 if the
partition is not ready or if the occupancy after the previous edge is
at or above ``THRESHOLD``, and with 0 otherwise. It is high throughout
reset. The host must send no write burst later than R cycles after
``throttle`` rises at the pins. R counts from the rise of ``throttle`` at
its pin to the ``wdqs`` edge of the burst's earliest lane at the pins.

The default threshold is 40. With a host that obeys R, at most
R + D + 2 bursts reach the log after the occupancy reaches the
threshold, so the log never overflows at any depth from 4 to 6. At one
burst per cycle the occupancy settles at 8 + s for a status latency of
s cycles, which stays below the default threshold for every latency up
to S, so ``throttle`` stays low at full rate.

8 Read path and steering
========================

8.1 Read path
-------------

.. table:: Read pipeline

   =====  ==========  =================================================================
   Cycle  Level       Register loaded at this edge
   =====  ==========  =================================================================
   0      Partition   TSV input register (``tsv_rd_lane<L>``, ``tsv_rd_valid``)
   1      Partition   Steered data and generated CRC
   2      Partition   Launch register (``rd_lane<L>_dq``, ``rd_lane<L>_crc``, ``rd_valid``)
   =====  ==========  =================================================================

A read burst is launched if ``CTRL.ENABLE`` is 1 when it is in the TSV
input register, and is otherwise dropped and counted in ``RD_DROPS``. The
read CRC uses the function of section 5.3 over the steered 64 bits.
``rd_lane<L>_dq`` and ``rd_lane<L>_crc`` hold their last values while
``rd_valid`` is low, except that they can load once more at the edge at
which the partition enters reset.

``rdqs`` is ``clk_core`` through a clock gate and a delay matched to a
launch flip-flop's clock-to-output, so its rising edge coincides with the
launch of the data. It first rises at the second edge after the edge
that sets ``CTRL.ENABLE``. It last rises at the edge after the one that
clears it, or at the edge at which the partition enters reset if that
comes first, so every launched burst has its strobe edge. It is held low
otherwise. All 72 bits of every lane change within 45 ps of the rising
edge of ``rdqs`` at the partition pins, and the host samples them with a
strobe that it delays itself.

8.2 Steering
------------

Each lane has one spare TSV, and a map register for each direction names
the failed TSV that the spare replaces. The TSVs above the failed one
shift up by one position.

On the write side the 72 bits are d = {CRC[7:0], DQ[63:0]}. With
``WR_MAP<L>.REPAIR`` at 0, or a position above 71, TSV i carries d[i]
for i below 72 and the spare TSV 72 is driven low. With ``REPAIR`` at 1
and position m from 0 to 71, TSV i carries d[i] below m, TSV m is driven
low, and TSV i carries d[i-1] from m+1 to 72.

On the read side the 64 data bits come from 65 TSVs. With
``RD_MAP<L>.REPAIR`` at 0, bit i comes from TSV i and TSV 64 is ignored.
With ``REPAIR`` at 1 and position m, bit i comes from TSV i below m and
from TSV i+1 from m upward.

8.3 Map updates
---------------

A map write goes to a shadow register, and the active map is loaded from
it only while that direction's path is idle. Reading a map register
returns the shadow.

* Read maps are loaded at the end of any cycle in which the TSV input
  register holds no valid burst. The first read burst after that cycle
  uses the new map.
* A pending write map holds the sender: no new log read is requested
  until every burst already requested has been loaded into the TSV
  output register. The maps are loaded at the next edge, and the next
  read request is made at the edge after that. With a backlog in the
  log the TSV output therefore shows exactly 7 cycles without a burst,
  and every burst after the gap uses the new map. Statuses are handled as usual during the hold, and new
  bursts keep being logged. A permanently failing TSV that keeps the
  log replaying is therefore repaired by writing its map.

``STATUS`` shows a pending map for each lane and direction until it is
loaded.

9 Register access
=================

9.1 APB
-------

The APB4 slave runs on ``pclk``. Registers are 16 bits wide and word
aligned. ``apb_prdata[31:16]`` reads 0 and ``apb_pwdata[31:16]`` is
ignored.

.. table:: APB address

   ====================  ======================================================
   ``apb_paddr`` bits    Meaning
   ====================  ======================================================
   11                    Must be 0. An access with bit 11 set ends with
                         ``apb_pslverr``
   10 to 8               Partition N
   7 to 2                Register address (``reg_addr``)
   1 to 0                Ignored
   ====================  ======================================================

The slave starts an access when it sees ``apb_psel`` and ``apb_penable``
both high and holds ``apb_pready`` low until the access is done. It
ends the access with ``apb_pslverr`` and changes nothing in these cases:

* ``apb_paddr[11]`` is 1.
* A write whose ``apb_pstrb[1:0]`` is not 2'b11.
* The core domain is in reset as the ``pclk`` side sees it, at the setup
  phase, at the start of the access or while it waits for the core side.
  The ``pclk`` side sees the core enter reset at most 34 ns after
  ``rst_n`` falls and leave it between 12 ns and 34 ns after ``rst_n``
  rises, so an access set up in those windows can take either outcome.

Otherwise the request crosses to ``clk_core`` by a request and
acknowledge handshake whose address and data stay stable while the
request is high. The core side passes it on the register bus, waits for
``reg_ack`` and returns the read data. From the edge that starts its
setup phase to the edge at which ``apb_pready`` is sampled high, an
access that the slave ends at once with ``apb_pslverr`` takes 3 ``pclk``
cycles and every other access takes exactly 6, except one that waits
for the slave to leave reset (section 11). Unmapped register addresses
read 0 and ignore writes without an error.

9.2 Register bus
----------------

The top sends one access at a time. ``reg_sel`` is high for one cycle
with ``reg_wr``, ``reg_addr`` and ``reg_wdata``. The partition registers
the access at its pins and answers one edge later, so ``reg_ack`` is high
for one cycle two edges after ``reg_sel``, with ``reg_rdata`` for a read. ``reg_rdata`` is 0 with a write acknowledge and while
``reg_ack`` is low. Between the APB crossing and the partitions the bus
passes through pipeline registers, and the number of stages differs by
partition, because its latency is free.

10 Registers
============

Each partition has the registers below at register addresses 0x00 to
0x14. Counters are 16 bits, saturate at 0xFFFF, and are cleared by a
write of any value. A clearing write in the same cycle as an event wins,
so that event is not counted. Every register is reset by ``rst_n``.

.. table:: Partition registers

   =======  ====================  ======  ========  ============================================
   Address  Name                  Access  Reset     Fields
   =======  ====================  ======  ========  ============================================
   0x00     ``CTRL``              RW      0x0000    [0] ENABLE
   0x01     ``STATUS``            RO      0x0008    [0] ENABLE, [1] LANES_OPEN (all four lanes
                                                    open, section 5.2), [2] READY, [3] THROTTLE,
                                                    [7:4] WR_MAP_PENDING per lane,
                                                    [11:8] RD_MAP_PENDING per lane
   0x02     ``THRESHOLD``         RW      0x0028    [6:0] throttle threshold
   0x03     ``OCCUPANCY``         RO      0x0000    [6:0] log occupancy
   0x04+L   ``WR_MAP<L>``         RW      0x0000    [15] REPAIR, [6:0] failed TSV position
   0x08+L   ``RD_MAP<L>``         RW      0x0000    [15] REPAIR, [5:0] failed TSV position
   0x0C+L   ``CRC_ERRORS<L>``     RC      0x0000    Bursts with a CRC mismatch in lane L
   0x10     ``OVERFLOWS``         RC      0x0000    Bursts dropped on a full log
   0x11     ``WR_DROPS``          RC      0x0000    Bursts popped while not ready
   0x12     ``RD_DROPS``          RC      0x0000    Read bursts not launched
   0x13     ``REWINDS``           RC      0x0000    Fail statuses acted on
   0x14     ``IGNORED_STATUSES``  RC      0x0000    Statuses not acted on
   =======  ====================  ======  ========  ============================================

Unused bits read 0. ``THRESHOLD`` takes effect at the next edge.
``OCCUPANCY`` and ``STATUS`` show the state after the previous edge.

A counter counts its event one edge after the event's own register loads:
``CRC_ERRORS<L>``, ``OVERFLOWS`` and ``WR_DROPS`` at cycle 2 of the burst
(one edge after ``alert``), ``REWINDS`` and ``IGNORED_STATUSES`` at E+2
for a status registered at E, and ``RD_DROPS`` at read cycle 2. A clearing
write takes effect at the same edge as a ``THRESHOLD`` write would, and an
event counted at that edge is lost.

11 Reset behaviour
==================

While a domain is in reset its ports accept no transfer.

.. table:: Ports during reset

   ===============  ==================================================================
   Reset            Behaviour
   ===============  ==================================================================
   ``rst_n`` low    ``throttle`` 1, ``alert`` 0, ``tsv_wr_valid`` 0, ``rd_valid`` 0,
                    ``rdqs`` low, ``reg_ack`` 0. Write bursts are not captured.
                    Statuses and TSV read bursts are ignored. APB accesses end with
                    ``apb_pslverr``. The APB slave and ``pclk`` are unaffected.
   ``presetn`` low  ``apb_pready`` 0 and ``apb_pslverr`` 0. Partitions and traffic
                    are unaffected, registers keep their values.
   ===============  ==================================================================

A core reset clears the log pointers and every register.
After it the partition is disabled (``throttle`` high, lanes closed, no
read launched, reads counted in ``RD_DROPS``) until software has written
its maps and set ``CTRL.ENABLE``.

An APB access is committed once the slave's request flip-flop is set,
at the first ``pclk`` edge of the access phase. If ``presetn`` is
asserted before that edge, as its synchronizer sees it, the access makes
no register bus transfer. If it is asserted later, the register write
completes in the core domain with the address and data of the access.
After ``presetn`` the slave waits for the core side to drop its
acknowledge before it starts a new access.

.. table:: First access after a reset ends

   ==========================================  ====================================================
   Access                                      Outcome
   ==========================================  ====================================================
   APB access starting in the first ``pclk``   Waits with ``apb_pready`` low until the slave
   cycle after ``presetn`` rises               leaves reset, then completes normally
   APB access set up less than 1 ``pclk``      Ends with ``apb_pslverr`` after a ``rst_n`` pulse
   cycle after ``rst_n`` rises                 of 40 ns or more. After a shorter pulse it can
                                               also complete normally, on the values after reset
   APB access set up 4 or more ``pclk``        Completes normally
   cycles after ``rst_n`` rises
   Write burst in the first core cycle after   Not captured (lanes closed)
   ``rst_n`` rises
   Status in the first core cycle after        Ignored and not counted (the partition is still
   ``rst_n`` rises                             in reset)
   TSV read burst in the first core cycle      Ignored and not counted (the partition is still
   after ``rst_n`` rises                       in reset)
   ==========================================  ====================================================

12 Requests that meet
=====================

The table gives the outcome wherever two requests meet on one address or
resource.

.. table:: Meeting requests

   ==============================================  ===============================================
   Requests                                        Outcome
   ==============================================  ===============================================
   Log write and log read of one entry             Cannot meet in one cycle. An entry is read only
                                                   after it is written, and written again only
                                                   after it is acknowledged, when no read of it is
                                                   in flight
   Fail status and a new burst in the same cycle   The burst is logged. The rewind resends it in
                                                   order after the older ones
   Fail status during a send hold                  The send pointer rewinds, sending resumes from it
                                                   when the hold ends
   Pass status and a full log in the same cycle    The burst is dropped (the full test uses the
                                                   earlier occupancy)
   Counter clear and counter event                 The clear wins
   Two writes to one map before it is loaded       The later write is loaded
   Map write during traffic                        Loaded only while the path is idle (section 8.3)
   APB access to a partition in reset              Ends with ``apb_pslverr``
   APB access to a disabled partition              Completes normally
   ==============================================  ===============================================

13 Test mode
============

With ``test_mode`` at 1 every clock root of both levels is switched to
``test_clk``. ``scan_en`` at 1 shifts every chain by one bit per rising
edge of ``test_clk``, and ``scan_en`` at 0 with ``test_mode`` at 1 is the
capture cycle. ``test_mode`` changes only while the clocks are stopped.
In the functional mode ``test_mode`` and ``scan_en`` are 0.
