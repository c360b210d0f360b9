.. ----------------------------------------------------------------------
.. tile-ir-1.rst
.. Trial bumps beside the notch
.. ----------------------------------------------------------------------

===================================
Run tile-ir-1: bumps beside the notch
===================================

The sign-off drop check of run tile-route-6 read 2.61% on VDD and 3.74%
on VSS against the tile's 2.5%, worst at the log macros beside the
notch's east edge (u_log0.u_lane0.u_macro at 215.4, 115.4 um on VSS).
The drop map puts the whole excess in the band x = 200 to 275 um,
y = 75 to 137 um. Bumps stand to the east and south of it only, since
the notch takes the top row's bumps west of x = 218 um, and the log
macros of PC0 and PC1 draw their 2 mW each there.

Method
======

``scripts/ir_whatif.tcl`` solves one rail of the routed database of run
tile-route-7 (the same grid as tile-route-6) with OpenROAD's drop
analysis. The instance powers are those that sign-off's drop check of
run tile-route-6 used, read from its working folder, and M8 and M9
take 0.401 ohm a square. The feed points are laid as the pdn stage lays
them, on each strap of the rail wholly under a 16 um pad at 2 um steps.
Only the bump list changes between trials. With the committed bumps the
script gives the sign-off figure on VSS exactly (3.74%).

Results
=======

Each trial adds one bump to the committed array of 59.

.. table:: Worst static drop with one more bump (routed tile-route-7, 2 threads)

   ================================  ===========  ===========
   Bump added                        VDD          VSS
   ================================  ===========  ===========
   None                              2.61% (1)    3.74%
   VSS at (245, 110) um              -            2.11%
   VSS at (245, 85) um               -            2.88%
   VDD at (245, 85) um               2.01%        -
   VDD at (295, 110) um              2.40%        -
   VDD at (295, 85) um               2.46%        -
   ================================  ===========  ===========

(1) Sign-off of run tile-route-6. The VDD trial without a bump had not
finished when this record was written.

The pdn stage now adds VSS at (245, 110) um and VDD at (245, 85) um,
half a pitch east of the first column clear of the notch. The grid's
wires are unchanged (the pdn stage's database came out byte for byte
the same), and only the bump list and the feed points grow. Both new
pads stand 25 um from their nearest neighbours, which the base die must
allow (specification, section 10.2). The sign-off drop check on a
routed tile with these bumps has not run at this record.
