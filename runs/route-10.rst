.. ----------------------------------------------------------------------
.. route-10.rst
.. Partition hold cells kept off the input pins' nets (four variants)
.. ----------------------------------------------------------------------

=========================================================
Run route-10: hold cells off the partition's input pins
=========================================================

Flat timing of run tile-route-11 missed setup by 33.8 ps at SS on
``pc7_tsv_status_seq[3]`` into ``u_pchan7``, where the tile's sign-off,
which times the partition by its Liberty view, read +7.8 ps on the same
path. Read flat, the path is::

   pc7_tsv_status_seq[3] (in)                                  968.3
   hold17847/Y (HB4xp67_ASAP7_75t_R)         105.0             1073.3   tile hold cell
   input4224/Y (BUFx4_ASAP7_75t_L)            47.4  slew 67.5  1120.7   tile port buffer
   u_pchan7/hold4182/Y (HB4xp67_ASAP7_75t_R) 183.3             1303.9   partition hold cell
   u_pchan7/input2159/Y (BUFx2_ASAP7_75t_L)   34.4             1338.4   partition port buffer
   u_pchan7/u_replay_ctrl.status_seq[3]_reg/D                  1339.0   required 1305.2

The view's setup constraint for the pin is -61.4 ps (fall), taken in
the view's session at an ideal input transition, where the internal path
behind the pin reads about 87 ps shorter than flat. Liberty's setup and
hold constraints of the view are scalar, so the slew that the tile
delivers at the pin (67.5 ps flat, 119.7 ps in the tile's sign-off)
cannot change them, and the first cell behind nearly every data input
pin of the partition is a hold cell, whose delay depends strongly on its
input slew. Of the partition's data inputs in run route-9, 823 drive an
HB4xp67 directly (log read data 243, TSV read data 260, write lanes
292, the register bus, the TSV status and ``scan_in``). The view is so
optimistic for setup at the pins and pessimistic for hold: flat hold on
the TSV status inputs read +36 to +86 ps at FF, while the tile's own
flow added a 105 ps hold cell ahead of them.

Run route-10 tried to keep the hold cells off the nets from the pins, so
that each pin sees a buffer's input alone. It ran from the tree stage of
run route-9's partition (commit 1ea5aef's flow otherwise), on 4 threads,
in four variants. None reached a partition that could be signed off, and
none is in the committed flow.

.. table:: Variants (ps, SS unless stated)

   ==  ===============================================  ==========================================================
   #   Change after hold repair (tree stage)            Result
   ==  ===============================================  ==========================================================
   1   Nets from the data input pins held (do not       Repair stopped after 12 hold cells with hold at -54.1 ps
       touch) during hold repair                        (RSZ-0064)
   2   Each chain pin, hold cells, port buffer          Hold cells then drive the wire from the pin: 246 ps of
       reordered to pin, port buffer, hold cells; a     slew, setup -16.6 ps after the ECO and 14 pins over the
       setup pass without buffer removal and a second   slew limit at SS (without the second pass, setup repair
       hold pass after it                               removed 24 hold cells and hold read -9.7 ps)
   3   As 2, hold cells placed beside their loads       Global routing overflowed (30, GRT-0116) at 71.7%
                                                        utilization
   4   A BUFx2 added between each pin and its hold      Routed clean, but setup -59.4 ps on ``log_rd_data``
       cell (834 cells)                                 inputs and -49.3 ps on ``log_wr_data`` outputs after
                                                        routing: the 600 ps input budget has no room for the
                                                        buffer's 27.6 ps and the slower hold cells behind it
   ==  ===============================================  ==========================================================

The cause stands: the views' scalar constraints at an ideal input slew
against hold cells on the pins' nets. What is left to try is at the
view and at the tile rather than inside the partition: views that state
the input slew the tile delivers (a slow slew in the SS view for setup,
a fast one in the FF view for hold), with the tile's flow keeping the
slew at each partition input within the stated figure. Run
tile-route-12 tries the tile's side alone.
