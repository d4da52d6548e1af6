.. ============================================================================
.. 24_w32_outline.rst
.. Outline trial of the 32-warp derivative
.. ============================================================================

Run 24: outline of the 32-warp derivative
=========================================

The 32-warp derivative was built from the frozen RTL with ``w32/rtl.patch``
at the 937.5 MHz grade's 1.066 ns and on the kit update (``make
route-w32``, ``make usage-w32``). The flow's settings are those of the compact
outline, with the derivative's macro, one a bank, and its own macro
placement. No seam blockage was set, because the read data of a bank leave
over 37 um of the macro's edge instead of 25 um for two macros.

Content and core
----------------

The first synthesis measured 7,544.8 um2 of standard cells, counted at their
scan twins' area, and 11,172.0 um2 of macros, 18,716.8 um2 in all. At 65%
that asks for a core of 28,795 um2, and the floorplan stage rounds the width
up to whole sites and the height up to whole rows at the aspect given. The
synthesized netlist has 48,588 cells and a worst slack of -241 ps with ideal
clocks, against -216 ps for the compact outline, on the same grant path from
the issue buffer's check entry to the scoreboard's window counts.

Outlines
--------

Each outline was tried at placement, after the clock tree and after global
routing, and the aspect was chosen from the last two, as below.

1. Aspect 1.4 first, the compact outline's aspect, whose channel and gaps the
   plan's figures were drawn for.
2. Aspect 1.5 next, because at 1.4 the vertical layers in front of the west
   gap peaked at full use (M7 100% in the busiest gcell edge) and the gap
   between a column's macros grows with the height.
3. Aspect 1.3 last, because 1.5 lost setup at both stages, its worst path a
   south input (``load_valid``) to a clock-gate enable, which a shorter die
   brings closer, and its channel filled further.

The outlines compare as follows. Setup and hold are the flow's own timing at
SS and FF over both modes, after the repair of each stage. Usage is global
routing demand over capacity from ``scripts/route_usage.py``; the gap box is
10 um deep in front of the macros and 106 um tall about the gap, so that it
holds both read fields.

==========================================  ==============  ==============  ==============
Figure                                      1.4             1.5             1.3
==========================================  ==============  ==============  ==============
Core (um)                                   143.424 x       138.564 x       148.878 x
                                            200.880         207.900         193.590
Channel width, gap (um)                     76.9, 32.9      72.1, 39.9      82.4, 25.4
Placed, worst slack                         +105.0 ps       +165.6 ps       +133.8 ps
Clock tree, setup / hold                    +50.4 / +4.7    +42.1 / +9.5    +45.2 / +8.4
Global routing, setup / hold                +68.5 / +10.0   +54.1 / +10.0   +69.2 / +9.9
Busiest layer (router)                      M3 38.9%        M3 40.2%        M3 38.0%
Channel middle, M3 + M5 + M7                41.8%           44.8%           41.1%
M6 across the east column, over macros      32.9%           30.7%           34.0%
M6 across the east column, in the gaps      36.0%           34.3%           34.6%
M4 in the east gap box, peak                44.1%, 91%      46.3%, 92%      41.3%, 91%
M7 in the west gap box, peak                58.7%, 100%     55.4%, 89%      50.1%, 89%
==========================================  ==============  ==============  ==============

The worst setup path of each class after the clock tree
(``scripts/path_classes.tcl``, functional mode at SS) is listed below.

==================  ============  ============  ============
Class               1.4           1.5           1.3
==================  ============  ============  ============
Register            +50.5 ps      +65.3 ps      +55.8 ps
Input port          +50.5 ps      +40.4 ps      +44.9 ps
Output port         +117.0 ps     +130.9 ps     +124.8 ps
Macro read          +760.4 ps     +749.8 ps     +782.5 ps
Macro write         +50.5 ps      +65.3 ps      +55.8 ps
Clock-gate enable   +50.4 ps      +40.4 ps      +44.9 ps
==================  ============  ============  ============

At 1.4 the worst paths are a write into bank 0's address from the ALU bus
register and the load buffer's head clock gate from ``load_valid``, both near
+50 ps, where the tree's repair stops. The macro read path keeps over 700 ps,
because the pair mux has left it.

Congestion
----------

The congestion pictures (``runs/spree_oc_w32_a14_usage.png``,
``runs/spree_oc_w32_a15_usage.png`` and ``runs/spree_oc_w32_a13_usage.png``,
with horizontal layers left and vertical right, blue idle to red full) show a
cross of standard cells: the channel and the gaps of both columns, where
the placer also puts logic. The warmest region is a band of horizontal wires
across the middle of the die between the gaps, and vertical wires in front of
the west gap. The M4 columns in front of the seams of the compact outline are
gone, because each read field is three times longer. No outline had overflow.

Choice
------

Aspect 1.4 was chosen: it had the best setup after the clock tree, within
1 ps of the best after global routing, and usage between the other two. The
die is 145.584 x 203.040 um, 29,559 um2, under the 31,800 um2 goal. The
frozen core is 143.424 x 200.880 um (``flow/settings.tcl``).

Output register fence
---------------------

In the 1.4 layout the output registers of banks 0 and 2 lay from y = 47 to
159 um, their median 20 to 30 um below the middle of their read fields, and
partly in the gap. A fence of 10 x 36.8 um in front of the middle of each
read field (``output_fence``) was then tried in the same outline
(``runs/spree_oc_w32_fence_usage.png``), and compares as below.

==========================================  ==============  ==============
Figure                                      1.4             1.4, fenced
==========================================  ==============  ==============
Placed, worst slack                         +105.0 ps       +166.1 ps
Clock tree, setup / hold                    +50.4 / +4.7    +48.6 / +9.4
Global routing, setup / hold                +68.5 / +10.0   +55.0 / +10.0
Channel middle, M3 + M5 + M7                41.8%           45.7%
M4 in the east gap box                      44.1%           40.8%
Routed, setup / hold (flow's own)           +99.0 / +11.7   +78.4 / +12.0
Router violations after routing             3               0
==========================================  ==============  ==============

The fence costs 13 ps at global routing and 21 ps routed, and keeps the read
wires short. It was taken, because the specification places each output
register in front of its field's middle, and the layout keeps over 75 ps.
The unfenced layout also left three M2 end-of-line violations at the pin of
one collector flop, which sign-off's routing check failed (below).

The unfenced 1.4 layout was taken through a whole sign-off run before the
fence was added. It passed 27 checks, with +95.9 ps of setup at SS, +10.4 ps
of hold at FF, 56.71 mW at TT and a static drop of 0.51% on VSS and 0.50% on
VDD with 7.04 mW a macro. It failed the routing check on the three
violations above, the record check because the level had no record yet, and
the frozen check, which reads the released start database under the
derivative's top name and so cannot run; the configuration no longer has a
frozen table, and the pin order is held by ``make check-pin-order-w32``.
The drop is a third of the block's 1.5% share, so the released straps over
the channel were kept.
