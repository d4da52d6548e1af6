.. ============================================================================
.. 02_scan_order_and_hold.rst
.. Scan order by clock branch and the hold buffers
.. ============================================================================

Run 2: scan order and hold buffers
==================================

The first layout trial stitched the 8 clk_core chains by location alone. After
the clock tree the block had grown from 57,654 to 67,178 cells. Most of the
growth was hold buffers (10,201) on scan paths between flops on different
clock-gate branches, whose clock arrivals differ by up to the gate's delay and
the branch's insertion.

The chains are now stitched by location within groups of flops that share a
clock net, so that each scan hop stays on one branch of the tree. The same
flow then inserted about 1,100 hold buffers, and the block holds 59,158 cells
after the clock tree (run 5).

============================  =========  =========
Figure                        Before     After
============================  =========  =========
Cells after the clock tree    67,178     59,158
Hold buffers at the tree      10,201     about 1,100
Worst setup slack             +117 ps    +175 ps
============================  =========  =========

Note that the RTL also changed between the two runs (run 1), so the setup
figures are not a like-for-like comparison. The chain lengths stayed balanced at 1,617 or 1,618 flops, with 31 on the
clk_cfg chain. The floorplan check follows every chain through the DEF.
