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

![Routed tile hci_tile: the notch at the northwest, eight partitions in the south row, log macros in the north band (run tile-route-3)](runs/hci_tile_final.png)

The design is **not signed off**. Both levels have been taken from RTL to
GDS at full size, and both route with no router violation. The partition
of this commit (run route-4) has been through a full `signoff run` in
modes `func` and `shift`. Every check passes but slack, electrical and
clocks: the read window misses its pins by up to 5.8 ps, six pins are
over the slew limit, and the read launch gate nets are over the clock
slew limit at TT. The tile was last signed off on run tile-route-2,
where slack, clocks, electrical, sdc, IR and DRC failed by the classes
listed in `signoff/pending`. Its flow has since been changed at the
scan pins and trees (run tile-scan-1), the clock trunk (run
tile-clock-1) and the power grid (run tile-pdn-1), each judged on its
own stage, and has not yet been routed as a whole or on the partition
views of run route-4. RTL freeze is declared on the RTL of commit
63cb6ff.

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
| Partition setup and hold, all paths but the read window | 0 | setup met, hold -1.7 ps on one scan input in shift at FF | route-4 |
| Partition read window at its pins, with uncertainty and derates | +-45 ps | setup -5.8 ps, hold -3.4 ps at SS; -5.6 / +11.9 ps at FF | route-4 |
| Capture lane skew and insertion | 25 ps, 150 ps | 16.3 ps, 131.6 ps at SS; 14.5 ps, 84.0 ps at FF | route-4, `make measure-lanes` |
| `clk_core` in the partition, skew and insertion (read launch branch apart) | 80 ps, 350 ps | 37.2 ps, 261.1 ps at SS; 26.6 ps, 163.2 ps at FF | route-4 |
| Clock slew at TT | 60 ps | 89.6 ps on the read launch gate nets (72 registers each), 184 pins over | route-4 |
| Partition DRC, LVS, IR drop | clean, 0.5% | clean (36 of 60 windows), clean, 0.32% | route-4 |
| Partition size and utilization | 58% at the start | 119.448 x 41.310 um, 70.9% routed, 18,768 placed cells | route-4 |
| Tile `clk_core` skew and insertion, flat | 100 ps, 595 ps | 125.9 ps, 659.4 ps at SS; 79.4 ps, 429.4 ps at FF | tile-route-3, `make measure-core-clock` |
| Tile capture lanes, 32 lanes | 25 ps, 150 ps | skew up to 15.6 ps, insertion 156 to 165 ps at SS, within limits at FF | tile-route-3, `make measure-lanes` |
| Tile read window, 32 lanes, nominal | +-45 ps | -21.0 to +42.6 ps at SS, -7.3 to +24.6 ps at FF; with uncertainty and derates it misses | tile-route-3, `make measure-lanes` |
| Flat timing across the hierarchy | 0 | setup -380.1 ps, hold -413.1 ps at SS | tile-route-3, `make measure-flat-timing` |
| Tile DRC, LVS, IR drop | clean, 2.5% | 1,414 markers in four width rules on 292 of 1,456 windows, clean, 12.15% on VDD | tile-route-2 |
| Tile routing | no violations | none after ten (tile-route-2) and eight (tile-route-3) router iterations | tile-route-2, tile-route-3 |
| Scan shift through every chain, final netlists | pass | 16 chains (partition), 24 chains (tile) pass | `make scan-sim SCAN_SIM_STAGE=final` |
| SLVT share, partition / top | 28% of cells | 5.6% / 0.1% | `make measure-slvt` |
| Channels between partitions | 12 um | 9.72 um | `make measure-area` |
| Placed cells, whole tile | about 190,000 first estimate; about 173,000 corrected plan at FIFO depth 6 | about 173,000 (8 x 18,714 + the top) | route-2, tile-route-2 |
| Mutants caught, partition / tile | 26 of 30, 14 of 20 | 30/30, 20/20 / 29/30, 19/20 | `make ci` |
| Coverage, lines and branches | 90% | 100%, 100% | `make ci` |
| Four-state outputs after reset | none unknown | none unknown | `make measure-four-state` |
| SIGNOFF PASS, both levels and modes | PASS | partition OPEN (slack, clocks, electrical); tile fails slack, clocks, electrical, sdc, IR and DRC, each listed in `signoff/pending` | route-4, tile-route-2 |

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

* The read window misses at the partition pins by up to 5.8 ps after the
  trim. A single bit's setup plus hold is only -1.2 to +5.6 ps at SS,
  because uncertainty takes 34.7 ps of the 90 ps window and the derates
  on the launch and strobe paths most of the rest. At the tile the
  derates act on the whole arcs of the partition's model (about 240 ps
  at SS), which leaves 6.6 ps for a 10 ps spread (specification 11.3).
* Each lane's launch gate drives its 72 registers on one net, which
  reads 90 ps of clock slew at TT against 60 ps and spreads the
  registers by 10 to 24 ps once routed. Splitting that net is the next
  partition change.
* Six partition pins at SS are over the slew limit on one 60 um net that
  placement repair read under its margin.
* The tile's flow of this commit (scan trees and restitch, trunk rule
  kept through global routing, rebuilt grid and bump array) has been
  judged stage by stage but not routed as a whole. The committed tile
  abstract and the tile rows of `signoff/pending` are those of runs
  tile-route-2 and tile-route-3, and the abstract's supply pins move
  with the new grid, so the tile's `rebuilt` check fails until the tile
  is routed again.
* In shift mode the partition's read launch ports take a 50 ps minimum
  output delay, since the launch branch runs 50 to 90 ps ahead of the
  mean arrival and the PHY reads nothing then. The tile's limits allow
  no such minimum at its ports, so the tile's shift-mode hold on
  `pc*_rd_*` may miss on its next run.
* The review rows RL-1 to RL-8 and PB-1 to PB-5 of the design review
  name the checks that the next tile run must show.
* The tile places about 173,000 cells, the specification's corrected
  plan at capture FIFO depth 6, against a first estimate of 190,000; no
  function was added to reach a size.
