.. ----------------------------------------------------------------------
.. place-1.rst
.. First placement of the partition
.. ----------------------------------------------------------------------

=================================
Run place-1: first placement
=================================

The first global and detailed placement of ``hci_pchan`` at 58%
starting utilization (core 111.5 x 37.5 um, depth 4) missed the core
clock by 74 ps at SS with ideal clocks. Every failing ``clk_core`` path
started at a port whose budget gives the top 500 ps of the cycle.

.. code-block:: text

   clk_core   reg_addr[*]   reg_rdata[*]_reg                      16    -74.2
   clk_core   rst_n         u_read_path.active_map[*]_reg         16    -60.0
   clk_core   rst_n         u_write_sender.active_map[*]_reg      14    -59.7
   clk_core   rst_n         u_pchan_regs.counter[*]_reg           59    -35.0

The reset from the top then fans out to several hundred registers, and
the register address drives the read multiplexer, each within the
remaining 360 ps. Both are registered at the partition pins now. The
partition leaves reset one edge later than before, and the top's own
core registers take a matching stage, so every core register of the
tile still leaves reset at the same edge. ``reg_ack`` comes two edges
after ``reg_sel``, which the register bus absorbs because its latency is
free.

.. table:: Before and after

   ========  =========================  ===================  =================
   Run       ``clk_core`` setup (ps)    Hold (ps)            Placed cells
   ========  =========================  ===================  =================
   place-1   -74.2                      +14.0                16,291
   place-2   +31.3                      +13.6                16,970
   ========  =========================  ===================  =================

Not checked in either run: routing, clock trees and the read launch
window, which needs the built ``rdqs`` tree (run place-2).
