.. ============================================================================
.. 27_w32_at_800.rst
.. The 32-warp database judged against the 800 MHz limits
.. ============================================================================

Run 27: one 32-warp layout for both parts
=========================================

The database of run 26 was judged by a whole sign-off run against the
800 MHz limits of the derivative (``signoff/spree_oc_w32_at_800.toml``: the
locked ``signoff/spree_oc_w32_at_800.limits.toml``,
``designs/spree_oc_w32_at_800.json``, the 800 MHz functional SDC of the
derivative and 6 mW for each macro), with the kit update's corners that it is
built on (``build/signoff/w32_at_800``, with ``--record``).

Result: **SIGNOFF PASS**, 28 checks passed. Frozen, antenna, rebuilt,
levels, faults and record had nothing to judge (this configuration freezes
nothing, and the record was written by this run).

====================================  ===================  =======================
Figure                                At 800 MHz (run 27)  At 937.5 MHz (run 26)
====================================  ===================  =======================
Setup at SS, ``func``                 +158.2 ps            +74.2 ps
Hold at FF, both modes                +10.2 ps             +10.2 ps
Port register skew at SS              8.5 ps (limit 62.5)  8.5 ps (limit 53.3)
Power, workload at TT                 48.69 mW             56.94 mW
of which leakage                      0.59 mW              0.59 mW
of which macros                       33.30 mW             38.97 mW
Static drop, VSS and VDD (limit       0.50%, 0.47%         0.58%, 0.55%
1.5%)
Die area (goal at most 31,800)        29,559 um2           29,559 um2
Dispatch rate, latency                0.7508, 6 cycles     0.7474, 6 cycles
Mutants caught                        30 of 30, 20 of 20   30 of 30, 20 of 20
====================================  ===================  =======================

The worst setup path is the same input into the load buffer's second clock
gate at both clocks, and every class keeps over 158 ps at 800 MHz (run 28).
The one 32-warp database therefore serves both parts of the GPU.
