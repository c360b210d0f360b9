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

![Routed tile hci_tile: the notch at the northwest, eight partitions in the south row, log macros in the north band (run tile-route-5)](runs/hci_tile_final.png)

The design is **not signed off** as a whole. The partition `hci_pchan`
is signed off: run route-9, from the committed flow, gives SIGNOFF PASS in
modes `func` and `shift` at SS, TT and FF, its read window meeting the
+-45 ps at its pins with +2.1 ps of setup and +2.5 ps of hold at SS. The
tile `hci_tile` has been taken from RTL to GDS at full size with no
router violation on earlier partitions (runs tile-route-7 and
tile-route-8), but has no sign-off on the views of route-9 at this
commit. Tile-route-7's sign-off ran in parts: the read window at the
tile pins missed by 2.5 ps at SS on the partition of route-5, hold by
26.8 ps at FF on one scan link into log cluster 0, whose clock branch
reached PC0's held register bus registers over a long wire, and the
flat clock skew read 109.9 ps at SS against 100 ps for the same reason.
The static drop of the routed tile was 2.61% on VDD and 3.74% on VSS
against 2.5% (run tile-route-6), before two bumps were added beside the
notch. `signoff/pending` lists every open miss with its figure. RTL
freeze is declared on the RTL of commit 63cb6ff.

## Targets and results

Figures come from the runs named, on the RTL and scripts of this commit,
at SS (0.63 V, 100 C) unless stated. Sign-off figures are those of
`signoff run`, and the others those of the project's scripts
(`make measure`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Write throughput per partition | 288 Gb/s | 288 Gb/s | bench `test=workload` |
| Read throughput per partition (lowest) | 288 Gb/s | 288 Gb/s | bench `test=workload` |
| Tile write and read throughput | 2,304 Gb/s | 2,304 Gb/s | bench `test=workload` |
| Write pass-through | 11 cycles | 8 cycles | bench `test=workload` |
| Partition setup and hold, all paths but the read window | 0 | met in both modes at SS, TT and FF; worst setup +1.0 ps at SS, worst hold +0.1 ps at FF | route-9 |
| Partition read window at its pins, with uncertainty and derates | +-45 ps | setup +2.1 ps, hold +2.5 ps at SS; +6.1 / +13.3 ps at FF | route-9 |
| Capture lane skew and insertion, partition | 25 ps, 150 ps | 15.2 ps, 134.5 ps at SS; 13.5 ps, 84.0 ps at FF | route-5 |
| `clk_core` in the partition, skew and insertion (read launch branch apart) | 80 ps, 350 ps | 35.0 ps, 255.3 ps at SS; 25.1 ps, 160.5 ps at FF | route-5 |
| Clock slew at TT, partition | 60 ps | 46.0 ps | route-9 |
| Partition DRC, LVS, IR drop | clean, 0.5% | clean, clean, 0.32% | route-9 |
| Partition size and utilization | 58% at the start | 119.448 x 41.310 um, 71.7% routed, 19,145 placed cells | route-5 |
| Tile `clk_core` skew and insertion, flat | 100 ps, 595 ps | 109.9 ps, 588.9 ps at SS; 97.0 ps, 410.7 ps at FF (78.7 ps at SS in tile-route-5) | tile-route-7, `make measure-core-clock` |
| Tile capture lanes, 32 lanes | 25 ps, 150 ps | skew up to 15.2 ps, insertion up to 137.5 ps at SS (85.4 ps at FF) | tile-route-7, `make measure-lanes` |
| Tile read window, 32 lanes, nominal | +-45 ps | bits 3.6 to 14.0 ps ahead of `rdqs` at SS | tile-route-7, `make measure-lanes` |
| Tile read window with uncertainty and derates | +-45 ps | setup -2.5 ps at SS, -1.0 ps at TT, -2.1 ps at FF; hold met | tile-route-7 |
| Tile setup and hold, all paths but the read window | 0 | setup met in both modes; hold -26.8 ps at FF in both modes on scan links into log cluster 0 | tile-route-7 |
| Flat timing across the hierarchy | 0 | setup -61.0 ps at SS (register bus into `u_pchan1`, TSV status inputs), hold -0.9 ps at SS on read window bits; FF not read | tile-route-7, `make measure-flat-timing` |
| Tile IR drop | 2.5% | 2.61% VDD, 3.74% VSS | tile-route-6 |
| Tile DRC | no rule beyond a stock block's | none beyond the stock rules in 292 windows | tile-route-6 |
| Tile LVS | clean | not finished at this commit | tile-route-6 |
| Tile routing | no violations | none, no global route overflow | tile-route-7 |
| Scan shift through every chain, final netlists | pass | 16 chains (partition), 24 chains (tile) pass | `make scan-sim SCAN_SIM_STAGE=final`, route-4 and tile-route-3 |
| SLVT share, partition / top | 28% of cells | 5.6% / 0.1% | `make measure-slvt` |
| Channels between partitions | 12 um | 9.72 um | `make measure-area` |
| Placed cells, whole tile | about 190,000 first estimate; about 173,000 corrected plan at FIFO depth 6 | about 176,000 (8 x 19,145 + the top) | route-5, tile-route-5 |
| Mutants caught, partition / tile | 26 of 30, 14 of 20 | 30/30, 20/20 / 29/30, 19/20 | `make ci` |
| Coverage, lines and branches | 90% | 100%, 100% | `make ci` |
| Four-state outputs after reset | none unknown | none unknown | `make measure-four-state` |
| SIGNOFF PASS, both levels and modes | PASS | partition PASS in both modes; tile not signed off, each miss in `signoff/pending` | route-9, tile-route-7 |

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
| `make signoff` | Both levels from the committed sources to GDS, the partition's views from its routed database, the full `signoff run` of each level, `make measure` and the shift simulation of the final netlists. It takes hours and runs outside CI |
| `make pchan-final`, `make tile-final` | Partition and tile to the routed database and GDS |
| `make pchan-views PCHAN_VIEWS_INPUT=build/hci_pchan/final.odb` | The partition's LEF and Liberty at SS, TT and FF, one session a corner |
| `make measure`, `make measure-selftest` | The project's own checks (lanes, core clock, flat timing, area, SLVT share, pass-through, four-state) and their self-tests |
| `make scan-sim SCAN_SIM_STAGE=final` | Scan shift simulation of every chain of the final netlists |
| `make model` | Replay protocol model checks (outside CI) |
| `make signoff-function`, `make signoff-early` | The sign-off groups that run before layout |

`build/` is a link to a cache folder outside the checkout, and every stage
reruns when the content of its inputs changes.

## Open items

Open items stand in `signoff/pending`, each with its figure and run. The
main ones are these:

* The partition is signed off (run route-9). Its worst hold at FF is
  +0.1 ps, short of the 5 ps margin that flat timing across the tile may
  need, and the flat timing script has not run on it.
* At the tile pins the read window misses by 2.5 ps at SS. Sign-off
  wants a top buffer at every port, and with the fastest matched buffer
  (BUFx12f in SLVT, run tile-route-7) the partition's own window cannot
  pay the buffer's derates (specification 11.3). Without buffers it read
  -1.2 ps (run tile-route-6), with BUFx4 -5.2 ps (run tile-route-5).
* PC0's register bus registers are now held by its pins through global
  placement, which closed the -13.2 ps setup path of tile-route-5. The
  tree stage hangs them on log cluster 0's ungated tree over one long
  wire, so they arrive 74 ps after the top's mean. That sets the flat
  skew at 109.9 ps at SS and gives the -26.8 ps FF hold miss on a scan
  link into log cluster 0. The committed flow gives registers far from
  every log cluster a levelled branch of their own (far groups): in run
  tile-route-8 the top registers' routed spread fell from 130.6 to
  83.4 ps at SS, but that run's sign-off did not run before its machine
  was replaced. Rebuilt on a new machine, the flow stopped in global
  routing's levelling loop on `[ERROR EST-0104] inconsistent parasitics
  state`, when a chain cell was inserted after another chain's cells
  had been resized; placement parasitics are now loaded before each
  insert, and the stage completes (`runs/tile-route-8.rst`).
* The routed tile's static drop is 2.61% on VDD and 3.74% on VSS, at the
  log macros beside the notch's east edge (run tile-route-6). Two more
  bumps beside that edge, now in the committed grid, brought a trial on
  tile-route-7's routed grid to 2.01% on VDD and 2.11% on VSS (run
  tile-ir-1); the sign-off drop check on a tile routed with them has
  not run.
* The tile's DRC found no rule beyond a stock block's in 292 windows of
  run tile-route-6; that of tile-route-7 has not run. The clocks, sdc,
  constrained and exceptions verdicts and the LVS of both runs were
  still running at this commit.
* The tile's sign-off takes hours because its constraint audit times
  every pair of its 42 functional clocks (1,764 pairs); an early run
  with the write strobes as one clock took 701 s against 1,061 s, but
  the plan names each strobe as its own clock, so they stay apart.
  `make signoff` runs the partition's sign-off beside the tile's flow;
  from the stage times of runs route-5 and tile-route-7 it takes about
  6.5 hours, which has not been measured in one run.
* The review rows RS-3 and RS-7 (split launch clock) are open, and
  RL-1, RL-2 and PB-1 to PB-5 wait on the tile's full sign-off.
* The tile places about 176,000 cells, against a first estimate of
  190,000 and the corrected plan's 173,000; no function was added to
  reach a size.
