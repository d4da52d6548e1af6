.. ============================================================================
.. 07_signoff.rst
.. Whole sign-off of the routed layout
.. ============================================================================

Run 7: whole sign-off
=====================

The flow of run 6 was rebuilt from a clean synthesis in the project's own
build folder and judged by the whole sign-off run, in both modes at SS, TT
and FF, with extracted parasitics. The run ended with SIGNOFF PASS: 28 checks
passed, and frozen, antenna (no rules in the kit), rebuilt, levels, faults
and record (its figures were written to ``runs/signoff.csv`` by this run)
had nothing to judge. The last lines of the report:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 258 s
    PASS  slack        36 of 36 items passed, 267 s
    PASS  lvs          7 of 7 items passed, 353 s
    PASS  ir           2 of 2 items passed, 1061 s
    PASS  clocks       16 of 16 items passed, 1425 s
    PASS  sdc          21 of 21 items passed, 1426 s
    SIGNOFF PASS spree_oc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures are listed below. Timing that touches the macros rests on
their typical-only Liberty and is an estimate.

================================  ===================================
Figure                            Value
================================  ===================================
Setup slack, func SS              +152.5 ps
Hold slack, func and shift FF     +5.5 ps
Clock skew (sign-off)             30.1 ps
Port register skew                16.7 ps
Clock slew at the registers       32.0 ps (limit 60 ps at TT)
Static IR drop                    0.85% (5.95 mV), limit 3%
Power, workload at 800 MHz        58.6 mW (macros 42.5 mW)
Leakage                           1.10 mW
Cells placed                      61,178 (50,190 logic after synthesis)
Utilization                       50.73%
Router violations, DRC            0, 0
Coverage, lines and branches      100%, 100%
Mutants caught                    29 of 30, control 19 of 20
================================  ===================================

The project's own checks then ran on the same layout (``make signoff``): the
clock report, the floorplan check, the four-state reset simulation and the
scan shift through all nine chains of the routed netlist. All four passed.
The clock report gives the late arrival over every sink:

======  ========  =========  =====  ==========  =========  =========
Corner  Clock     Sinks      Count  Least (ps)  Mean (ps)  Skew (ps)
======  ========  =========  =====  ==========  =========  =========
SS      clk_core  registers  12940  309.3       328.1      32.8
SS      clk_core  macros     8      245.3       252.1      14.0
SS      clk_cfg   registers  31     39.6        40.1       0.8
FF      clk_core  registers  12940  185.4       195.5      20.6
FF      clk_core  macros     8      149.5       154.9      11.3
FF      clk_cfg   registers  31     22.4        22.9       0.9
======  ========  =========  =====  ==========  =========  =========

The macros' clock arrives 76 ps ahead of the mean register at SS and 41 ps at
FF, which leaves their 55 ps derated hold to the early tap without any hold
buffer at their inputs.

The hold slack of +5.5 ps is thin. It lies on input port paths at FF, where
the flow's estimate read 2.6 ps above sign-off, so the flow keeps a 10 ps hold
margin. The static drop rests on sign-off's default feed at the M7 supply
pins, as the integration notes state.

``make signoff`` was then run as one command on a fresh clone of commit
69ce65b, with an empty build folder. It rebuilt the layout from the RTL, gave
SIGNOFF PASS again with the record check's 17 figures within 2% of this run's,
and passed the four own checks.
