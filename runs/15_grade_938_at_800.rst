.. ============================================================================
.. 15_grade_938_at_800.rst
.. The 937.5 MHz grade's database judged against the 800 MHz limits
.. ============================================================================

Run 15: one layout for both parts
=================================

The database of run 14 was judged by a whole sign-off run against the
800 MHz grade's limits (``signoff/spree_oc_938_at_800.toml``: the locked
``signoff/spree_oc.limits.toml``, ``design.json``, the 800 MHz functional
SDC and 3 mW for each macro), with the kit update's corners that the grade is
built on (``build/signoff/938_at_800``, with ``--record``).

Result: **SIGNOFF PASS**, 28 checks passed; frozen, antenna, rebuilt, levels,
faults and record had nothing to judge (this configuration freezes nothing,
and the record was written by this run).

====================================  ===================  =======================
Figure                                At 800 MHz (run 15)  At 937.5 MHz (run 14)
====================================  ===================  =======================
Setup at SS, ``func``                 +187.2 ps            +103.2 ps
Worst setup path                      ``load_valid`` to    the same
                                      ``u_gate_head`` ENA
Output setup at SS                    +292.4 ps            +208.4 ps
Hold at FF, both modes                +10.3 ps             +10.3 ps
Port register skew at SS              11.9 ps (limit       11.9 ps (limit 53.3)
                                      62.5)
Power, workload at TT                 59.60 mW             69.78 mW
of which leakage                      1.11 mW              1.11 mW
of which macros                       42.46 mW             49.63 mW
Static drop, VSS and VDD              0.88%, 0.85%         1.04%, 1.00%
Dispatch rate, latency                0.7478, 6 cycles     0.7516, 6 cycles
====================================  ===================  =======================

The setup slack at 1.25 ns is 36 ps more than the 800 MHz ECO database's
(+151.2 ps, run 11), because the layout was built for the shorter period. Hold
is the same at both periods, as it must be. The power at 800 MHz is 0.6 mW
above the ECO database's (58.96 mW), from the 1,337 more cells that the
faster build placed. The one database therefore serves both parts of the GPU,
and the 800 MHz ECO database stays signed off as well.
