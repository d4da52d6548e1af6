.. ============================================================================
.. 18_compact_outline.rst
.. Outline trial of the compact derivative
.. ============================================================================

Run 18: outline of the compact derivative
=========================================

The compact derivative was built from the RTL of release 1.0 at the 937.5 MHz
grade's 1.066 ns and on the kit update, with the flow of release 1.1 and the
new outline setting (``make finish-compact``). Nothing else in the flow's
settings was changed: the same synthesis, placement density, margins, clock
tree, power grid and hold repair.

Content and core
----------------

The first synthesis measured 7,651.6 um2 of standard cells, counted at their
scan twins' area, and 12,448.8 um2 of macros, 20,100.4 um2 in all. At 65%
that asks for a core of 30,924 um2, and the floorplan stage rounds the width
up to whole sites and the height up to whole rows at the aspect given.

Each outline was tried at placement, after the clock tree and after global
routing, and the aspect was chosen from the last two, as below.

1. Aspect 1.5, the released aspect, first, because it keeps the structure of
   the signed-off layout closest and leaves the widest gap between the banks
   of each column (28.1 um), where the west pins stand and the east pins
   cross on every layer.
2. Aspect 1.4 next, because at 1.5 the vertical layers across the middle of
   the channel were the busiest region (42.4%), and the setup lost from the
   clock tree to global routing (43 to 23 ps) was on the long north-south
   runs of the load return and on a write from the ALU bus register to
   bank 0. A lower aspect widens the channel and shortens those runs.
3. Aspect 1.3 last, because 1.4 gained 55 ps at global routing and lowered
   the channel's vertical usage, so the trend was followed to the end of the
   allowed range, where the column gaps narrow to 13.2 um.

The outlines compare as follows. Setup and hold are the flow's own timing at
SS and FF over both modes, after the repair of each stage (the stage logs'
worst slack). Usage is global routing demand over capacity from
``scripts/route_usage.py`` (``make usage``), whose whole-die demand agrees
with the router's own report within 1% on every layer. The busiest layer is
the router's own figure, which counts its layer adjustments.

==========================================  ==============  ==============  ==============  ==============
Figure                                      1.5             1.4             1.3             released 1.5
==========================================  ==============  ==============  ==============  ==============
Core (um)                                   143.586 x       148.662 x       154.278 x       167.076 x
                                            215.460         208.170         200.610         250.560
Die (um2)                                   31,717          31,722          31,721          42,769
Channel width, column gap (um)              77.1, 28.1      82.2, 20.8      87.8, 13.2      100.6, 62.7
Utilization at the floorplan                64.97%          64.95%          64.95%          48.0%
Placed, worst class (ideal clocks)          +152.8 ps       +167.9 ps       +142.4 ps       +171.0 ps
Clock tree, setup / hold                    +43.3 / +8.6    +80.4 / +8.4    +47.9 / +7.6    +67.4 / +9.1
Global routing, setup / hold                +23.0 / +10.0   +78.4 / +5.0    +34.2 / +9.6    +84.0 / +10.0
Busiest layer (router)                      M3 41.2%        M3 41.4%        M3 40.3%        M3 28.2%
Channel middle, M3 + M5 + M7                42.4%           41.7%           39.8%           34.5%
M6 across the east column, over macros      30.8%           32.9%           33.4%           24.5%
M6 across the east column, in the gaps      32.5%           33.5%           38.7%           19.5%
M4 in front of the seams, busiest box       48.4%           50.1%           50.7%           50.2%
Tightest gcells, share above 100%           116%, 2.4%      115%, 2.5%      119%, 2.0%      114%, 1.6%
Routed, setup / hold (extracted)            +67.8 / +12.0   +95.6 / +11.9   not routed      +104.7 / +12.0
==========================================  ==============  ==============  ==============  ==============

The released column is the 937.5 MHz grade, rebuilt from the same commit.

The worst setup path of each class after global routing shows where each
outline loses (``scripts/path_classes.tcl``, functional mode at SS):

==================  ============  ============  ============
Class               1.5           1.4           1.3
==================  ============  ============  ============
Register            +22.8 ps      +86.5 ps      +38.0 ps
Input port          +52.0 ps      +85.2 ps      +73.0 ps
Output port         +152.3 ps     +155.8 ps     +99.9 ps
Macro read          +678.8 ps     +636.4 ps     +695.6 ps
Macro write         +22.8 ps      +86.5 ps      +38.0 ps
Clock-gate enable   +52.0 ps      +85.2 ps      +35.1 ps
==================  ============  ============  ============

At 1.5 the worst path is a write into bank 0's address from
``u_alu_wb.arrival_addr``: 18 cells in the north of the channel and a final
net of 32 fF that reaches both macros of the bank, whose address pins stand
80 um apart. At 1.3 the worst paths are a write into bank 0's address from the
load buffer in the south, and the issue buffer's clock-gate enable from
bank 3's write queue. 1.4 keeps every class above +85 ps.

Congestion
----------

The congestion pictures (``runs/spree_oc_compact_a15_usage.png``,
``runs/spree_oc_compact_a14_usage.png`` and
``runs/spree_oc_compact_a13_usage.png``, with horizontal layers left and
vertical right, blue idle to red full) show the same pattern in every outline:
thin full columns of M4 right at the channel side of each seam, where the read
data leave, a warm band of horizontal wires across the middle of the die
between the north and south banks, and green M6 over the east column, striped
by the grid's M6 straps. The vertical layers across the channel fall from
42.4% to 39.8% as the channel widens, and the east column's gap fills as it
narrows: at 1.3 its M6 is at 38.7% and a red line of horizontal wires crosses
it at mid-height. No outline had overflow, and each had about 2% of its gcells
above what detailed routing can fill, all at the seams.

Choice
------

Aspect 1.4 was chosen: it had the best setup after the clock tree and after
global routing by 30 to 55 ps, with every class above +85 ps, and its usage
lies between the other two, with no region above 42% on average. The die is
31,722 um2, 74.2% of the released 42,769 um2. The frozen core of the compact
outline is 148.662 x 208.170 um (``flow/settings.tcl``), and the pin order was
fixed with it.

Routed through hold repair, 1.4 kept +95.6 ps of setup and +11.9 ps of hold
with no router violation.

The 1.5 outline was also taken through a whole sign-off run, before the
choice, to see the outline pass early. All 29 checks that could judge it
passed, with +70.6 ps of setup at SS, +10.3 ps of hold at FF, 69.07 mW and a
static drop of 0.62%. Its record check failed only because the level had no
row in ``runs/signoff.csv`` yet. Denser outlines were not tried before the
chosen one passed (run 19).

What was not checked
--------------------

Each outline was built once, at one placement seed, so part of the spread in
timing between them is placement noise. That was not measured. The 1.3
outline was not routed.
