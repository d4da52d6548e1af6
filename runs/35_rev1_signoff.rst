.. ============================================================================
.. 35_rev1_signoff.rst
.. Sign-off of metal revision 1 at both limits, own checks and views
.. ============================================================================

Run 35: sign-off of metal revision 1
====================================

The layout of run 33 (``build/rev1``, built by commit ``335f501``'s flow) was
judged by two whole sign-off runs, side by side on 7 cores each, each with
``--record``, since the configurations had no recorded figures yet.

.. code-block:: text

   SIGNOFF PASS spree_oc_w32_rev1: 30 passed; not applicable: antenna, rebuilt, levels, record
   measure_run: 2481 s, 16358 processor s, 6.59 cores on average and 9.1 at most, 18.25 GiB at most
   SIGNOFF PASS spree_oc_w32_rev1_at_800: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   measure_run: 2273 s, 15659 processor s, 6.89 cores on average and 9.7 at most, 17.05 GiB at most

The figures are listed below against the base revision's (run 31).

==========================  ===============  ===============  ===============
Figure                      Base, 937.5 MHz  Rev 1, 937.5     Rev 1, 800 MHz
==========================  ===============  ===============  ===============
Setup at SS                 +98.3 ps         +98.3 ps         +182.3 ps
Hold at SS and FF           +10.4 ps         +10.4 ps         +10.4 ps
Power, workload at TT       56.98 mW         56.98 mW         48.72 mW
Signal wire                 681,687 um       681,912 um       681,912 um
Cells added, removed,       not applicable   0, 0, 0, 0       0, 0, 0, 0
resized, moved
Nets rerouted               not applicable   12               12
Frozen                      not applicable   7 of 7           7 of 7
Equivalence                 6 of 6           6 of 6, 442 s    6 of 6, 492 s
Planted faults              none             3 of 3           none listed
Cells after synthesis       48,584           49,332           49,332
==========================  ===============  ===============  ===============

The frozen table kept ports, placement, base layers, clock tree, pins, pin
order and outline of release 1.4's routed DEF, and the four goals of at most
0 cells passed. Equivalence proved the hand-patched layout against the
resynthesis of the patched RTL (13,021 registers' next states, 840 outputs)
within the time-out, so ``patience`` stayed at 3. The resynthesis has 748
more cells than the base's synthesis, which the layout does not carry: only
the netlist that equivalence compares with changes. Setup, hold and power
equal the base's to the figures given, because the patch lies off the worst
paths.

Own checks
----------

The revision's own checks all passed. The layer comparison, the floorplan
check and the patch stage's cases are in run 33.

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
``scan-shift-rev1``        ``SCAN PASS: 9 chains shifted for 1755 cycles``
``clock-report-rev1``      13,015 ``clk_core`` and 34 ``clk_cfg`` register clock pins,
                           skew 30.8 ps at SS
``check-pin-order-rev1``   ``PASS 1506 signal pin shapes keep their sides, order and
                           layers``
``check-banned-rev1``      ``135396 components, 0 banned``
``check-views-rev1``       ``views: PASS``, at SS, TT and FF
``compare-views-rev1``     ``PASS``, LEF equal
=========================  ==========================================================

The clock report's latencies equal the base's, but for 0.1 ps on the
``clk_cfg`` registers at TT and FF, where the address nets beside the port
were routed again.

Margins
-------

``make margins-rev1`` re-timed each path class. Only the register-port
crossing moved: its worst path now runs from ``u_cfg_port.address[0]``
through the patch's AOI22 into ``read_data[2]``.

==============================  =====================================  =====================================
Class, setup SS / TT / FF       Base (run 31)                          Revision 1
==============================  =====================================  =====================================
register port crossing          +545.7 / +694.1 / +777.4 ps            +513.4 / +675.8 / +764.8 ps
the same, 800 MHz limits        +729.7 / +878.1 / +961.4 ps            +697.4 / +859.8 / +948.8 ps
==============================  =====================================  =====================================

Every other class, and every port group of ``make port-timing-rev1`` at
both limits, is within 0.1 ps of the base's.

Views
-----

``make views-rev1`` wrote the views at SS, TT and FF, each corner's model in
a session of its own, and ``make compare-views-rev1`` compared them with
release 1.4's:

.. code-block:: text

   LEF spree_oc_w32.lef          result  equal
   Netlist spree_oc_w32.v        instances 61931 base, 61931 revision, 0 added, 0 removed
                                 masters changed 0, 17 pin bits on another net, 5 nets added
   Netlist spree_oc_w32_pg.v     ports 52 base, equal, in another order (21 places differ)
   Liberty SS                    2 arcs apart by more than 0.5 ps, largest 0.59 ps
                                   clk_cfg -> cfg_write setup_rising  79.17 -> 79.76 ps
                                   clk_cfg -> cfg_write hold_rising  -68.99 -> -69.51 ps
   Liberty TT                    0 arcs, largest difference 0.37 ps
   Liberty FF                    0 arcs, largest difference 0.26 ps
   PASS

The power netlist, written from the revision's DEF, lists ``VDD`` and
``VSS`` first, and the comparison holds ports by name, direction and width.

CI
--

A clean clone of ``553b8c2`` ran ``bash .ci/run`` with an empty home, alone
on the machine: 50 steps in six lanes, 50 passed and 0 failed in 915 s, and
15.3 minutes with the installs. The eight new steps are revision 1's RTL
patch cases, testbench copy, model tests, bench, coverage and mutants, the
patch stage's cases on the placed database, and the cases of the layer and
view comparisons.

Not run: the base revision's two configurations with the bench of run 34,
which the release run repeats.
