.. ----------------------------------------------------------------------
.. tile-route-8.rst
.. Tile with far groups in the clock tree and a 100 um repair cut
.. ----------------------------------------------------------------------

=========================================================
Run tile-route-8: far groups and a 100 um repair cut
=========================================================

Run tile-route-7 left the flat ``clk_core`` skew at 109.9 ps at SS, as
PC0's held register bus registers and log cluster 0's registers on the
same branch arrived up to 74 ps after the top's mean over one long
wire, and five routed scan links over the slew limit. Run tile-route-8
is the committed flow of commit 5e9018e: registers over 40 um from
every log cluster get their own buffer and levelled chain (far groups,
specification 9.4), and the tree stage's design repair cuts wires at
100 um against 150 um. It ran on the partition of run route-5 and the
bump plan of run tile-ir-1 (two bumps beside the notch's east edge).

Result
======

On the first machine the run went to the final database and GDS: the
router ended with no violation in 3,403 s, and the ECO made 111 flavour
swaps. Figures at SS, from its reports as read then:

.. table:: tile-route-7 and tile-route-8 (ps, SS)

   ===============================================  ============  ============
   Item                                             tile-route-7  tile-route-8
   ===============================================  ============  ============
   Log cluster skew, global routes                  118.8         83.3
   Worst clock pin slew, global routes              138.0         82.4
   Top registers' spread, routed                    130.6         83.4
   Latest top register, routed                      -             556.8
   ``clk_core`` setup / hold before the clock trim  -             +26.9 / +2.0
   Clock trim pin spread                            -             14.8
   ===============================================  ============  ============

That machine was replaced before sign-off ran on the run and before its
reports were copied, so no sign-off figure, drop map or DRC stands for
it.

Rebuild on the new machine
==========================

The flow was run again from the committed sources on the new machine,
on the committed views of the partition of run route-5 (the partition
itself rebuilt beside it with the same trim figures). Placement, scan
stitching and the tree stages ran, and global routing ended with no
overflow and every trunk net on its rule, but the levelling loop that
follows stopped in its first round with ``[ERROR EST-0104] inconsistent
parasitics state`` (``flow/tile/groute.tcl``, the loop over the log
clusters' delay chains). Loading placement parasitics before the chain
cells are inserted did not change it (same error, second try). The
cause is not found: the same script passed this stage on the first
machine. Until it is, the committed tile flow stops at global routing,
and no tile figure of this commit comes from a rebuild.

Cause and fix
=============

The error was reproduced on the partition's database in a short
session: with the installed OpenROAD, ``insert_buffer`` stops on
EST-0104 when another cell's master was swapped before it in the same
session, whether or not an incremental global route is open, and an
``insert_buffer`` while the parasitics come from the global routes
stops the detailed placer with a floating point exception. Loading
placement parasitics (``estimate_parasitics -placement``) just before
the insert cleared both. The levelling loop now does that before each
chain cell it inserts, and reads the global routes' parasitics again
after each round (commit 2241cba). On the tile of route-5's views the
stage then ran three rounds and ended in 436 s.
