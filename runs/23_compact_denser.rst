.. ============================================================================
.. 23_compact_denser.rst
.. A denser compact outline, tried after sign-off
.. ============================================================================

Run 23: a denser compact outline
================================

The 65% compact outline passed sign-off at both grades (runs 19 and 20), so
a denser one was tried, as the specification allows. It was built at 70% and
the chosen aspect of 1.4, with nothing else changed
(``make finish-compact FLOW_UTIL=0.70 COMPACT_BUILD=build/flow_compact_u70``),
because the 65% layout kept +78 ps of setup after global routing and
+95.6 ps routed, and its global routing usage stayed below 42% on average in
every region.

Build
-----

The core is 143.262 x 200.610 um, which the content fills to 69.94%, in a die
of 145.422 x 202.770 um (29,487 um2, 2,235 um2 less than the 65% outline's).
The gap between each column's banks narrows to 13.2 um, as at aspect 1.3 in
run 18, and the channel to 76.8 um. The comparison with the chosen 65%
outline is listed below, in the flow's own timing as in run 18.

==========================================  ==============  ==============
Figure                                      65%, run 19     70%
==========================================  ==============  ==============
Die (um2)                                   31,722          29,487
Placed, worst class (ideal clocks)          +167.9 ps       +170.5 ps
Clock tree, setup / hold                    +80.4 / +8.4    +66.9 / +9.2
Global routing, setup / hold                +78.4 / +5.0    +64.0 / +10.0
Busiest layer (router)                      M3 41.4%        M3 46.2%
Channel middle, M3 + M5 + M7                41.7%           42.4%
M6 across the east column, over macros      32.9%           33.6%
M6 across the east column, in the gaps      33.5%           50.3%
M4 in front of the seams, busiest box       50.1%           51.8%
Tightest gcells, share above 100%           115%, 2.5%      115%, 3.4%
Routed, setup / hold (extracted)            +95.6 / +11.9   +91.4 / +12.0
Router violations                           0               0
Placed cells                                63,017          62,567
==========================================  ==============  ==============

The congestion picture (``runs/spree_oc_compact_u70_usage.png``) shows the
band of horizontal wires between the north and south banks hotter than at 65%,
with a red line across the narrow gaps of both columns, where the east column's
gap carries its M6 at 50%. The channel itself is no busier, because its width
is nearly the same.

Sign-off
--------

A whole sign-off run of ``signoff/spree_oc_compact.toml`` judged the 70%
layout (``-D synth=build/flow_compact_u70/synth
-D layout=build/flow_compact_u70/final``, ``build/signoff/compact_u70``),
without ``--record``. All 29 checks that judge the design passed, the frozen
check on the ports and pin order among them. The record check failed, on the
die and core areas alone (29,487 and 28,740 um2 against the recorded 31,722
and 30,947 um2 of the 65% layout), so the verdict was SIGNOFF FAIL.

====================================  ===================  =======================
Figure                                70%                  65%, run 19
====================================  ===================  =======================
Die area (goal at most 31,800)        29,487 um2           31,722 um2
Setup at SS, ``func``                 +88.9 ps             +97.5 ps
Hold at FF, both modes                +11.1 ps             +8.4 ps
Power, workload at TT                 68.86 mW             69.00 mW
of which leakage                      1.11 mW              1.11 mW
Static drop, VSS and VDD (limit       0.66%, 0.63%         0.61%, 0.56%
1.5%)
Clock skew at SS (sign-off)           23.6 ps              31.5 ps
Placed cells                          62,567               63,017
Signal wire length                    730,124 um           744,092 um
Mutants caught                        29 of 30             29 of 30
====================================  ===================  =======================

Result
------

The 70% outline meets every limit of the compact level at 937.5 MHz, with
2,235 um2 less die a block (0.107 mm2 a GPU) and 8.6 ps less setup. It was
not taken into release 1.2, which had been cut and rebuilt on a fresh clone
at 65% before this run ended (run 22). It was not judged at the 800 MHz
limits, its own checks and views were not run, and its figures were not
recorded. Taking it needs its core frozen in the flow's settings, a whole run
of both compact configurations with ``--record``, its own checks and views, and
a release of its own.
