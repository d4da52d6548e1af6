.. ============================================================================
.. 05_first_routed.rst
.. First routed layout of the full design
.. ============================================================================

Run 5: first routed layout
==========================

The RTL of this run has five collectors. The flow ran from a clean build to
detailed routing in about 6 minutes on 6 threads, and a second clean run gave
the same figures.

===========================  ======  ==========  =====  =====  ===========  ==========
Stage                        Cells   Area (um2)  Util.  SLVT   Setup worst  Hold worst
===========================  ======  ==========  =====  =====  ===========  ==========
Placement (ideal clocks)     58,564  8,398       50.0%  0.07%  +293 ps      n/a
Clock tree                   59,158  8,532       50.3%  0.24%  +175 ps      +5.0 ps
Global route                 60,357  8,605       50.5%  0.34%  +184 ps      +6.9 ps
Detailed route, extracted    60,357  8,605       50.5%  0.34%  +203 ps      +5.5 ps
===========================  ======  ==========  =====  =====  ===========  ==========

Global routing had no overflow and detailed routing no violation. No cell of
the kit update's banned classes (SLVT flops, latches and clock gates, the
lowest drive of each AOI and OAI family) was used at any stage, and every flop
is a scan flop (12,971).

The placed layout is shown below, with the macro columns against the west and
east edges and the logic in the channel between them.

.. image:: spree_oc_place.png
   :alt: Placed layout of run 5: macro columns west and east, logic channel between
   :width: 240px

The macros have a clock tree of their own from the clk_core port and arrive
64 to 66 ps ahead of the registers that drive their inputs at SS (about 35 ps
at FF). Hold at the macro inputs is +32 ps without any hold buffer there. The
port registers sit within -12 to +14 ps of the mean clock arrival.

Sign-off's own slack check on this layout passed all 36 items (both modes, SS
and FF): setup +202 ps, hold +4.3 ps. The placed netlist was proved equal to
the RTL with scan_en held at 0.
