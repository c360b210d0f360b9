.. ----------------------------------------------------------------------
.. route-7.rst
.. Partition with SDFHx4 launch registers
.. ----------------------------------------------------------------------

===============================================
Run route-7: partition with SDFHx4 launch registers
===============================================

The read window of run route-5 misses by 0.2 ps of setup at SS and
0.8 ps at FF on lane 1. Its SS window is narrow: lane 1 has 1.2 ps
between setup and hold once trimmed, because the derates act on the
whole of both paths after ``read_launch_node``. An SDFHx4 has a clock-to-output
about 20 ps shorter than an SDFHx2 at SS and 8 ps at FF. Swapped on
every launch register of run route-5's routed partition, with the
strobe chain's first two cells made faster to recentre, the timer gave
every lane at least +3.0 ps of setup and +3.5 ps of hold at SS and
+1.5 ps of setup at FF.

Run route-7 made the swap in the tree stage. The launch columns widen
to the SDFHx4's 1.674 um, and the group stands up to 16.20 um against
15.39 um. The tree stage's strobe chain came out one cell shorter (five
stages). ``make pchan-final`` ran to the trim on 4 threads, and the
ECO and later stages were stopped.

Result
======

The trim report on the routed partition:

.. code-block:: text

   Corner Group      Setup      Hold     Setup      Hold     Setup      Hold
   SS     lane1       -3.9       5.6      -3.9      10.1      -3.1       4.3
   FF     lane0       -3.2      22.2      -3.2      23.1      -4.4      22.9
   FF     lane1       -6.0      23.9      -6.0      25.7      -4.9      22.6
   Worst slack -6.0 ps routed, -4.9 ps trimmed

Levelled against its latest bit, lane 1's SS window doubled (6.2 ps
against 3.1 ps in route-5), but the FF window moved about 4 ps later
against SS. The SDFHx4 keeps a larger part of its SS delay at FF than
the strobe chain's buffers do, so the shorter chain that recentres SS
leaves the data late at FF, and the trim's flavours cannot move the two
corners apart by that much. The worst slack fell from -0.8 ps to
-4.9 ps, so the change was not kept.

.. table:: Read window, route-5 and route-7 (trimmed, ps)

   ========================  ===========  ===========
   Item                      route-5      route-7
   ========================  ===========  ===========
   Lane 1 setup, SS          -0.3         -3.1
   Lane 1 hold, SS           +1.5         +4.3
   Lane 1 setup, FF          -0.8         -4.9
   Worst lane setup, FF      -0.8         -4.9
   ========================  ===========  ===========

Sign-off did not run on this partition.
