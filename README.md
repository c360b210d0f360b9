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

![Placed tile hci_tile: the notch at the northwest, eight partitions in the south row, log macros in the north band (run tile-place-2)](runs/hci_tile_place.png)

The design is **not signed off**. Both levels are synthesized, placed and
scan-stitched at full size. A first clock tree, routing and GDS of the
partition ran (run route-1) and is not clean yet; the tile's trees and
routing and the full `signoff run` are the next stage of work.

## Targets and results

Figures come from the runs named, on the RTL and scripts of this commit.
Timing is at SS (0.63 V, 100 C) with the functional constraints and ideal
clocks. The bench figures are those of `signoff run --only bench`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Write throughput per partition | 288 Gb/s | 288 Gb/s | bench `test=workload` |
| Read throughput per partition (lowest) | 288 Gb/s | 288 Gb/s | bench `test=workload` |
| Tile write and read throughput | 2,304 Gb/s | 2,304 Gb/s | bench `test=workload` |
| Write pass-through | 11 cycles | 8 cycles | bench `test=workload` |
| Partition placed setup, `clk_core` | within 5% (-45 ps) | +38.0 ps (hold +14.3 ps) | place-6 |
| Partition read launch window (`rdqs`) | +-35 ps | not judged before the clock tree (-103 ps ideal) | place-6 |
| SLVT share, top | 28% of cells | 0.2% | tile-place-2 |
| SLVT share, partition | 28% of cells | 5.7% | place-6 |
| Partition starting utilization | 58% | 58.2% (outline held from synth-2) | place-6 |
| Channels between partitions | 12 um | 9.72 um | tile-place-1 |
| Tile's own paths (log buses, register bus, APB, reset) | met | +118.5 ps | tile-place-2 |
| Top's share of the partition budgets | met | +6.4 ps (PHY), +56.0 ps (TSV) | tile-place-2 |
| Placed cells, whole tile | about 190,000 | 159,683 (8 x 17,050 + 23,283) | place-6, tile-place-2 |
| Mutants caught, partition / tile | 26 of 30, 14 of 20 | 30/30, 20/20 / 29/30, 19/20 | `make ci` |
| Coverage, lines and branches | 90% | 100% (not yet in CI) | `signoff run --only coverage` |
| Capture-lane skew and insertion | 25 ps, 150 ps | 11 ps, 136 ps at SS (first pass, not clean) | route-1 |
| `clk_core` skew, partition and tile | 80 ps, 100 ps | 58 ps in the partition at SS (first pass); tile not built | route-1 |
| `clk_core` insertion, partition and tile | 350 ps, 595 ps | 266 ps in the partition at SS (first pass); tile not built | route-1 |
| Static IR drop | 3% per rail | not measured | |
| Lane report, 32 lanes at SS and FF | in budget | not measured | |
| SIGNOFF PASS, both levels and modes | PASS | not run | |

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
| `scripts/` | CI driver, floorplan check, layout picture |

## Tools

The project needs the machine's `signoff` command (its sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) and, for
`make model`, rumur (installed from Debian by the target).

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, the
partition flow through placement with its gate (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies),
`signoff run --early` on the placed partition and on the synthesized tile,
and the floorplan check with its self-test. Other targets:

| Target | Result |
|---|---|
| `make pchan-place`, `make pchan-views` | Partition to placement, and its LEF and Liberty at SS, TT and FF |
| `make tile-place` | Tile to placement |
| `make model` | Replay protocol model checks (outside CI) |
| `make signoff-function`, `make signoff-early` | The sign-off groups that run before layout |

`build/` is a link to a cache folder outside the checkout, and every stage
reruns when the content of its inputs changes.

## Open items

Open items stand in `tb/pending`. The clock trees, routing, GDS, hand-off
views at the routed stage and the full sign-off run are not built yet, so
skew, insertion, IR drop, DRC, LVS and the lane report have no figures.
The partition's timing views are written at placement, where the clock
net is still unbuffered, so paths through the partitions are not judged
at the tile yet (run tile-place-2). The tile is about 16% below the 190,000 placed cells
estimated, because the partition came out smaller than planned and no
function was added to reach a size. RTL freeze has not been declared.
