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
has been through a full `signoff run` in modes `func` and `shift`, which
ends SIGNOFF OPEN: every check passes but slack and electrical (run
route-2). The tile has been through every sign-off check on run
tile-route-2. Function, equivalence, crossings, routing, LVS, grid and
power pass, while slack, clocks, electrical, sdc, IR and DRC fail by the
classes listed in `signoff/pending`. The tile flow of this commit, with a repeated trunk
and the top's registers levelled again, is run tile-route-3, whose
timing alone was judged by sign-off. RTL freeze is declared on the RTL of
commit 63cb6ff.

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
| Partition setup, all paths | 0 | -113.0 ps (register bus inputs), hold -17.7 ps | route-2 |
| Partition read window at its pins | +-45 ps | setup -51.7 ps, hold -17.7 ps at SS; -22.7 / +13.0 ps at FF | route-2 |
| Capture lane skew and insertion | 25 ps, 150 ps | 15.6 ps, 162.1 ps at SS; 11.7 ps, 94.6 ps at FF | route-2 |
| `clk_core` in the partition, skew and insertion | 80 ps, 350 ps | 43.4 ps, 336.7 ps at SS; 33.3 ps, 196.9 ps at FF | route-2 |
| Clock slew at TT | 60 ps | 58.7 ps | route-2 |
| Partition DRC, LVS, IR drop | clean, 0.5% | clean, clean, 0.36% | route-2 |
| Partition size and utilization | 58% at the start | 119.448 x 41.310 um, 71.0% routed | route-2 |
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
| SIGNOFF PASS, both levels and modes | PASS | partition OPEN; tile fails slack, clocks, electrical, sdc, IR and DRC, each listed in `signoff/pending` | route-2, tile-route-2 |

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

* The read window misses at both levels. Uncertainty (34.7 ps) and the
  5% derates on the unshared paths take about 65 ps of the 90 ps window,
  and the strobe delay matched at placement came out 15 ps early after
  routing.
* The register bus inputs of the partition miss setup at SS by 113 ps,
  because hold repair against a minimum input delay of 0 ps put 230 ps
  of hold buffers on them.
* The capture lane trees reach 162 ps of insertion at SS against 150 ps.
* The tile's clock tree of run tile-route-3 reaches the partition pins
  in 250 to 284 ps at SS, against about 245 ps, because the router took
  the double-spacing rule off the trunk's last level. Over the flat tile
  skew is 125.9 ps and insertion 659.4 ps at SS, against 100 and 595 ps,
  and both are met at FF.
* Tile slack misses, by class: the scan inputs in functional mode into
  the chain heads far from the scan pins, the read window, hold from
  PC0's log write outputs into log cluster 0 at FF, and the scan enable
  in shift mode, whose fan-out repair built as a chain of 24 buffers.
* The tile's supply stacks from M5 to M8 and from M6 to M9 leave M6 and
  M7 landings wider than the deck's 0.64 um maximum, and a few M4 and M5
  wires have an even multiple of the minimum width (DRC). The tile's grid
  drops 12.15% against 2.5%, most south of the notch.
* The tile places about 173,000 cells, the specification's corrected
  plan at capture FIFO depth 6, against a first estimate of 190,000; no
  function was added to reach a size.
