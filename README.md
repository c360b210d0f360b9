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

![Routed tile hci_tile: the notch at the northwest, eight partitions in the south row, log macros in the north band (run tile-route-11)](runs/hci_tile_final.png)

The design is **not signed off** as a whole. The partition `hci_pchan`
is signed off: run route-9, from the committed flow, gives SIGNOFF PASS in
modes `func` and `shift` at SS, TT and FF, its read window meeting the
+-45 ps at its pins with +2.1 ps of setup and +2.5 ps of hold at SS.
The tile `hci_tile` (run tile-route-11, on the partition of route-9)
routes clean. Its sign-off passed lock, rebuilt, size, structure,
design, rtl, equiv, bench, coverage, gatesim, mutants, grid, crossings,
placement, macros, power, lvs, parasitics, electrical, corners, ir
(2.02% on VDD, 2.11% on VSS), drc, clocks, exceptions, constrained and
sdc; its levels check had not reported at this commit, after 95
minutes. Of the checks that reported, it misses on slack alone, by two
items: the read window at the tile pins by 0.2 ps
of setup at SS on 4 of 4,762 endpoints, after four attempts, and hold at
FF in shift mode by 0.4 ps on 3 TSV read inputs of PC1. The project's
flat timing script also misses (setup -33.8 ps at SS on TSV status
inputs, hold -3.0 ps at SS on read window bits). `signoff/pending` lists
every open miss with its figure. RTL freeze is declared on the RTL of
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
| Partition setup and hold, all paths but the read window | 0 | met in both modes at SS, TT and FF; worst setup +1.0 ps at SS, worst hold +0.1 ps at FF | route-9 |
| Partition read window at its pins, with uncertainty and derates | +-45 ps | setup +2.1 ps, hold +2.5 ps at SS; +6.1 / +13.3 ps at FF | route-9 |
| Capture lane skew and insertion, partition | 25 ps, 150 ps | 15.2 ps, 134.5 ps at SS; 13.5 ps, 84.0 ps at FF | route-5 |
| `clk_core` in the partition, skew and insertion (read launch branch apart) | 80 ps, 350 ps | 35.0 ps, 255.3 ps at SS; 25.1 ps, 160.5 ps at FF | route-5 |
| Clock slew at TT, partition | 60 ps | 46.0 ps | route-9 |
| Partition DRC, LVS, IR drop | clean, 0.5% | clean, clean, 0.32% | route-9 |
| Partition size and utilization | 58% at the start | 119.448 x 41.310 um, 71.7% routed, 19,145 placed cells | route-5 |
| Tile `clk_core` skew and insertion, flat | 100 ps, 595 ps | 71.5 ps, 555.5 ps at SS; 68.6 ps, 385.8 ps at FF | tile-route-11, `make measure-core-clock` |
| Tile capture lanes, 32 lanes | 25 ps, 150 ps | skew up to 15.9 ps, insertion up to 136.8 ps at SS (85.3 ps at FF) | tile-route-11, `make measure-lanes` |
| Tile read window, 32 lanes, nominal | +-45 ps | bits 5.4 to 18.9 ps ahead of `rdqs` at SS, 1.9 to 13.7 ps at FF | tile-route-11, `make measure-lanes` |
| Tile read window with uncertainty and derates | +-45 ps | setup -0.2 ps at SS (4 of 4,762 endpoints), hold met; +5.1 / +10.8 ps at FF in the final report | tile-route-11 |
| Tile setup and hold, all paths but the read window | 0 | setup met in both modes; hold met in the functional mode, -0.4 ps at FF in shift mode on 3 TSV read inputs of PC1 | tile-route-11 |
| Flat timing across the hierarchy | 0 | setup -33.8 ps at SS (TSV status inputs into the partitions, register bus into `u_pchan1`); hold -3.0 ps at SS on read window bits, -5.1 ps at FF on the register bus | tile-route-11, `make measure-flat-timing` |
| Tile IR drop | 2.5% | 2.02% VDD, 2.11% VSS | tile-route-11 |
| Tile DRC | no rule beyond a stock block's | none beyond the stock rules in 292 of 1,456 windows | tile-route-10 |
| Tile LVS | clean | clean (metal traced to the cells' pins, as the kit has no deck) | tile-route-11 |
| Tile routing | no violations | none, no global route overflow | tile-route-11 |
| Scan shift through every chain, final netlists | pass | 24 chains of the tile, with the partition's chains in each copy, pass | `make scan-sim SCAN_SIM_STAGE=final`, tile-route-11 |
| SLVT share, partition / top | 28% of cells | 11.5% / 6.1% | `make measure-slvt`, route-9 and tile-route-11 |
| Channels between partitions | 12 um | 9.72 um | `make measure-area` |
| Placed cells, whole tile | about 190,000 first estimate; about 173,000 corrected plan at FIFO depth 6 | 195,443 (8 x 19,733 + 37,579 of the top) | route-9, tile-route-11, `make measure-slvt` |
| Mutants caught, partition / tile | 26 of 30, 14 of 20 | 30/30, 20/20 / 30/30, 19/20 | sign-off, route-9 and tile-route-11 |
| Coverage, lines and branches | 90% | 100%, 100% | `make ci` |
| Four-state outputs after reset | none unknown | none unknown | `make measure-four-state` |
| SIGNOFF PASS, both levels and modes | PASS | partition PASS in both modes; tile misses on slack alone (read window -0.2 ps at SS, shift hold -0.4 ps at FF), its levels check not reported | route-9, tile-route-11 |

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

* The read window at the tile pins misses by 0.2 ps of setup at SS
  (run tile-route-11). The tile times each partition by its model, whose
  arcs from `clk_core` to the read ports are derated whole, so every bit
  keeps only 4.0 ps of setup plus hold there. The read trim centres each
  partition by the port buffers' flavours, but a flavour step (about
  4.5 ps) is coarser than what is left. Four attempts are recorded
  (tile-route-5, -6, -7 and -11, specification 11.3).
* Hold at FF in shift mode misses by 0.4 ps on three of PC1's TSV read
  inputs (run tile-route-11). The tile's ECO stops at zero hold while
  its extraction reads about 0.5 ps away from sign-off's. A hold aim
  above zero, as setup already has, has not been run.
* Flat timing (`make measure-flat-timing`, run tile-route-11) reads setup
  -33.8 ps at SS on the TSV status inputs into the partitions, whose hold
  margin puts hold cells ahead of them, and -18.4 ps on the register bus
  into `u_pchan1`; hold -3.0 ps at SS on read window bits, which the read
  trim centred on the partition's model and not on the flat netlist, and
  -5.1 ps at FF on the register bus. Sign-off does not judge flat timing.
* The partition's worst hold at FF is +0.1 ps, short of the 5 ps margin
  that flat timing across the tile may need.
* The log port's read valid reset value is a surviving mutant that no
  tile output shows (`tb/README.rst`).
* `make signoff` from a clean checkout has not been run in one piece on
  this machine. From the stage times of runs route-9 to tile-route-11 it
  takes about 3 hours (partition to GDS 25 minutes, its sign-off
  11 minutes beside the tile's flow of about 75 minutes, the tile's
  sign-off over 95 minutes, most of it in the single-threaded constraint
  audit of each mode at SS (23 minutes each, one after the other), `make measure` 20 minutes).
* Review rows EG-1, EG-6, RT-1, RT-2 and RT-5 are open, and
  the release 1.0 is not cut, since the tile is not signed off.
