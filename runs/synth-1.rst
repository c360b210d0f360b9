.. ----------------------------------------------------------------------
.. synth-1.rst
.. First synthesis of the partition and the FIFO depth
.. ----------------------------------------------------------------------

==============================
Run synth-1: first synthesis
==============================

The first synthesis of ``hci_pchan`` (``make pchan-synth``, Yosys at the
SS corner, capture FIFO depth 4) gave far fewer cells than the planned
22,000, because the partition is mostly wide pipeline registers and
little logic.

.. code-block:: text

   Group                       Cells    Share
   Flops                        3848    30.2%
   Clock gates                    46     0.4%
   Total                       12727
   SLVT                         1967    15.5%
   Area (um2)                 2024.0   (2305 with scan flip-flops)

The capture FIFO depth is the one size that the specification leaves
free (4 to 6). It was set to 6, the depth that comes nearest the planned
size without adding function, and the first synthesis at depth 6 (run
synth-2) gave the counts below. The planned size in the specification
was corrected to this figure.

.. table:: Partition synthesis

   ========  =======  ======  ============  ===========  ======
   Run       Depth    Cells   Flip-flops    Area (um2)   SLVT
   ========  =======  ======  ============  ===========  ======
   synth-1   4        12,727  3,848         2,024        15.5%
   synth-2   6        14,369  4,482         2,336        4.3%
   synth-3   6        14,526  4,482         2,347        5.4%
   ========  =======  ======  ============  ===========  ======

In synth-1 the CRC functions were written as 64-step loops, which Yosys
elaborated into XOR chains about 20 gates deep. They were rewritten as
one parity reduction per CRC bit, which maps to balanced trees, so
synth-2 has fewer SLVT cells for the same paths. Run synth-3 gave ABC
the kit's buffer as the driving cell of its delay model, where synth-2
had named a cell that does not exist. Run place-6 placed it in the
outline held from synth-2 (58.2% starting utilization), with ``clk_core``
at +38.0 ps of setup and +14.3 ps of hold and 17,050 cells.
