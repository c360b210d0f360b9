.. ----------------------------------------------------------------------
.. README.rst
.. Table of implementation runs
.. ----------------------------------------------------------------------

=====================
Gelada-HCI runs
=====================

Each run below is recorded in a page of its own where it decided
something. Timing is at SS with the functional constraints. A dash marks
a stage that the run did not reach.

.. table:: Runs

   =============  =========  =========  ========  ========  =========  ========  ======  ===============
   Run            Level      Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC     Cell area (um2)
   =============  =========  =========  ========  ========  =========  ========  ======  ===============
   synth-1        partition  synthesis  -         -         -          -         -       2,024
   place-1        partition  placement  -74.2     -4,778    +14.0      -         -       2,305
   synth-2        partition  synthesis  -         -         -          -         -       2,336
   place-2        partition  placement  +31.3     0         +13.6      -         -       2,662
   place-3        partition  placement  +37.4     0         +12.6      -         -       2,662
   place-4        partition  placement  +4.1      0         +13.8      -         -       2,662
   place-5        partition  placement  +36.2     0         +14.3      -         -       2,662
   synth-3        partition  synthesis  -         -         -          -         -       2,347
   place-6        partition  placement  +38.0     0         +14.3      -         -       2,674
   tile-place-1   tile       placement  +83.1     0         -          0         -       -
   tile-place-2   tile       placement  +118.5    0         -          -         -       -
   route-1        partition  routing    -57.3     -5,155    -32.1      0         15,356  3,336
   route-2        partition  sign-off   -113.0    -3,338    -17.7      0         0       3,243
   tile-place-3   tile       placement  +55.4     0         -          0         -       -
   tile-route-1   tile       routing    -25.6     -36       -7.6       127       455     -
   tile-route-2   tile       sign-off   -27.7     -40       -9.4       127       0       -
   tile-route-3   tile       routing    -24.3     -24       -27.6      90        0       -
   tile-scan-1    tile       tree       +20.2     0         +18.1      -         -       -
   tile-clock-1   tile       routing    -4.5      -5        -23.4      1         0       -
   tile-pdn-1     tile       placement  +58.6     0         -          0         -       -
   tile-tree-1    tile       tree       +24.3     0         +15.6      -         -       -
   route-3        partition  routing    -29.3     -371      -5.0       0         0       -
   route-4        partition  sign-off   -5.8      -149      -3.4       0         0       3,256
   route-5        partition  sign-off   -0.2      -0.3      +1.0       0         0       3,273
   route-6        partition  sign-off   -0.2      -0.2      +0.5       0         -       -
   route-7        partition  trim       -4.9      -         +22.6      0         -       -
   route-8        partition  trim       -1.3      -         +2.6       0         -       -
   route-9        partition  sign-off   +1.0      0         +2.5       0         0       3,275
   tile-route-4   tile       groute     -106.1    -107      +17.2      2         -       -
   tile-route-5   tile       sign-off   -13.2     -14       +1.9       0         -       -
   tile-route-6   tile       sign-off   +0.6      0         +12.2      0         0       -
   tile-route-7   tile       sign-off   +0.4      0         +14.8      0         0       -
   tile-ir-1      tile       drop       -         -         -          -         -       -
   tile-route-8   tile       routing    +26.9     -         +2.0       0         0       -
   tile-route-9   tile       routing    +11.8     0         +0.1       0         0       -
   tile-route-10  tile       sign-off   +9.4      0         +10.4      0         0       -
   tile-route-11  tile       sign-off   +9.4      0         +10.4      0         0       -
   route-10       partition  routing    -59.4     -         -          0         0       -
   tile-route-12  tile       routing    +7.3      0         +12.8      0         0       -
   release-1      partition  sign-off   +1.0      0         +2.5       0         0       3,275
   release-1      tile       sign-off   +9.4      0         +12.1      0         0       3,926
   tile-route-13  tile       sign-off   +2.8      0         +4.7       0         0       4,236
   tile-route-14  tile       sign-off   +6.5      0         +12.7      0         0       4,238
   tile-route-15  tile       final      +1.7      0         +13.3      -         -       -
   tile-route-16  tile       sign-off   +3.5      0         +8.4       0         0       4,242
   tile-route-17  tile       sign-off   +9.9      0         +12.2      0         0       4,343
   release-2      partition  sign-off   +1.0      0         +2.5       0         0       3,275
   release-2      tile       sign-off   +9.9      0         +12.2      0         0       4,343
   release-2b     tile       sign-off   +9.9      0         +12.2      0         0       4,343
   tile-route-18  tile       trim       -         -         -          -         -       -
   tile-route-19  tile       sign-off   +9.9      0         +12.2      0         0       4,246
   tile-route-20  tile       final      +9.9      0         +12.2      -         -       -
   tile-route-21  tile       sign-off   +9.9      0         +12.2      0         0       4,246
   release-3      partition  sign-off   +1.0      0         +2.5       0         0       3,275
   release-3      tile       sign-off   +9.9      0         +12.2      0         0       4,246
   tile-route-22  tile       routing    -20.4     -99.3     -2.1       0         0       -
   tile-route-23  tile       sign-off   +0.1      0         +0.0       0         0       -
   tile-route-24  tile       sign-off   +0.1      0         +0.0       0         0       -
   tile-route-25  tile       sign-off   +0.1      0         +0.0       0         0       4,263
   =============  =========  =========  ========  ========  =========  ========  ======  ===============

WNS and TNS are those of ``clk_core``, for the tile those of its own
paths (run tile-place-1, whose overflow is that of global routing), and
for route-1, route-2 and route-4 to route-6 the worst of sign-off's timing at SS,
read window included (route-3: the route stage's own report, read window
apart), with DRC the router's count (route-2: sign-off's DRC
found no marker outside the rules that stock blocks break). The tile
rows give the tile's own paths at SS, from tile-route-1 on from
extracted parasitics with the router's violation count, and the tile-place-3
overflow is that of the placed tile's global route, as is that of
tile-pdn-1, the tile placed on the rebuilt power grid with M5 on a
1.8 um pitch. The read launch group (``rdqs``)
reads between -102 and -104 ps in place-2 to place-5 with ideal clocks
and is judged after the clock tree (place-2). Area is the cell area from synthesis, with scan
flip-flops counted at placement, and for route-4 and route-5 that of the final
database. Run tile-scan-1 is read after the tree
stage's repair, on placement parasitics, and so is run tile-tree-1, the
tile flow with the scan and trunk changes together (the old grid), on the
partition views of run route-2 (``runs/hci_tile_units.png`` shows its
placement with the units in colours, and ``runs/hci_pchan_units.png``
the partition of run route-4). Run route-6 stopped after sign-off's timing checks (its DRC did not
run). Run tile-route-4 stopped at global routing, and its figures are
those of the tree stage with all paths counted. Run tile-route-5 gives
sign-off's worst setup at SS over all paths but the read window, which
misses by 5.2 ps at the tile pins, and its DRC stands in its record.
Runs tile-route-6 and tile-route-7 give the final reports' worst
``clk_core`` setup and hold at SS over all paths, read window apart.
Both ran on a fresh machine with the partition of run route-5 rebuilt
from the committed flow (``runs/route-5.rst``). Run tile-ir-1 tried
more bumps beside the notch on the routed tile of tile-route-7 and
gives static drop only.
Run route-9 gives sign-off's worst setup and hold at SS over all paths,
read window included, and signs the partition off (``runs/route-9.rst``).
Runs route-7 and route-8 give the worst trimmed slack of the read window
from the trim report at SS or FF, whichever is lower, and the hold of the
same lane. Run tile-route-8 gives ``clk_core``'s own worst setup and hold
at SS from the final reports before the clock trim
(``runs/tile-route-8.rst``). Runs tile-route-9 to tile-route-11 give
``clk_core``'s own worst setup and hold at SS from the final reports, on
the partition of run route-9; their sign-off figures and the read window
stand in their records.

Run route-10 tried four ways of keeping the partition's hold cells off
the nets from its input pins; its row gives the fourth, which routed
clean with setup -59.4 ps on the log read inputs in the route stage's
report (``runs/route-10.rst``). Run tile-route-12 gives the ECO's own
worst setup and hold at SS. Run release-1 is ``make signoff`` from a
clean checkout (``runs/release-1.rst``): the partition row gives
sign-off's figures as for route-9, and the tile row ``clk_core``'s own
worst setup and hold at SS from the final report, with the cell area of
sign-off's placement check.

Run tile-route-13 built the tile again from placement on partition
views indexed by input slew (``runs/tile-route-13.rst``); its row gives
``clk_core``'s own worst setup and hold at SS from the final report,
with the DRC and cell area of its sign-off.

Run tile-route-14 rebuilt the tile from the scan stitch with the lockup
latches beside their launching flops, slew repair on the global routes
and the log read data delivery bound (``runs/tile-route-14.rst``); its
row reads as tile-route-13's. Run tile-route-15 repeated it from the
tree stage with the TSV inputs' setup timed 10 ps tighter in the
repair session; its row gives the final report alone, as its sign-off
was stopped after the slack and corners checks (``runs/tile-route-16.rst``).
Run tile-route-16 added the register bus delivery bound in the tree
stage (``runs/tile-route-16.rst``), and run tile-route-17 the repeaters
on the TSV inputs whose pin slew was over 50 ps
(``runs/tile-route-17.rst``); their rows read as tile-route-13's.
Run release-2 is ``make signoff`` from a clean checkout of that flow
(``runs/release-2.rst``); its rows read as release-1's, and its tile
equals tile-route-17's, whose sign-off it is.

Run release-2b is the tile's whole sign-off again on the databases of
release-2 after the record renewal, SIGNOFF OPEN on the read window
alone, with the partition's and the tile's further DRC draws
(``runs/release-2.rst``). Run tile-route-18 tried a bit-by-bit read trim
with port buffers of other sizes on the routed tile of release-2; it
stopped in the routing of their nets and changed no database, so its
row has no figures (``runs/tile-route-18.rst``).

Run tile-route-19 made the bit-by-bit read trim a stage of the flow,
with the nets of the resized buffers routed again, on release-2's tile
from its clock trim on; its row reads as tile-route-13's, and its
sign-off stands in its record (``runs/tile-route-19.rst``). Run
tile-route-20 tried a second round on its wires, gives the final
report alone and was not taken (same record).

Run tile-route-21 added the read ECO stage, which swaps port buffers
only where the new cell's metal keeps the routed wires, on the tile of
tile-route-19 from its read trim on; its row reads as tile-route-13's,
and its sign-off of the slack and LVS checks stands in its record
(``runs/tile-route-21.rst``). Run release-3 is ``make signoff`` from a
clean clone for release 1.2 (``runs/release-3.rst``); its rows read as
release-2's, and its tile equals tile-route-21's.

Run tile-route-22 rebuilt both levels on timing models of both modes
and a test clock balance that counts the partition's longer ``test_clk``
path (``runs/tile-route-22.rst``). The partition passes sign-off on its
unchanged layout; the tile's row is that of its route stage, before the
read trim and the ECOs, and the run stopped in the shift ECO stage.

Run tile-route-23 took that tile on from its functional ECO stage with
the test trim and test level stages, which level the test clock
branches again on the routed wires (``runs/tile-route-23.rst``). Its
row is that of its full sign-off at SS in the functional mode, the read
window met with no margin; the run had not ended its ir, routing, drc,
levels, goals and record checks when the session closed, and its slack
check failed on shift hold. Run tile-route-24 added the test hold stage
and ran the timing groups of sign-off alone (``runs/tile-route-24.rst``).
Neither row has a cell area, since neither run's placement figures
were read.

Run tile-route-25 rebuilt both levels from the committed files on an
empty build cache, the partition byte for byte and the tile as
tile-route-24 up to a new last stage that reads shift hold at FF with
that corner alone loaded, as sign-off does (``runs/tile-route-25.rst``).
Its row is that of its sign-off at SS in the functional mode; shift hold
is met at every corner, and its full sign-off in one run reads SIGNOFF
PASS (31 passed) once ``runs/signoff.csv`` holds its count of timed
endpoints.
