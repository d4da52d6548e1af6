.. ============================================================================
.. 26_w32_signoff.rst
.. Sign-off of the 32-warp derivative
.. ============================================================================

Run 26: the 32-warp derivative
==============================

The outline chosen in run 24 (aspect 1.4, core 143.424 x 200.880 um, output
registers fenced) was frozen in the flow's settings and built again from the
patched RTL (``make finish-w32``, ``build/flow_w32``). The routed DEF equals
the fenced trial build's byte for byte. A whole sign-off run of
``signoff/spree_oc_w32.toml`` judged it (``build/signoff/w32``, with
``--record``).

Result: **SIGNOFF PASS**, 28 checks passed. Frozen, antenna, rebuilt, levels,
faults and record had nothing to judge (the record was written by this run,
and the configuration has no frozen table; run 24 gives the reason). The main
figures are listed below.

====================================  ===================  =======================
Figure                                32-warp derivative   Compact outline
                                                           (run 19)
====================================  ===================  =======================
Registers, macros                     1,024, 4 x 256x256   512, 8 x 64x256
Die area (goal at most 31,800)        29,559 um2           31,722 um2
Setup at SS, ``func``                 +74.2 ps             +97.5 ps
Worst setup path                      ``load_valid`` to    ``load_valid`` to
                                      ``u_gate_second``    ``u_gate_head`` ENA
                                      ENA
Hold at FF, both modes                +10.2 ps             +8.4 ps
Clock skew at SS (sign-off)           23.5 ps              31.5 ps
Port register skew at SS, limit 53.3  8.5 ps               13.0 ps
Power, workload at TT                 56.94 mW             69.00 mW
of which leakage                      0.59 mW              1.11 mW
of which macros                       38.97 mW             49.64 mW
Static drop, VDD and VSS (limit       0.55%, 0.58%         0.56%, 0.61%
1.5%)
Placed cells (sign-off's count)       62,203               63,017
Cells after synthesis                 48,584               50,340
Standard-cell area                    8,754.2 um2          8,825.0 um2
Signal wire length                    678,132 um           744,092 um
Dispatch rate, latency                0.7474, 6 cycles     0.7516, 6 cycles
Mutants caught                        30 of 30, 20 of 20   29 of 30, 20 of 20
                                      in control           in control
====================================  ===================  =======================

The routed layout is shown below, with one macro a bank, two to a column with
a gap between them, and the output register fences in front of the read
fields.

.. image:: spree_oc_w32_routed.png
   :alt: Routed layout of run 26, the 32-warp derivative: one macro a bank, two to a column with a gap between them, output register fences in front of the read fields
   :width: 218px

Setup is 23 ps thinner than the compact outline's. The worst path is the
same kind, an input from the south edge into a clock gate of the load buffer,
and the fence of the output registers took 21 ps of it in the flow's own
timing (run 24). Every other class keeps over 128 ps (run 28).

The workload power falls by 12 mW. The macros take 38.97 mW, which is
28.16 mW added (7.04 mW for each of 4 macros) and 10.81 mW from the macro
Liberty's own energy on the workload, against 21.48 mW for the Liberty's eight
64x256 macros in the compact outline. Leakage halves with the smaller
standard-cell area and the four fewer macros.

The static drop is 0.58% on VSS and 0.55% on VDD with 7.04 mW a macro, which
uses 39% of the block's 1.5% share. The worst points lie at the south edge near
bank 3's corner (x = 107.7 um, y = 1.9 um), among the macro tree's last
buffers, not over the macros. The released pitches over the channel were
therefore kept, and the east pins' M6 tracks were not counted again.

Hold is +10.2 ps at FF, on a scan-in link between two slot registers of
collector 3, the same in both modes. The macro write data keep +22.2 ps, because the macros are
clocked 94 ps ahead of the mean register at SS.
