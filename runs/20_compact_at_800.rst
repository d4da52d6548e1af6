.. ============================================================================
.. 20_compact_at_800.rst
.. The compact database judged against the 800 MHz limits
.. ============================================================================

Run 20: one compact layout for both parts
=========================================

The database of run 19 was judged by a whole sign-off run against the
800 MHz grade's limits (``signoff/spree_oc_compact_at_800.toml``: the locked
``signoff/spree_oc.limits.toml``, ``design.json``, the 800 MHz functional SDC
and 3 mW for each macro), with the kit update's corners that it is built on
(``build/signoff/compact_at_800``, with ``--record``).

Result: **SIGNOFF PASS**, 28 checks passed. Frozen, antenna, rebuilt,
levels, faults and record had nothing to judge (this configuration freezes
nothing, and the record was written by this run).

====================================  ===================  =======================
Figure                                At 800 MHz (run 20)  At 937.5 MHz (run 19)
====================================  ===================  =======================
Setup at SS, ``func``                 +181.5 ps            +97.5 ps
Hold at FF, both modes                +8.4 ps              +8.4 ps
Port register skew at SS              13.0 ps (limit       13.0 ps (limit 53.3)
                                      62.5)
Power, workload at TT                 58.94 mW             69.00 mW
of which leakage                      1.11 mW              1.11 mW
of which macros                       42.47 mW             49.64 mW
Static drop, VSS and VDD (limit 3%)   0.52%, 0.48%         0.61%, 0.56%
Die area (goal at most 42,770)        31,722 um2           31,722 um2
Dispatch rate, latency                0.7478, 6 cycles     0.7516, 6 cycles
Mutants caught                        30 of 30             29 of 30
====================================  ===================  =======================

The compact database at 800 MHz keeps 30 ps more setup than the 800 MHz ECO
database (+151.2 ps, run 11), and takes 0.02 mW less power (58.96 mW). The
one compact database therefore serves both parts of the GPU.
