# Gelada-HCI

Gelada-HCI is one HBM base-die channel interface tile in ASAP7 at 1.125 GHz.
The tile `hci_tile` holds eight hardened pseudo-channel partitions
(`hci_pchan`, 32 DQ each) and their replay logs in 32 `fakeregfile_64x64`
macros. Each partition captures one 256-bit write burst per core cycle from
the host PHY, checks its CRC-8 per byte lane, logs it, sends it to the
stack's TSVs with a fresh CRC and spare-TSV steering, and replays it in order
when the stack reports a failure. Read bursts from the TSVs are steered, given
a CRC and launched to the PHY with a forwarded strobe. APB4 on its own clock
holds the steering maps, thresholds and error counters.

![Routed tile hci_tile: the notch at the northwest, eight partitions in the south row, log macros in the north band (run tile-route-25)](runs/hci_tile_final.png)

## Status

The design is not signed off. Both levels, `hci_pchan` and `hci_tile`,
read SIGNOFF PASS in modes `func` and `shift` at SS, TT and FF, each in
one run of every check on the layout of run tile-route-25 (partition:
29 passed; tile: 31 passed; `runs/tile-route-25.rst`). But two of the
project's own checks fail, and the tile's DRC has not been checked over
every window; each stands in `signoff/pending` with its figure:

* flat timing across the hierarchy (`make measure-flat-timing`, row
  `flat_timing`): hold -4.0 ps at SS on the read window bits at the
  tile pins, 2,304 paths (run tile-route-23);
* `clk_core` skew over every register (`make measure-core-clock`, row
  `core_clock`): 149.8 ps at SS within the partition against 80 ps, and
  177.8 ps at SS over the tile against 100 ps (run tile-route-23);
* sign-off's DRC checks a draw of 292 of the tile's 1,456 windows in a
  run, a fault of the command (row `drc_windows`).

The partition's read window meets the +-45 ps at its pins with +2.1 ps
of setup and +2.5 ps of hold at SS; the tile's is met at SS with no
margin (+0.1 ps of setup, +0.0 ps of hold, sign-off of run
tile-route-25). The hand-off views are tile-route-25's. RTL freeze is
declared on the RTL of commit 6f405cf, which differs from the first
full pass's (63cb6ff) only in the capture FIFO's overwrite assertion;
both levels synthesize to the same netlists byte for byte.

The partition's timing model carries its shift mode's arcs on
`test_clk` beside the functional ones, so that the tile's shift mode
times the scan links between partitions, the scan ports and every other
partition port on `test_clk`. The tile's read trim gives every read bit
and strobe a port buffer of five sizes in three flavours, and its read
ECO stage gives each bit still short at SS on the extracted final wires
a buffer whose metal keeps every via that lands on it, so that no net
is routed again. The test clock branches are levelled again on the
routed wires by the test trim, test level and test hold stages, and the
hold close stage reads shift hold at FF with that corner alone loaded
and gives the paths under 1 ps slower flavours that keep functional
setup at SS (specification 4.5).

**Release 1.2** is commit 30344ab. Its figures come from run release-3,
`make signoff` on a clean clone of `main` with an empty `build/`, begun
at the commit before the read ECO stage and taken to 30344ab between its
invocations; each stage ran on the inputs of 30344ab
(`runs/release-3.rst`). Its tile read SIGNOFF OPEN on the read window
at the tile pins alone (-0.004 ps of setup, -0.035 ps of hold at SS).
Release 1.1 is commit 25b70c2 (run release-2, `runs/release-2.rst`) and
release 1.0 commit 1ea5aef (run release-1).

## Targets and results

Figures come from run release-3 at SS (0.63 V, 100 C) unless stated.
Sign-off figures are those of `signoff run`, and the others those of the
project's scripts (`make measure`, `make lane-report`).

| Target | Limit | Measured (run release-3 where a row names no other) |
|---|---|---|
| Write throughput per partition | 288 Gb/s | 288 Gb/s (bench `test=workload`) |
| Read throughput per partition (lowest) | 288 Gb/s | 288 Gb/s |
| Tile write and read throughput | 2,304 Gb/s | 2,304 Gb/s |
| Write pass-through | 11 cycles | 8 cycles |
| Partition setup and hold, all paths | 0 | met in both modes at SS, TT and FF; worst setup +1.0 ps at SS, worst hold +0.1 ps at FF |
| Partition read window at its pins, with uncertainty and derates | +-45 ps | setup +2.1 ps (trim report of run route-9, the same layout), hold +2.5 ps at SS; +6.1 / +13.3 ps at FF |
| Capture lane skew and insertion, partition | 25 ps, 150 ps | 15.9 ps, 133.4 ps at SS; 13.4 ps, 83.7 ps at FF |
| `clk_core` in the partition, skew and insertion, every register | 80 ps, 350 ps | **missed** (run tile-route-22): skew 149.8 ps at SS and 99.5 ps at FF, insertion 256.0 / 160.4 ps (the read launch branch 106.2 to 166.1 ps at SS, the core tree 224.6 to 256.0 ps) |
| `clk_core` in the partition, core tree without the read launch branch (not judged) | | 31.5 ps at SS, 23.4 ps at FF |
| Partition DRC, LVS, IR drop | clean, 0.5% | clean over all 60 windows (nine draws of sign-off's deck), clean, 0.32% |
| Tile `clk_core` skew and insertion, flat, every register | 100 ps, 595 ps | **missed** (run tile-route-23): skew 177.8 ps at SS and 104.1 ps at FF, insertion 533.9 / 349.7 ps (the read launch branches 356.1 to 423.9 ps at SS, the core trees 474.5 to 533.9 ps) |
| Tile `clk_core`, core trees without the read launch branches, flat (not judged) | | 59.5 ps at SS, 35.1 ps at FF (run tile-route-23) |
| Tile `clk_core` port registers against their mean arrival (sign-off) | 44.4 ps | 14.7 ps at SS (run tile-route-25; release-3: 26.3 ps) |
| Tile capture lanes, 32 lanes (Gelada-HCI lane report) | 25 ps, 150 ps | skew up to 15.9 ps, insertion up to 136.2 ps at SS; every lane and launch group passes at SS and FF (run tile-route-23) |
| Tile read window, 32 lanes, nominal | +-45 ps | bits 8.2 to 19.6 ps ahead of `rdqs` at SS, 3.4 to 15.2 ps at FF |
| Tile read window with uncertainty and derates | +-45 ps | met at SS with no margin: setup +0.1 ps (`pc7_rd_lane0_dq[23]`), hold +0.0 ps (`pc7_rd_lane0_dq[19]`) in sign-off of run tile-route-25 (tile-route-23: +0.1 ps on `pc2_rd_lane3_dq[5]`, +0.0 ps); release-3: -0.004 / -0.035 ps |
| Tile setup and hold, all paths but the read window | 0 | met in both modes at SS, TT and FF (sign-off of run tile-route-25): functional setup +0.7 ps at SS (`pc0_tsv_status_seq` into `u_pchan0`), hold +1.8 ps at FF; shift hold +8.9 ps at SS, +4.7 ps at TT and +1.1 ps at FF, setup +549 ps at SS |
| Flat timing across the hierarchy | 0 | setup +2.3 ps at SS, +7.7 ps at FF; hold -4.0 ps at SS on read window bits (2,304 paths), +0.1 ps at FF; minimum input delays delivered to every partition (least 35.8 ps against 25 on the register bus, 18.1 ps against 10 on the log read data, at FF) (run tile-route-23) |
| Tile IR drop | 2.5% | 2.02% VDD, 2.12% VSS (estimate: the log macro's power is typical only) |
| Tile DRC | no rule beyond a stock block's | none beyond the stock rules in the 292 windows of the full run's draw on the GDS of tile-route-25, and of the draw with seed 2 on tile-route-23's; not every window is checked (see open items) |
| Tile LVS | clean | clean (metal traced to the cells' pins, as the kit has no deck) |
| Tile routing | no violations | none |
| Tile slew, capacitance, fanout | Liberty and SDC limits | met (sign-off electrical, run tile-route-25) |
| Scan shift through every chain, final netlists | pass | 16 chains of the partition and 24 of the tile pass (tile: run tile-route-23) |
| SLVT share, partition / top | 28% of cells | 11.5% / 6.2% (10.4% flat) |
| Channels between partitions | 12 um | 9.72 um |
| Placed cells, whole tile | about 190,000 first estimate; about 173,000 corrected plan at FIFO depth 6 | 199,473 (8 x 19,733 + 41,609 of the top) |
| Mutants caught, partition / tile | 26 of 30, 14 of 20 | 30/30, 20/20 / 30/30, 19/20 |
| Coverage, lines and branches | 90% | 100%, 100% |
| Four-state outputs after reset | none unknown | none unknown |
| Shift mode timed across the levels on `test_clk` | setup and hold 0 | met: both levels' models carry the shift arcs (partition 2,597 a corner; tile `scan_out` pins from `test_clk`); sign-off's constrained check passes in both modes (run tile-route-23), setup and hold as in the row above (run tile-route-25) |
| SIGNOFF PASS, both levels and modes | PASS | met: partition SIGNOFF PASS in both modes (29 passed; run tile-route-25, its layout and views those of tile-route-22); tile SIGNOFF PASS in both modes (31 passed) in one run of every check on run tile-route-25, after `runs/signoff.csv` took that run's count of timed endpoints (50,206) |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, and the log macro model |
| `tb/` | Self-checking tile testbench and transaction-level reference model |
| `model/` | Murphi models of the replay protocol (`make model`) |
| `constraints/` | SDC of each level in modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their makefile fragments |
| `signoff/` | Sign-off configurations and the specification's locked limits |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table and records |
| `scripts/` | CI driver, floorplan check, scan shift simulation, layout picture, measurement scripts (`scripts/measure`) |

## Tools

The project needs the machine's `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) and, for
`make model`, rumur (installed from Debian by the target).

Sign-off's DRC checks a draw of the die's windows in each run, so that
one run does not cover every window. The project's
`scripts/drc_window_cover.py` counts the windows that several draws on
one GDS have checked together, and stands in for that part of the check
(`signoff/pending`, row `drc_windows`).

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the partition flow through placement with its gate (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies), `signoff run --early` on the placed partition and on the
synthesized tile, the floorplan check, the partition's scan stitching and
shift simulation, and the self-tests of the project's own scripts. Other
targets:

| Target | Result |
|---|---|
| `make signoff` | Both levels from the committed sources to GDS, the partition's views from its routed database and the full `signoff run` of each level, the partition's beside the tile's flow; beside the tile's sign-off, the partition's further DRC draws, `make drc-cover-pchan`, `make measure`, the shift simulation of the final netlists and the lane report. Its steps took about 4 h 10 min in run release-3 (4 h 36 min from first start to last end over three invocations; 4 h 21 min in release-2), and it runs outside CI |
| `make handoff`, `make lane-report HANDOFF_RUN=<run>` | Hand-off views of both levels, and the lane report of all 32 lanes at SS and FF |
| `make pchan-final`, `make tile-final` | Partition and tile to the routed database and GDS |
| `make pchan-views PCHAN_VIEWS_INPUT=build/hci_pchan/final.odb` | The partition's LEF and Liberty at SS, TT and FF, one session a corner |
| `make pchan-drc-seeds`, `make drc-cover-pchan` | Eight more DRC draws on the partition's GDS, and the windows that its draws have checked together |
| `make measure`, `make measure-selftest` | The project's own checks (lanes, core clock, flat timing, area, SLVT share, pass-through, four-state) and their self-tests |
| `make scan-sim SCAN_SIM_STAGE=final` | Scan shift simulation of every chain of the final netlists |
| `make model` | Replay protocol model checks (outside CI) |
| `make signoff-function`, `make signoff-early` | The sign-off groups that run before layout |

`build/` is a link to a cache folder outside the checkout, and every stage
reruns when the content of its inputs changes.

## Open items

Open items stand in `signoff/pending`, each with its figure and run.

* The read window at the tile pins is met at SS with no margin (+0.1 ps
  of setup, +0.0 ps of hold, runs tile-route-23 and tile-route-25). The tile times each
  partition by its model, whose arcs from `clk_core` to the read ports
  are derated whole, so each bit alone keeps only 0.6 to 2.1 ps of
  setup plus hold at SS while a partition's bits arrive over 3.5 ps
  (specification 11.3). Met with margin, the window needs shorter or
  less derated arcs in the partition's model (a partition rebuild, not
  attempted).
* Flat timing (`make measure-flat-timing`, run tile-route-23) fails hold
  by 4.0 ps at SS on the read window bits at the tile pins (2,304
  paths), where sign-off's model reads +0.0 ps: the model places the
  bits about 4 ps later against `rdqs` than the flat netlists do.
  Everything else passes there, at SS and FF. Sign-off does not judge
  flat timing.
* The test clock branches are balanced at the tree stage on placement
  parasitics, which read their long repeater chains about 105 ps slow,
  and are levelled again on the routed wires by the test trim, test
  level and test hold stages; the tree stage's own estimate is not
  corrected.
* The flat timing script places the port budgets at a register about
  10 ps earlier than the tile's session, since its mean register arrival
  includes the partitions' own registers; input paths read about 10 ps
  better in setup and worse in hold there.
* DRC over every window (a `tool:` row). Sign-off's drc check runs the
  deck on a draw of the die's 10 um windows in each run, 36 of the
  partition's 60 and 292 of the tile's 1,456, and `--seed` draws
  others. The partition's draws with seeds 1 to 9 pass and check all
  60 windows together, which `scripts/drc_window_cover.py` establishes
  from the runs' window files (`make drc-cover-pchan`, part of `make
  signoff`). On the GDS of run tile-route-25 the draw of its full
  sign-off runs passes (292 windows); on that of run tile-route-23 the
  draw with seed 2 passes (292 windows), and the draws on release-3's
  GDS do not count for either. The tile has not been checked over
  every window.
* The TSV input margin is thin: +0.7 ps of setup at SS on
  `pc0_tsv_status_seq[3]` into `u_pchan0` in sign-off of run
  tile-route-25 (+2.2 ps on `pc4_tsv_rd_lane3[13]` in release-3). The
  tree stage repeats the pins over 50 ps of slew on the placement
  estimate, and one pin under it there, `pc4_tsv_rd_lane2[58]`, read
  131 ps routed in release-3.
* The partition's worst hold at FF is +0.1 ps, short of the 5 ps margin
  that flat timing across the tile may need (flat hold at FF passes at
  +0.1 ps).
* `clk_core` skew counted over every register misses its limits
  (`signoff/pending`, row `core_clock`): within the partition 149.8 ps
  at SS and 99.5 ps at FF against 80 ps, and over the flat tile
  177.8 ps at SS and 104.1 ps at FF against 100 ps (run
  tile-route-23), since the read launch branch runs 90 to 150 ps ahead
  of the core tree (specification 11.4). Not attempted, since the
  branch keeps the read ports' arcs short, on which the tile's read
  window binds.
* The interface's exact 6 `pclk` cycles an APB access rest on the
  routed delays of the two register-bus crossings together staying
  under about 1 ns; the constraints bound each at one core period.
* The log port's read valid reset value is a surviving mutant that no
  tile output shows (`tb/README.rst`).
* Review rows EG-1, EG-6 and RT-2 are open (the read window's margin).
