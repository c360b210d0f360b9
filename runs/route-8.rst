.. ----------------------------------------------------------------------
.. route-8.rst
.. Partition with a BUFx4 SLVT strobe chain
.. ----------------------------------------------------------------------

================================================
Run route-8: partition with a BUFx4 SLVT strobe chain
================================================

Run route-7 showed that the strobe chain's BUFx2 cells lose a larger
part of their SS delay at FF than the launch path does, so a chain cut
to recentre SS leaves the data late at FF. Run route-8 kept the SDFHx2
launch registers of run route-5 and built the ``rdqs`` delay chain of
the tree stage from BUFx4 in SLVT, with the last stage chosen among
BUFx4 (SLVT, LVT, RVT), BUFx3 SLVT and BUFx2 (SLVT, LVT). The tree
stage's gate sizing loop stayed, and sized the gates of lanes 1 to 3 to
ICGx4. ``make pchan-final`` ran on 4 threads in a work tree of commit
5e9018e's flow with this change to ``flow/pchan/cts.tcl`` alone.

Result
======

Trim report on the routed partition, trimmed and levelled (ps):

.. table:: Read window, route-5 and route-8 (trimmed, ps)

   ========================  ===========  ===========
   Item                      route-5      route-8
   ========================  ===========  ===========
   Lane 0 setup, SS          +1.0         -0.0
   Lane 1 setup, SS          -0.3         -1.3
   Lane 1 hold, SS           +1.5         +2.6
   Lane 1 setup, FF          -0.8         +1.3
   Worst lane setup, FF      -0.8         passes
   ========================  ===========  ===========

The BUFx4 chain moves the FF window as expected: every lane passes at
FF. At SS lane 1 loses 1.0 ps against route-5, as its gate was sized
down to ICGx4 where route-6, with the strongest gate on every lane,
passed at SS. The build folder of this run was on a machine that was
replaced before its reports were copied, so the figures above are those
read from its trim report at the time; sign-off did not run on it, and
the change was not kept.

Next step
=========

The strongest gate on every lane (passes at SS in route-6) with the
BUFx4 chain (passes at FF here) is the next attempt. Its run started
and was stopped by the end of the machine's session before its trim
stage, so no figure stands for it.
