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

![Routed tile hci_tile: the notch at the northwest, eight partitions in the south row, log macros in the north band (run release-2)](runs/hci_tile_final.png)

**Release 1.1** is commit 25b70c2. Its figures come from run release-2,
`make signoff` on a clean checkout of that commit with an empty `build/`
(`runs/release-2.rst`), in 4 h 21 min. Release 1.0 is commit 1ea5aef
(run release-1, `runs/release-1.rst`).

Against release 1.0, the partition's timing views are indexed by input
slew and carry the cost of the partition's derates in their input
constraints (run tile-route-13), and the tile is built on them with its
scan lockup latches beside their launching flops, slew repair on the
global routes, a delivery bound on the log read data and the register
bus into each partition (runs tile-route-14 and tile-route-16), and a
repeater on each TSV input pin over 50 ps of slew (run tile-route-17).
The partition's layout is release 1.0's, and its committed views rebuild byte for
byte.

Since release 1.1 the tile's read trim gives every read bit and strobe a
port buffer of five sizes in three flavours and routes the nets of the
resized buffers again on the routed tile (run tile-route-19, on
release-2's tile from its clock trim on). Its sign-off reads SIGNOFF
OPEN, the read window at the tile pins 0.3 ps short in setup and 0.2 ps
in hold at SS, against 2.0 and 1.9 ps in release 1.1; every other check
passes as in release 1.1. That flow is at the head of `main` with its tile views, and
no release has been cut from it.

The design is **not signed off** as a whole. The partition `hci_pchan`
is signed off: SIGNOFF PASS in modes `func` and `shift` at SS, TT and
FF, its read window meeting the +-45 ps at its pins with +2.1 ps of
setup and +2.5 ps of hold at SS. The tile `hci_tile` fails one target:
the read window at the tile pins misses at SS, by about 2 ps in release
1.1 (-2.0 ps of setup, -1.9 ps of hold) and by -0.3 and -0.2 ps after
the sixth attempt (run tile-route-19); it is met at TT and FF. Its
sign-off in run release-2 passed 29 checks, among them clocks,
electrical, IR, DRC on the sampled windows, LVS and routing, and every
other path of both modes at every corner (setup +2.2 ps and hold
+12.2 ps at SS, hold +1.3 ps at FF). It read SIGNOFF FAIL because its
record check still held the cell area from before the TSV repeaters.
With `runs/signoff.csv` renewed, a whole sign-off of the tile on the
same databases (run release-2b) reads SIGNOFF OPEN: 30 checks pass and
slack is open on the read window alone. The project's flat timing
script fails hold at SS on the same read window bits (-4.8 ps) and
passes everything else. `signoff/pending`
lists every open miss with its figure. RTL freeze is declared on the RTL
of commit 63cb6ff, unchanged since.

## Targets and results

Figures come from run release-2 at SS (0.63 V, 100 C) unless stated.
Sign-off figures are those of `signoff run`, and the others those of the
project's scripts (`make measure`, `make lane-report`).

| Target | Limit | Measured (run release-2) |
|---|---|---|
| Write throughput per partition | 288 Gb/s | 288 Gb/s (bench `test=workload`) |
| Read throughput per partition (lowest) | 288 Gb/s | 288 Gb/s |
| Tile write and read throughput | 2,304 Gb/s | 2,304 Gb/s |
| Write pass-through | 11 cycles | 8 cycles |
| Partition setup and hold, all paths | 0 | met in both modes at SS, TT and FF; worst setup +1.0 ps at SS, worst hold +0.1 ps at FF |
| Partition read window at its pins, with uncertainty and derates | +-45 ps | setup +2.1 ps (trim report of run route-9, the same layout), hold +2.5 ps at SS; +6.1 / +13.3 ps at FF |
| Capture lane skew and insertion, partition | 25 ps, 150 ps | 15.9 ps, 133.4 ps at SS; 13.4 ps, 83.7 ps at FF |
| `clk_core` in the partition, skew and insertion (read launch branch apart) | 80 ps, 350 ps | 31.5 ps, 256.0 ps at SS; 23.4 ps, 160.4 ps at FF |
| Partition DRC, LVS, IR drop | clean, 0.5% | clean over all 60 windows (nine draws of sign-off's deck, run release-2b), clean, 0.32% |
| Tile `clk_core` skew and insertion, flat | 100 ps, 595 ps | 68.8 ps, 544.8 ps at SS; 45.5 ps, 360.4 ps at FF |
| Tile `clk_core` port registers against their mean arrival (sign-off) | 44.4 ps | 26.3 ps at SS |
| Tile capture lanes, 32 lanes (Gelada-HCI lane report) | 25 ps, 150 ps | skew up to 15.9 ps, insertion up to 136.3 ps at SS (85.1 ps at FF) |
| Tile read window, 32 lanes, nominal | +-45 ps | bits 6.9 to 20.1 ps ahead of `rdqs` at SS, 2.1 to 14.4 ps at FF |
| Tile read window with uncertainty and derates | +-45 ps | **missed**: setup -2.0 ps (427 of 4,762 endpoints) and hold -1.9 ps (976) at SS; met at TT (+2.6 / +6.2 ps) and FF (+3.2 / +10.8 ps). Run tile-route-19: setup -0.3 ps (6 endpoints) and hold -0.2 ps (2) at SS, +4.0 / +6.3 ps at TT, +4.6 / +10.2 ps at FF |
| Tile setup and hold, all paths but the read window | 0 | met in both modes at SS, TT and FF; worst setup +2.2 ps at SS (`pc4_tsv_rd_lane3[13]`), worst hold +1.3 ps at FF |
| Flat timing across the hierarchy | 0 | setup +2.3 ps at SS, +6.5 ps at FF; hold -4.8 ps at SS on read window bits (2,096 paths), +0.1 ps at FF; minimum input delays delivered to every partition (least 32.8 ps against 25 on the register bus, 17.3 ps against 10 on the log read data, at FF) |
| Tile IR drop | 2.5% | 2.02% VDD, 2.12% VSS (estimate: the log macro's power is typical only) |
| Tile DRC | no rule beyond a stock block's | none beyond the stock rules in about 633 of 1,456 windows (four draws of sign-off's deck on the GDS of release-2; see open items) |
| Tile LVS | clean | clean (metal traced to the cells' pins, as the kit has no deck) |
| Tile routing | no violations | none |
| Tile slew, capacitance, fanout | Liberty and SDC limits | met (sign-off electrical); clock slew 49.8 ps at TT against 60 |
| Scan shift through every chain, final netlists | pass | 16 chains of the partition and 24 of the tile pass |
| SLVT share, partition / top | 28% of cells | 11.5% / 3.0% (9.7% flat) |
| Channels between partitions | 12 um | 9.72 um |
| Placed cells, whole tile | about 190,000 first estimate; about 173,000 corrected plan at FIFO depth 6 | 199,473 (8 x 19,733 + 41,609 of the top) |
| Mutants caught, partition / tile | 26 of 30, 14 of 20 | 30/30, 20/20 / 30/30, 19/20 |
| Coverage, lines and branches | 90% | 100%, 100% |
| Four-state outputs after reset | none unknown | none unknown |
| SIGNOFF PASS, both levels and modes | PASS | partition PASS in both modes; tile SIGNOFF OPEN on the read window at its pins (runs release-2b and tile-route-19) |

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
| `make signoff` | Both levels from the committed sources to GDS, the partition's views from its routed database, the full `signoff run` of each level with the partition's further DRC draws beside the tile's flow, `make drc-cover-pchan`, `make measure`, the shift simulation of the final netlists and the lane report. It took 4 h 21 min in run release-2 (4 h 17 min in release-1), before the DRC draws were added, and runs outside CI |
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

* The read window at the tile pins misses at SS: -2.0 ps of setup and
  -1.9 ps of hold in sign-off of run release-2 after the read trim of
  release 1.1, and -0.3 ps (6 endpoints) and -0.2 ps (2) in sign-off of
  run tile-route-19 after the bit-by-bit trim; it is met at TT and FF. The tile times each partition by
  its model, whose arcs from `clk_core` to the read ports are derated
  whole, so each partition's bits together keep about 2 ps less than
  their spread needs at SS, and a flavour step of a port buffer (about
  4.5 ps) is coarser than that. Each bit alone keeps only 0.6 to
  2.1 ps of setup plus hold. Six attempts are recorded (tile-route-5,
  -6, -7, -11, -13 and -19, specification 11.3). The sixth gives each
  bit a port buffer of another size as well and routes the 4,430 nets
  of the resized buffers again: the timer reads -0.02 to +0.12 ps on the
  old wires, and the new wires leave -0.3 and -0.2 ps. A second round on
  the new wires made PC7's hold -1.0 ps (run tile-route-20, not taken).
  Met with margin, the window needs shorter or less derated arcs in the
  partition's model.
* Flat timing (`make measure-flat-timing`, run release-2) fails hold
  by 4.8 ps at SS on read window bits at the tile pins (2,096 paths;
  -4.0 ps on 2,304 paths in run tile-route-19),
  where sign-off's model reads -1.9 ps: the model places the bits
  about 3 ps later against `rdqs` than the flat netlists do. Everything
  else passes there, at SS and FF. Sign-off does not judge flat timing.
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
  signoff`). The tile's four draws on the GDS of release-2 pass and check about
  633 windows, 82 of them new in the fourth, at 40 minutes a draw on 6
  cores; the tile has not been checked over every window.
* The TSV input margin is thin: +2.2 ps at SS on
  `pc4_tsv_rd_lane3[13]`. The tree stage repeats the pins over 50 ps
  of slew on the placement estimate, and one pin under it there,
  `pc4_tsv_rd_lane2[58]`, reads 131 ps routed (+2.4 ps).
* The partition's worst hold at FF is +0.1 ps, short of the 5 ps margin
  that flat timing across the tile may need (flat hold at FF passes at
  +0.1 ps).
* The log port's read valid reset value is a surviving mutant that no
  tile output shows (`tb/README.rst`).
* Review rows EG-1, EG-6 and RT-2 are open (the read window).
