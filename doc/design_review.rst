.. ----------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ----------------------------------------------------------------------

=============================
Gelada-HCI design review
=============================

1 Findings
==========

The plan was reviewed before design work by working concrete cases
through it. Rows DR-1 to DR-11 come from the review of the first plan,
rows R2-1 to R2-3 from the review of the revised plan, and rows RL-1 to
RL-8 from the review of the read launch branch (specification 4.3),
rows PB-1 to PB-5 from the review of the power grid and bump array
(specification 10), rows RS-1 to RS-8 from the review of the split
launch clock (specification 4.3), rows LB-1 to LB-6 from the review
of SDFHx4 launch registers and of the two bumps beside the notch
(specification 4.3 and 10.2), and rows EG-1 to EG-6 from the review of
equal launch gates with a BUFx4 SLVT strobe chain (specification 4.3),
and rows RT-1 to RT-6 from the review of the far groups' feed buffer and
the read trim at the tile pins (specification 4.3, 9.4 and 11.3), each
made from the requirements and
the specification alone. Rows PB-1 to PB-5 are open until the tile is routed
on the new grid. Each row gives the
failing case, its severity, the fix now in the specification or the
interface specification, and the test or run that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Timed from the ``clk_core`` edge at the tile pin, a TSV output
       must reach its pin within 888.9 - 26.7 - 400 = 462 ps of that
       edge, after up to 595 ps of clock insertion. ``alert`` fails the
       same way and the TSV inputs fail hold.
     - High
     - Port budgets count from the mean ``clk_core`` arrival at the
       registers. Port registers sit within 30 ps of it, and the
       partners align their clocks to it (integration condition).
     - Tile sign-off timing func SS/FF (sdc, slack and clocks items of
       ``pc*_tsv_*``, ``pc*_alert``, ``pc*_throttle``), runs tile-route-2
       and review-1
   * - DR-2
     - At a FIFO depth of 3, a lane 100 ps ahead of the others rewrites
       an entry with burst n+3 before a late pop. That lane joins the
       other lanes of burst n with good CRCs, so no alert is raised.
     - High
     - No full flag, not-empty from the second synchronizer stage, the
       host's lane skew K stated, and the depth derived to be at least 4
       (specification 11.5). Depth 6 is used.
     - Bench run test=lane_phase at depth 6. RTL assertion in
       ``capture_fifo`` that no entry is written again before it is
       popped. Depth 4 is not run by the bench.
   * - DR-3
     - A short ``rst_n`` in mid-traffic ends between two lanes' strobe
       edges. One lane stores burst n and another drops it, and all
       later pops join lanes of neighbouring bursts with good CRCs.
     - High
     - Lanes open by a handshake and start at the first valid after a
       cycle with valid low. ``throttle`` stays high until all four are
       open. Completed by R2-1.
     - Bench run test=reset_core
   * - DR-4
     - Burst 37 fails and ``rst_n`` pulses before its resend. The
       pointers restart at 0 while the stack still waits for burst 37,
       so each new burst is discarded and the log rewinds forever.
     - High
     - The stack's TSV receiver resets with ``rst_n`` (integration
       condition). After release the partition sends nothing and ignores
       statuses for the quiet period Q = 48 cycles.
     - Replay message model with its reset action. Bench run
       test=reset_core
   * - DR-5
     - A read TSV repair is lost at ``rst_n``, so reads on that lane
       reach the PHY wrong with a good CRC. A read map written during
       reads does the same.
     - Medium
     - After ``rst_n`` the partition stays disabled until software
       reloads the maps and sets ``CTRL.ENABLE``. Map writes go to
       shadows that load only while the path is idle.
     - Bench runs test=reset_core and test=map_change
   * - DR-6
     - ``presetn`` falls just before a ``pclk`` edge during a write. The
       address and data clear one edge before the request, so the core
       side writes 0 to register 0 of a live partition.
     - Medium
     - Each reset synchronizer asserts and releases on a clock edge, and
       its fan-out is timed. An access is committed at the first edge of
       its access phase (interface 11).
     - Bench run test=reset_apb. Reset fan-out paths in the tile sign-off
       timing func SS/FF
   * - DR-7
     - With ``rdqs`` matched to lane 0's tree node, lane 3's launch clock
       can be 60 ps later within the partition skew, outside the 45 ps
       window.
     - Medium
     - The launch flip-flops, ``rd_valid`` and the ``rdqs`` gate form
       one skew group of 15 ps or less, and the window is split between
       the levels (specification 11.3).
     - Lane report on the routed partition at SS and FF. Group skew
       report of the clock tree stage. Tile sign-off timing func SS/FF
       (``pc*_rd_*``). Still open after run route-4: the launch
       registers spread 22.7 ps at SS once routed, against 10.9 ps at
       the tree stage, because each lane's gate drives its 72 registers
       on one net. Levelling by the bits' own flavours brings the lane
       report within -16.9 and -0.3 ps of the strobe at SS, and the
       window with uncertainty and derates misses by up to 5.8 ps. Run
       route-5 splits each gate's net over three buffers: the launch
       registers lie within 6.8 ps at SS and 6.6 ps at FF, and the
       window misses by 0.2 ps at SS and 0.8 ps at FF
   * - DR-8
     - With 80 ps used inside a partition, 20 ps remain for the trunk,
       and two trunk branches of about 600 um drift about 16 ps between
       SS and FF.
     - Medium
     - Partition tree built to 55 ps and trunk and top trees to 45 ps.
       Top trees balanced to the partitions' extracted latency at each
       corner, and levelled again on the global routes. The trunk keeps
       its rule through global routing.
     - Skew report over the flat tile at SS and FF
       (``make measure-core-clock``), run tile-route-3. Still open after
       run tile-clock-1, where the trunk reached the partition pins
       64 ps apart at SS once routed, and the tile skew with the
       partitions by their view was 127.4 ps at SS and 101.1 ps at FF.
       Closed in run tile-route-5: the partition pins lie within 25.6 ps
       at SS, and the flat skew is 78.7 ps at SS and 60.9 ps at FF after
       the clock trim. Open again in run tile-route-7 at 109.9 ps at SS
       (97.0 ps at FF): the trunk pins lie within 10.3 ps after the
       trim, but PC0's held register bus registers hang on a long branch
       of log cluster 0's tree
   * - DR-9
     - The register bus runs about 1,036 um from the APB slave to PC0.
       Buffered M4 at SS takes about 660 ps, more than the cycle leaves
       once the registers are counted.
     - Medium
     - Pipeline registers near x = 560 um and at the notch's east edge.
       The APB crossing waits for ``reg_ack``, so the latency is free.
     - Placed tile timing at SS and tile sign-off timing func SS/FF on
       the ``reg_*`` paths of ``u_pchan0``, run review-1
   * - DR-10
     - All 210 signal pins of the log macro lie on M4 along one side
       edge, so no orientation faces the registers below. A facing pair
       puts 416 wires into one channel of about 13 um, and a
       pseudo-channel's log needs about 62 um against 58.5 um of log
       pins.
     - Medium
     - Four macros per pseudo-channel as two facing pairs (MY and R0)
       around register channels, about 62 um wide and overlapping the
       TSV corridor. TSV wiring passes over the macros on M5 and M7. R90
       is not used.
     - Floorplan check in CI (macro orientation, pin sides). Global-route
       overflow report of the log area, run review-1
   * - DR-11
     - Port buffers (about 9,360) and log retiming flip-flops (4,208)
       take about 13,600 of the top's 14,000 cells before hold repair on
       2,496 macro inputs.
     - Medium
     - The synthesized count stays near 14,000, and the placed count is
       re-estimated at 18,000 to 20,000. The hold repair rests on the
       typical-only macro model and is an estimate.
     - Synthesis and placement cell reports of ``hci_tile``. Sign-off
       size check, run review-1
   * - R2-1
     - The host sends B0, a gap, B1, B2, a gap and B3 around a ``rst_n``
       pulse. Lanes that only wait for a gap can start with lane 0 at B1
       and lane 1 at B3, and stay misaligned with every CRC correct.
     - High
     - Lanes are held closed until the partition is enabled and the
       quiet period has passed, so the host has stopped. They are then
       opened, and ``throttle`` falls only when all four report open
       (interface 5.2).
     - Bench run test=reset_core
   * - R2-2
     - A permanently failed TSV fails the same burst on each resend, so
       replay keeps the sender busy and a write map that waits for an
       idle path is not loaded.
     - Medium
     - A pending write map holds the sender until the send pipeline has
       drained, and is then loaded (interface 8.3).
     - Bench run test=map_change. Replay pipeline model
   * - R2-3
     - With ``scan_en`` held in shift mode, capture is never timed. On
       ``test_clk`` the lane trees (up to 150 ps) and the core tree (up
       to 350 ps) leave hold races between the lane and core domains.
     - Medium
     - The shift-mode constraints hold ``test_mode`` at 1 and leave
       ``scan_en`` free, so functional paths are timed on ``test_clk``.
       The ``test_clk`` branches ahead of the clock muxes are balanced in
       the clock tree stage. At the tile, hold cells ahead of the core
       and pclk muxes level the core branch with the partitions'
       ``test_clk`` pins and the APB registers with the core registers.
     - Partition and tile sign-off timing shift SS/FF (hold), once the
       clock trees exist. Placed STA of run place-5 with the shift
       constraints already times the capture FIFO words into the
       capture read register on ``test_clk`` (hold +87 ps with ideal
       clocks, before the trees add their difference). Run tile-scan-1
       decided the tile's balance at the tree stage: in shift mode every
       top register lies within 16 ps of the mean ``test_clk`` arrival
       at SS and FF, where the APB registers had been 152 ps early, and
       the worst shift hold ahead of repair went from -131.5 to
       -65.4 ps. On the routed tile (run tile-route-5) shift-mode hold
       misses by 25.9 ps at SS on APB-to-core capture paths and by
       12.0 ps at FF on TSV status inputs. With wider margins on those
       paths at the tree stage both pass in run tile-route-6, whose
       shift-mode hold misses by 8.8 ps at FF on one scan link into log
       cluster 0 only. Closed in run release-1: sign-off passes hold in
       shift mode at SS, TT and FF (+0.46 ps at FF on a TSV read input),
       and its 4,410 port registers lie within 59.4 ps of the mean
       ``test_clk`` arrival at FF (limit 250 ps)
   * - RL-1
     - The tile times a partition by its timing model, whose arcs from
       ``clk_core`` to ``rd_*`` and ``rdqs`` are derated whole from the
       clock pin. With about 200 ps in each arc at SS, each check loses
       about 20 ps, against the 15 ps that the partition's own check
       loses after the read launch node.
     - High
     - Section 11.3 derives the window at both levels from the arcs of
       the partition's views.
     - Tile sign-off timing func SS/FF (``pc*_rd_*``), open until the
       tile is routed on the views of run route-4
   * - RL-2
     - The same +-45 ps stands at the partition pins and at the tile
       pins, so the top's buffers and wires have no share of the window.
     - High
     - Section 11.3 states the tile's window as the partition's less
       the derate on the top's port buffers and wire.
     - Tile sign-off timing func SS/FF (``pc*_rd_*``), open as RL-1
   * - RL-3
     - The ``rdqs`` skew group was given as 10 ps in section 11.3 and
       15 ps in section 11.4, and the setup and hold sides of the window
       keep unequal room once the unequal uncertainties are taken.
     - Medium
     - One figure, and the trim stage centres the window on the worst
       slack of both sides, not on a zero offset.
     - Trim report and partition sign-off timing func SS/FF of run
       route-4
   * - RL-4
     - The launch registers run about 80 ps ahead of the core tree and
       are left out of the ``clk_core`` skew figures.
     - Medium
     - They are listed as registers clocked apart for pin timing, with
       their reason, in the partition's sign-off configuration, and the
       clock reports give their arrivals apart.
     - Partition sign-off clocks items and the clock report of run
       route-4
   * - RL-5
     - Lanes levelled by gate drive strength at SS drift at FF, where
       cell delay falls by about half and wire delay does not.
     - Medium
     - The trim stage chooses the gate and delay cell flavours on both
       corners at once, from extracted parasitics.
     - Trim report of run route-4 (lane figures at SS and FF)
   * - RL-6
     - A lane's 72 pins span about 15 um, narrower than 72 columns of
       launch cells, so the bits stand in tiers whose pin wires differ.
     - Low
     - Section 4.3 describes the tiers, and the trim stage levels each
       bit by the flavours of its own three cells.
     - Trim report of run route-4 (per-bit table)
   * - RL-7
     - The trim sums the effects of swaps measured one at a time and
       nothing re-times the chosen set.
     - Medium
     - The final stage re-times the trimmed and swapped database on
       extracted parasitics at each corner, and sign-off times it again.
     - Final clock report and partition sign-off of run route-4
   * - RL-8
     - How ``rdqs`` is carried through the timing model and the tile's
       constraints is not stated. Taken as a clock-to-output arc, a
       generated clock at the tile gets no latency through it.
     - Medium
     - The tile's constraints create each ``pc<N>_rdqs`` as a generated
       clock from ``clk_core`` on its tile port and take only the
       rising sense through the partition's ``rdqs`` pin. The
       integration notes (section 10, "Hand-off views") say how the
       strobes stand in the timing models.
     - Tile sign-off timing func SS/FF (``pc*_rd_*``)
   * - PB-1
     - Four VSS cells read 17.6 mV against the tile's 17.5 mV share, on
       an estimate that feeds M9 directly and counts no drop in the bump
       or the pad via.
     - High
     - State each limit as sign-off checks it, add feed or lower the
       local density beside the notch's east edge, and give the bump
       and pad via a line in the budget.
     - Sign-off IR check on the routed tile
   * - PB-2
     - The drop estimate spreads the top's power by cell area, and the
       macros' power is a remainder rather than 2 mW each. With 2 mW a
       macro added, the worst cell scales to about 20 mV.
     - High
     - Take each block's power from the tile workload, per instance,
       and sum them.
     - Sign-off power and IR checks on the routed tile
   * - PB-3
     - The bump array is fixed only in the tile's own frame. The tile is
       not a multiple of 50 um wide, so a tile abutted on a 50 um die
       lattice moves its bumps, and a shift of one pitch swaps the rails.
     - Medium
     - State the allowed tile origins and orientations against the
       die's bump lattice and hand over a bump map with the abstract.
     - Integration notes section 8 and the tile abstract
   * - PB-4
     - The top's M8 stops short of each partition while the M8 over the
       partitions runs on another pitch, so straps of opposite rails may
       meet end to end closer than the wide-strap spacing.
     - Medium
     - Run the straps over the partitions unbroken across the row.
     - Tile DRC on the routed tile
   * - PB-5
     - At three tile corners and the notch's northeast corner the
       nearest VSS bump is 62 to 70 um away, and the text puts the top's
       M5 over the partitions, which own theirs.
     - Low
     - Correct the text and keep the top's M5 outside the partitions.
     - Drop by region from the routed tile
   * - RS-1
     - The split shortens the launch clock path, so a delay chain
       matched to the old path leaves every bit early against ``rdqs``
       and fails the hold side.
     - High
     - The tree stage builds the chain after the split, stage by stage
       against the window, and the trim stage sets its flavours on the
       routed partition.
     - Tree stage and trim reports of run route-5 (six stages, window
       -0.2 ps setup and +1.0 ps hold at SS after the trim)
   * - RS-2
     - The window at the tile is not derived again for the split, and
       the split does nothing for the FF side.
     - High
     - Section 11.3 takes the arcs of the views of run route-5. Their
       spread fell from 10.0 to 6.8 ps at SS and from 18.8 to 7.0 ps at
       FF, and the arcs alone leave +1.6 and +0.3 ps at SS.
     - Tile sign-off timing func SS/FF (``pc*_rd_*``) on the views of
       run route-5
   * - RS-3
     - The three groups of a lane can differ by a few picoseconds through
       unequal wires from the gate.
     - Medium
     - The thirds are cut by x, so that each holds every tier. No limit
       of its own is set on them; the trim levels each bit.
     - Final clock report of run route-5 (launch registers within
       6.8 ps at SS). Open: no per-group figure in the lane report
   * - RS-4
     - The trim does not reach the new buffers, and a gate sized to
       level the lanes has little range on a light load.
     - High
     - Each lane's three buffers are one knob of the trim. The gates
       keep the strongest size, so that the trim can level every lane
       by slowing the early ones.
     - Trim reports of runs route-5 (buffer knob) and route-6 (gates at
       the strongest size)
   * - RS-5
     - ``rd_valid``'s clock is not stated.
     - Medium
     - Its register is clocked from ``read_launch_node`` through delay
       buffers levelled to the mean of the launch registers, and it is
       a group of the trim.
     - Trim report of run route-5 (``valid`` row)
   * - RS-6
     - The launch registers clock earlier, which changes hold on their
       scan links, and the gates must pass ``test_clk`` in shift mode.
     - Medium
     - Hold repair runs after the tree in both modes, the shift session
       with 9 ps of margin, and the gates pass the clock mux output in
       either mode.
     - Partition sign-off func and shift of run route-5, and the scan
       shift simulation of the final netlist
   * - RS-7
     - Flow-made buffers may be taken out or resized by repair, and a
       script that finds port buffers by cell may pick them up.
     - Medium
     - They are made by name (``launch_split_<lane>_<k>``) on clock nets,
       which design repair leaves alone, and the trim finds them by name.
     - Open: no structural check of the 3 x 24 grouping is written
   * - RS-8
     - The documents do not follow the change, and the slew is quoted
       at TT only.
     - Low
     - Sections 4.3 and 11.3 and the run record of run route-5 give the
       split and its figures.
     - Run record of run route-5
   * - LB-1
     - SDFHx4 launch registers save about 20 ps at SS but 8 ps at FF, so
       a strobe chain cut to recentre SS leaves the data late at FF:
       about -3.3 ps of setup at FF, and no single cut meets both
       corners.
     - High
     - Confirmed on the routed partition (-4.9 ps at FF after the trim),
       and the SDFHx4 was not kept. The strobe chain is made of BUFx4
       in SLVT instead, which keeps a larger part of its SS delay at FF
       than BUFx2 does (specification 4.3).
     - Trim report of run route-7; run route-8
   * - LB-2
     - Shorter model arcs gain about 2 ps a check at SS, which leaves
       the tile pins near -3.1 ps of setup with the BUFx12f port
       buffers.
     - High
     - Open: the tile pins are judged on the views of the partition
       that signs off.
     - Open: tile sign-off timing on the views of a partition that
       signs off has not run
   * - LB-3
     - ``rd_valid``'s register must take the same cell and load as the
       data bits, or it loses about 19 ps of setup at SS.
     - Medium
     - ``rd_valid``'s register stands in the launch columns and takes
       the same cell as the data bits, and the trim levels it as a
       group of its own. Moot since the SDFHx4 was not kept.
     - Trim report of run route-8 (``valid`` row)
   * - LB-4
     - The two new pads stand off the 50 um grid, 25 um from their
       neighbours with 9 um between pads, and the rail pitch stated in
       section 10.2 no longer holds near them.
     - High
     - Section 10.2 and the integration notes state the 25 um pitch as
       a condition on the base die, beside the grid's.
     - Integration notes, section 8
   * - LB-5
     - The placed-tile estimate of section 10.3 still has four VSS cells
       over 17.5 mV at x = 200 to 250 um, y = 48 to 80 um, which more
       bumps may not reach.
     - Medium
     - The estimate is replaced by the sign-off drop check on the
       routed tile.
     - Drop trials of run tile-ir-1; the sign-off drop check of run
       tile-route-11 reads 2.02% on VDD and 2.11% on VSS against 2.5%
   * - LB-6
     - The die's northeast and southwest corners stand 63 to 70 um from
       a bump of each rail, beyond the 50 um that section 10.3 sizes
       the spreading for.
     - Low
     - The sign-off drop map covers the corners.
     - Sign-off drop check of run tile-route-11 passes (2.02% on VDD,
       2.11% on VSS)
   * - EG-1
     - The tile times the partition by its model, whose whole arcs of
       about 230 ps at SS are derated on both sides, so the window at
       the tile pins may not close with any gate or chain cell. With no
       top buffer it read -1.2 ps of setup at SS (run tile-route-6).
     - High
     - Open. The partition's window now leaves 4.6 ps of setup plus
       hold at SS against 0.8 ps in run route-5, which the tile's
       matched port buffers must not use up.
     - Tile sign-off read window on the views of run route-9: -0.2 ps
       of setup at SS after the read trim (runs tile-route-11 and
       release-1); on the slew-indexed views -2.0 ps of setup and
       -1.9 ps of hold at SS (run release-2); trimmed bit by bit with
       buffers of other sizes and their nets routed again, -0.3 ps of
       setup and -0.2 ps of hold at SS in the final report (run
       tile-route-19); with swaps that keep the routed wires on the
       bits still short, -0.004 ps of setup (2 endpoints) and
       -0.035 ps of hold (1) at SS in sign-off (runs tile-route-21 and
       release-3)
   * - EG-2
     - One chain cannot centre both corners unless the strobe arc
       scales between corners like the data arcs, and slower flavours
       in the last stage or the trim lose the tracking that BUFx4 in
       SLVT was chosen for.
     - High
     - The trim takes the flavours that give the largest worst slack
       over SS and FF together (section 4.3), so it centres on the
       worse corner. The window passes at both.
     - Sign-off of run route-9: +2.1 and +2.5 ps at SS, +6.1 and
       +13.3 ps at FF
   * - EG-3
     - The 15 ps skew target of the ``rdqs`` group exceeds what the
       window leaves for the bits' spread (8.7 ps at SS in route-5),
       and the trim may slow some gates, so the gates do not stay
       alike.
     - Medium
     - Section 11.4 states that the window at the partition pins binds
       the group, and section 4.3 that the gates start alike and the
       trim may slow the gates of the earlier lanes.
     - Sign-off read window of run route-9; trim report of run route-9
   * - EG-4
     - ``rd_valid`` is inside the window but has no stated clock driver,
       and a launch register on a split buffer would unbalance its
       load.
     - Medium
     - ``rd_valid``'s register is clocked from the launch node through
       delay buffers that bring it level with the launch registers, and
       the trim levels it as a group of its own (section 4.3).
     - Trim report of run route-9 (``valid`` row: +2.8 and +8.0 ps at
       SS)
   * - EG-5
     - The trim picks flavours from SS and FF slack alone, and a slower
       flavour on a split buffer raises the clock slew at TT, which
       reached 89.6 ps on an unsplit gate net (run route-4).
     - Medium
     - Sign-off's clock slew check runs on the trimmed database.
     - Sign-off clocks and electrical checks of run route-9 pass
   * - EG-6
     - The model-arc figures of section 11.3 (route-5) show more slack
       than the partition pins did, so the model may be built at
       another load than the pins' constraints and be optimistic.
     - Medium
     - Open. Run tile-route-13 found that the model was written at an
       ideal input slew and without the derates. The views are now
       indexed by the input slews and carry the derates' cost in their
       input constraints, and the tile of release-1 reads ``reg_sel``
       into ``u_pchan1`` at -18.3 ps through them, flat -18.4 ps. On
       the read window the model still places the bits about 3 ps later
       against ``rdqs`` than flat timing does (hold -1.8 ps against
       -4.8 ps at SS), and the table of section 11.3 is not redone.
     - Tile sign-off read window against the partition's, on the
       views of run route-9; flat timing and final report of run
       tile-route-13
   * - RT-1
     - The read trim chooses the port buffers' flavours at SS alone, and
       a strobe and a bit in different flavours need not shift alike at
       FF or TT.
     - High
     - Closed on the sign-off figures. The trim still weighs SS alone,
       but sign-off of run release-2 times the trimmed tile at every
       corner, and the window passes at TT (+2.6 ps setup, +6.2 ps hold)
       and FF (+3.2 ps, +10.8 ps). A trim that weighs SS and FF
       together, as the partition's does, has not been written.
     - Sign-off read window at the tile pins at SS, TT and FF, runs
       tile-route-11 and release-2
   * - RT-2
     - Each flavour's shift is measured on four bits of a partition and
       taken for all 289, though the bits' wires differ, and the worst
       bit keeps only 4.0 ps of setup plus hold at SS.
     - Medium
     - The stage times every bit again after the swaps and reports the
       expected and timed worst slack of each partition, which agreed
       within 0.1 ps (run tile-route-11). Measuring every bit costs
       about 2 s of timer time a swap, and was not done. From run
       tile-route-19 the shifts of five sizes in three flavours are
       measured on three bits, and bits short of 0.4 ps take their entry
       again from their own slacks; the new wires then moved a few bits
       by about 0.3 ps. From run tile-route-21 the read ECO stage times
       every bit short of 0.3 ps on the extracted routed wires and
       tries each entry on it alone.
     - Read trim report of run tile-route-11; read ECO report of run
       tile-route-21
   * - RT-3
     - A base die that times the tile's model sees whole arcs of about
       500 ps from ``clk_core`` to ``rd_*`` and ``rdqs``, whose derates
       take more than the window leaves.
     - High
     - The integration notes state that the read window is timed
       against ``rdqs`` with credit for the shared clock path, or on
       the flat tile, and never from the model's whole arcs, and that
       the views are written after the trim.
     - Integration notes, section 4.2
   * - RT-4
     - The feed buffer's load and slews are not given, and the last
       routed figure was log cluster 0's 47 ps miss.
     - Medium
     - Section 9.4 gives the cause and the fix. The routed tile's clock
       report lists every cluster against its target.
     - Clock reports of runs tile-route-10 and tile-route-11; sign-off
       clocks check
   * - RT-5
     - A far group is levelled to its cluster at SS only, and the skew
       between them at FF falls on scan links and on PC0's register bus
       inputs.
     - Medium
     - Sign-off times hold at FF in both modes on every link, and the
       flat timing script checks the register bus minimum.
     - Sign-off hold of runs release-1 and tile-route-13 passes in both
       modes at FF. Flat timing of release-1 missed hold by 5.1 ps at FF
       on PC0's register bus outputs into ``u_reg_bus.u_stage_mid``; with
       12 ps more hold uncertainty on those registers in the tree
       stage's repair it reads +19.5 ps (tile-route-12) and +34.3 ps
       (tile-route-13), and flat hold at FF passes (+0.1 ps). Closed
   * - RT-6
     - The specification calls the top's read buffers matched while the
       trim gives strobe and data different flavours.
     - Low
     - Sections 4.3 and 11.3 describe the trimmed buffers.
     - Specification 4.3 and 11.3
