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

![Routed tile hci_tile: the notch at the northwest, eight partitions in the south row, log macros in the north band (run tile-route-13)](runs/hci_tile_final.png)

**Release 1.0** is commit 1ea5aef. Its figures come from run release-1,
`make signoff` on a clean checkout of that commit with an empty `build/`
(`runs/release-1.rst`).

**Since release 1.0** the partition's timing views are indexed by input
slew and carry the cost of the partition's derates in their input
constraints (run tile-route-13, `runs/tile-route-13.rst`), and the tile
is built on them with its scan lockup latches beside their launching
flops, slew repair on the global routes and a bound on the log read
data that it delivers to the partitions (run tile-route-14,
`runs/tile-route-14.rst`). The committed hand-off views and lane report
are those of tile-route-14. The figures of main are in the second table
below.

The design is **not signed off** as a whole. The partition `hci_pchan`
is signed off: SIGNOFF PASS in modes `func` and `shift` at SS, TT and
FF, also under the release bars (`signoff run --release`, run
tile-route-13 on the same layout and views), its read window meeting
the +-45 ps at its pins with +2.1 ps of setup and +2.5 ps of hold at SS.
The tile `hci_tile` (run tile-route-14) reads SIGNOFF OPEN: 29 checks
pass, clocks, electrical, DRC, LVS and IR among them, and slack is open
on two misses at SS alone: the read window at the tile pins (-2.0 ps of
setup, -1.9 ps of hold; five attempts) and one TSV read input into
`u_pchan4` (-3.2 ps of setup). The flow on main adds a tighter setup
margin for the TSV inputs in the tree stage's repair: its run
tile-route-15 reads +1.0 ps there in the final report, and its
sign-off has not been run. The project's flat timing script fails setup
by 1.0 ps at SS on that TSV input, hold by 4.8 ps at SS on read window
bits, and the register bus pairing at FF on `u_pchan6` by 0.4 ps.
`signoff/pending` lists every open miss with its figure. RTL freeze is
declared on the RTL of commit 63cb6ff.

## Targets and results

Figures come from run release-1 at SS (0.63 V, 100 C) unless stated.
Sign-off figures are those of `signoff run`, and the others those of the
project's scripts (`make measure`, `make lane-report`).

| Target | Limit | Measured (run release-1) |
|---|---|---|
| Write throughput per partition | 288 Gb/s | 288 Gb/s (bench `test=workload`) |
| Read throughput per partition (lowest) | 288 Gb/s | 288 Gb/s |
| Tile write and read throughput | 2,304 Gb/s | 2,304 Gb/s |
| Write pass-through | 11 cycles | 8 cycles |
| Partition setup and hold, all paths | 0 | met in both modes at SS, TT and FF; worst setup +1.0 ps at SS, worst hold +0.1 ps at FF |
| Partition read window at its pins, with uncertainty and derates | +-45 ps | setup +2.1 ps, hold +2.5 ps at SS; +6.1 / +13.3 ps at FF |
| Capture lane skew and insertion, partition | 25 ps, 150 ps | 15.9 ps, 133.4 ps at SS; 13.4 ps, 83.7 ps at FF |
| `clk_core` in the partition, skew and insertion (read launch branch apart) | 80 ps, 350 ps | 31.5 ps, 256.0 ps at SS; 23.4 ps, 160.4 ps at FF |
| Partition DRC, LVS, IR drop | clean, 0.5% | clean, clean, 0.32% |
| Tile `clk_core` skew and insertion, flat | 100 ps, 595 ps | 71.5 ps, 555.5 ps at SS; 68.6 ps, 385.8 ps at FF |
| Tile capture lanes, 32 lanes (Gelada-HCI lane report) | 25 ps, 150 ps | skew up to 15.9 ps, insertion up to 136.8 ps at SS (85.3 ps at FF) |
| Tile read window, 32 lanes, nominal | +-45 ps | bits 5.4 to 18.9 ps ahead of `rdqs` at SS, 1.9 to 13.7 ps at FF |
| Tile read window with uncertainty and derates | +-45 ps | setup -0.2 ps at SS (4 of 4,762 endpoints), hold +0.4 ps; +5.1 ps setup at FF |
| Tile setup and hold, all paths but the read window | 0 | met in both modes at SS, TT and FF; worst hold +1.0 ps (`func`) and +0.5 ps (`shift`) at FF |
| Flat timing across the hierarchy | 0 | setup -33.8 ps at SS (TSV status inputs into the partitions; -18.4 ps on the register bus into `u_pchan1`); hold -3.0 ps at SS on read window bits (1,406 paths), -5.1 ps at FF on the register bus (6 paths) |
| Tile IR drop | 2.5% | 2.02% VDD, 2.11% VSS |
| Tile DRC | no rule beyond a stock block's | none beyond the stock rules in 292 of 1,456 windows |
| Tile LVS | clean | clean (metal traced to the cells' pins, as the kit has no deck) |
| Tile routing | no violations | none |
| Scan shift through every chain, final netlists | pass | 16 chains of the partition and 24 of the tile pass |
| SLVT share, partition / top | 28% of cells | 11.5% / 6.1% (10.5% flat) |
| Channels between partitions | 12 um | 9.72 um |
| Placed cells, whole tile | about 190,000 first estimate; about 173,000 corrected plan at FIFO depth 6 | 195,443 (8 x 19,733 + 37,579 of the top) |
| Mutants caught, partition / tile | 26 of 30, 14 of 20 | 30/30, 20/20 / 30/30, 19/20 |
| Coverage, lines and branches | 90% | 100%, 100% |
| Four-state outputs after reset | none unknown | none unknown |
| SIGNOFF PASS, both levels and modes | PASS | partition PASS in both modes; tile fails slack on the read window at its pins (-0.2 ps at SS), see above |

### Main after release 1.0 (run tile-route-14)

The partition's layout and figures are those of release-1. The tile was
built again on the slew-indexed views; these figures changed.

| Target | Limit | Measured (run tile-route-14) |
|---|---|---|
| Tile setup and hold, all paths but the read window (sign-off) | 0 | hold met in both modes at SS, TT and FF; setup met but at SS on `pc4_tsv_rd_lane3[10]` into `u_pchan4`, -3.2 ps (1 of 18,112 endpoints); +1.0 ps in the final report of run tile-route-15, not signed off |
| Tile read window with uncertainty and derates | +-45 ps | sign-off: setup -2.0 ps (427 of 4,762 endpoints) and hold -1.9 ps (965) at SS, met at TT and FF |
| Tile read window, 32 lanes, nominal | +-45 ps | bits 6.9 to 20.1 ps ahead of `rdqs` at SS |
| Flat timing across the hierarchy | 0 | setup -1.0 ps at SS (the TSV input), +6.5 ps at FF; hold -4.8 ps at SS on read window bits (2,096 paths), +0.1 ps at FF; log read data delivered at least 17.4 ps after the mean register arrival at FF (10 stated); register bus into `u_pchan6` 24.6 ps (25 stated) |
| Tile `clk_core` skew and insertion, flat | 100 ps, 595 ps | 62.1 ps, 536.4 ps at SS; 37.3 ps, 351.1 ps at FF |
| Tile capture lanes, 32 lanes | 25 ps, 150 ps | skew up to 15.9 ps, insertion up to 136.2 ps at SS |
| Tile slew, capacitance | Liberty limits | met (sign-off clocks and electrical pass) |
| Tile IR drop, DRC, LVS, routing | 2.5%, clean | pass in sign-off; DRC, LVS and routing clean |
| Placed cells, whole tile | about 173,000 corrected plan | 198,461 (8 x 19,733 + 40,597 of the top) |
| SLVT share, top's own / flat | 28% | 2.6% / 9.7% |
| Scan shift, final netlists | pass | 24 chains of the tile pass (the partition's 16 as in release-1) |
| SIGNOFF PASS, both levels and modes | PASS | partition PASS (and PASS under `--release`); tile SIGNOFF OPEN (slack: read window, one TSV input) |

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
| `make signoff` | Both levels from the committed sources to GDS, the partition's views from its routed database, the full `signoff run` of each level, `make measure`, the shift simulation of the final netlists and the lane report. It took 4 h 17 min in run release-1 and runs outside CI |
| `make handoff`, `make lane-report HANDOFF_RUN=<run>` | Hand-off views of both levels, and the lane report of all 32 lanes at SS and FF |
| `make pchan-final`, `make tile-final` | Partition and tile to the routed database and GDS |
| `make pchan-views PCHAN_VIEWS_INPUT=build/hci_pchan/final.odb` | The partition's LEF and Liberty at SS, TT and FF, one session a corner |
| `make measure`, `make measure-selftest` | The project's own checks (lanes, core clock, flat timing, area, SLVT share, pass-through, four-state) and their self-tests |
| `make scan-sim SCAN_SIM_STAGE=final` | Scan shift simulation of every chain of the final netlists |
| `make model` | Replay protocol model checks (outside CI) |
| `make signoff-function`, `make signoff-early` | The sign-off groups that run before layout |

`build/` is a link to a cache folder outside the checkout, and every stage
reruns when the content of its inputs changes.

## Open items

Open items stand in `signoff/pending`, each with its figure and run.

* The read window at the tile pins misses by about 2 ps at SS: -2.0 ps
  of setup and -1.9 ps of hold in sign-off of run tile-route-14, after
  the read trim (-0.2 ps of setup in release-1 on views at an ideal
  slew). The tile times each partition by its model, whose arcs from
  `clk_core` to the read ports are derated whole, so every bit keeps
  only 2 to 4 ps of setup plus hold there, and the slew-indexed views
  narrowed the window by about 2.3 ps. A flavour step of a port buffer
  (about 4.5 ps) is coarser than what is left. Five attempts are
  recorded (tile-route-5, -6, -7, -11 and -13, specification 11.3).
* One TSV read input, `pc4_tsv_rd_lane3[10]` into `u_pchan4`, misses
  setup by 3.2 ps at SS in sign-off of run tile-route-14: its pin sees
  119 ps of slew, and the tile's mean register arrival moved later
  once log cluster 7 lost the far lockup latch. The flow on main times
  the TSV inputs 10 ps tighter in the tree stage's repair; run
  tile-route-15 reads +1.0 ps in its final report, and neither its
  sign-off nor its flat timing has been run. The committed hand-off
  views are tile-route-14's, so `make handoff` on main builds
  tile-route-15's, which the `rebuilt` check will not match until
  `make handoff-update` is committed.
* Flat timing (`make measure-flat-timing`, run tile-route-14) fails hold
  by 4.8 ps at SS on read window bits at the tile pins, where sign-off's
  model reads -1.9 ps: the model places the bits about 3 ps later
  against `rdqs` than the flat netlists do. It fails setup by 1.0 ps at
  SS on the TSV input above, and its pairing check fails at FF on
  `u_pchan6`'s register bus, delivered 24.6 ps after the partition's
  mean register arrival against the 25 ps stated. The log read data
  pairing passes (at least 17.4 ps against 10). Sign-off does not judge
  flat timing.
* The flat timing script places the port budgets at a register about
  10 ps earlier than the tile's session, since its mean register arrival
  includes the partitions' own registers; input paths read about 10 ps
  better in setup and worse in hold there.
* The partition's worst hold at FF is +0.1 ps, short of the 5 ps margin
  that flat timing across the tile may need.
* The log port's read valid reset value is a surviving mutant that no
  tile output shows (`tb/README.rst`).
* Review rows EG-1, EG-6, RT-1 and RT-2 are open.
