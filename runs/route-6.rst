.. ----------------------------------------------------------------------
.. route-6.rst
.. Partition with every launch gate at the strongest size
.. ----------------------------------------------------------------------

====================================================
Run route-6: launch gates kept at the strongest size
====================================================

Run route-5 left lane 1 latest once routed, with its gate, split
buffers and latest bits at the fastest flavour already, so the trim
could not bring it forward. The tree stage had sized each lane's gate
to meet the latest lane on placement parasitics and gave lane 1 the
weakest, an ICGx4. Run route-6 took out that sizing: every gate stays an
ICGx8DC, and the trim levels the lanes by slowing the early ones. The
run went from the stitched placement of run route-5 to the final
database on a flow that differs from route-5's in that alone, and
``signoff run`` ran on it up to its timing and electrical checks.

.. code-block:: text

   Corner Group      Setup      Hold     Setup      Hold     Setup      Hold
   SS     lane0        7.2      -6.4       7.2      -4.6       1.3       0.5
   SS     lane1        6.0      -9.3       6.0      -3.3       0.3       1.3
   SS     lane2        9.8     -11.0       9.8      -6.3       1.4       1.4
   SS     lane3       10.5      -9.0      10.5      -7.2       1.2       1.2
   FF     lane0        1.1      19.2       1.1      20.0      -0.6      21.6
   Worst slack -11.0 ps routed, -0.6 ps trimmed

The window closed at SS, and lane 0, now the latest lane at FF, missed
by 0.6 ps there. The new routing also left two pins over the slew limit
at SS (0.329 ns on a capture FIFO scan input, against 0.32 ns) and one
partition output 0.16 ps short (``log_wr_data[20]``):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst u_capture_fifo1.g_entry[1].entry_word[4]_reg/SI 0.3289 ns (at most 0.32)
   FAIL  slack        28 of 33 items passed
         fail output_setup/func/SS: -0.000155 ns, log_wr_data[20]_reg/QN to log_wr_data[20]; 1 of 893 endpoints miss
         fail output_setup/func/FF: -0.000626 ns, rd_lane0_dq[62]_reg/QN to rd_lane0_dq[62]; 5 of 893 endpoints miss

Route-5 misses in one class (the read window, -0.2 ps at SS and -0.8 ps
at FF) and route-6 in two, so the committed flow is route-5's and the
gate sizing stays. The sign-off run of route-6 was stopped after these
checks, and its function and layout checks did not run.
