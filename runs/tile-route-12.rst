.. ----------------------------------------------------------------------
.. tile-route-12.rst
.. Tile repair margins set from flat timing
.. ----------------------------------------------------------------------

=================================================
Run tile-route-12: repair margins from flat timing
=================================================

Flat timing of run tile-route-11 missed four classes of paths, while the
tile's sign-off passed them through the partition's view. Two of them
come from margins of the tile's tree stage repair
(``flow/tile/cts_repair.tcl``):

* Setup -33.8 ps at SS on the TSV status inputs. The repair gave them
  15 ps of hold margin beyond the constraints' minimum input delay, and
  put a 105 ps hold cell (HB4xp67, at SS) ahead of
  ``pc7_tsv_status_seq[3]``. Flat hold on those inputs read +36 to
  +86 ps at FF, so the margin was not needed flat.
* Hold -5.1 ps at FF on ``u_reg_bus.u_stage_mid.rdata_in[5]_reg`` from
  PC0's register bus outputs, which the repair had left at its 6 ps
  margin through the view.

Run tile-route-12 took the TSV status inputs back to the constraints'
minimum input delay in the repair session and gave the register bus
stage's capture registers 20 ps of hold uncertainty there (8 ps in the
constraints). It ran the tile from the tree stage's repair on the
partition of route-9, with the flow of commit 1ea5aef otherwise, and
detailed routing on 6 threads instead of 8 beside the release run.

.. table:: tile-route-11 and tile-route-12 (ps)

   ===================================================  =============  =============
   Item                                                 tile-route-11  tile-route-12
   ===================================================  =============  =============
   Flat setup, SS, worst (TSV status input)             -33.8          -31.8
   Flat hold, SS, worst (read window bit)               -3.0           -3.0
   Flat hold, FF, register bus ``rdata_in[5]``          -5.1           +19.5
   Flat hold, FF, worst                                 -5.1           -1.4
   ECO, functional round, hold at FF                    +0.1           -1.4
   ECO, shift round, hold at FF                         +0.1           -8.0
   ===================================================  =============  =============

The register bus margin did what it was meant to. The TSV status inputs
did not gain: the view still asks for more hold at those pins than the
flat netlist does (runs route-10 and the integration notes' section on
hand-off views), so the repair put hold cells ahead of them again, and
flat setup stayed at -31.8 ps. The shift round of the ECO ended 8.0 ps
short of hold at FF on PC1's TSV read inputs
(``pc1_tsv_rd_lane2[14]``, -7.5 ps in a fresh session), which the run
cannot tell apart from the different routing on 6 threads. The run's
tile was not signed off and the flow change is not committed. The
register bus margin can be taken into the flow with the next full tile
run.
