.. ============================================================================
.. 19_compact_signoff.rst
.. Sign-off of the compact outline
.. ============================================================================

Run 19: the compact outline
===========================

The outline chosen in run 18 (aspect 1.4, core 148.662 x 208.170 um) was
frozen in the flow's settings and built again from the RTL
(``make finish-compact``, ``build/flow_compact``). The routed DEF equals the
trial build's byte for byte. A whole sign-off run of
``signoff/spree_oc_compact.toml`` judged it (``build/signoff/compact``, with
``--record``).

Result: **SIGNOFF PASS**, 29 checks passed. Antenna, rebuilt, levels, faults
and record had nothing to judge (the record was written by this run). The
frozen check kept the ports and the pin order, side by side, of the 800 MHz
ECO database. The main figures are listed below.

====================================  ===================  =======================
Figure                                Compact outline      937.5 MHz grade
                                                           (run 14)
====================================  ===================  =======================
Die area (goal at most 31,800)        31,722 um2           42,769 um2
Setup at SS, ``func``                 +97.5 ps             +103.2 ps
Worst setup path                      ``load_valid`` to    the same
                                      ``u_gate_head`` ENA
Hold at FF, both modes                +8.4 ps (bank 1's    +10.3 ps (scan-in
                                      ``wd_in[146]``)      link in bank 3)
Clock skew at SS (sign-off)           31.5 ps              25.1 ps
Port register skew at SS, limit 53.3  13.0 ps              11.9 ps
Power, workload at TT                 69.00 mW             69.78 mW
of which leakage                      1.11 mW              1.11 mW
of which macros                       49.64 mW             49.63 mW
Static drop, VSS and VDD (limit       0.61%, 0.56%         1.04%, 1.00%
1.5%, 3% for the grade)
Placed cells (sign-off's count)       63,017               63,089
Standard-cell area                    8,825.0 um2          8,911.9 um2
Utilization of the core               69.0%                51.3%
Signal wire length                    744,092 um           799,392 um
Dispatch rate, latency                0.7516, 6 cycles     0.7516, 6 cycles
Mutants caught                        29 of 30, 20 of 20   29 of 30, 20 of 20
                                      in control           in control
====================================  ===================  =======================

The routed layout is shown below, with the same macro columns as the released
outline in a smaller die and a narrower channel between them.

.. image:: spree_oc_compact_routed.png
   :alt: Routed layout of run 19, the compact outline: the same macro columns in a smaller die, with a narrower channel
   :width: 226px

Setup is within 6 ps of the grade in the released outline, although the cells
fill the channel 1.4 times as densely. Wires across the channel got shorter
(744 against 799 mm of signal wire), and the paths that lost to congestion at
1.5 were not worst at 1.4 (run 18). The worst path is the same input into
the load buffer's head gate that limits the grade.

The static drop is 0.61%, which uses 41% of the block's share of 1.5%, so the
grid kept the released pitches. Its worst point lies among the port buffers of
the east column's gap, next to the east edge (x = 144.5 um, y = 96.1 um), as
it did in the released outline, where that gap is three times taller and its
buffers sit 2.5 um beyond the last M7 strap. The released pitches over the
channel were therefore not tightened, and not loosened either, because the M5
straps over the macros must meet every macro strap.

Hold is 1.9 ps thinner than the grade's. The worst endpoint is a write data
input of bank 1's lower macro (``wd_in[146]``), driven from a load buffer
entry register whose clock gate brings it 11.6 ps ahead of the macro's clock
at FF, against the macro's 55 ps hold time. The hold repair after routing read
this path at +11.9 ps in the router's timing, just under its 12 ps target and
so not padded. Sign-off read +8.4 ps. The margin is listed as open.

Mutant 5 (``rtl/alu_wb_register.sv``, line 47: the ignore window stuck open,
so that the ALU bus takes results in the 4 cycles after a core reset)
survives in this run, as it did in run 14 of the 937.5 MHz grade, whose record
did not list it. The same bench catches it at 1.25 ns, in the latest runs of
``spree_oc``, ``spree_oc_eco``, ``spree_oc_938_at_800`` and
``spree_oc_compact_at_800``. Why its ignore-window case misses the mutant at
1.066 ns was not traced. The mutant check passes (29 of 30, at least 26
asked), but the bench is weaker at this period, and no test could be added
because the bench is locked.
