.. ============================================================================
.. 38_power_breakdown.rst
.. Power breakdown and estimate calibration of the compact layout
.. ============================================================================

Run 38: power breakdown of the compact layout
=============================================

The compact layout was rebuilt by make from commit ``9356954`` on a machine
with empty caches, and its DEF gave the power of runs 19 and 20 exactly
(69.002 and 58.943 mW). Sign-off's power check alone (``--only power``) was
run on it at both periods, and ``scripts/power_breakdown.py`` rolled its
``power/instances.tsv`` up by class and unit. Its classes sum to
``power_mw - macro_power_mw`` to 0.000% at both periods. It failed on each of
its six planted cases (``make check-breakdown-cases``).

Calibration
-----------

The project's own estimate (``make power-calibration``) runs the workload on
a netlist written from the layout's DEF, extracts the wires and times the
power at TT. Its standard-cell figures are listed below against sign-off's.

==========  ==========  ===========  ==========  =======  ==========  =============
Period      Estimate    Sign-off     Difference  Clock    Sequential  Combinational
==========  ==========  ===========  ==========  =======  ==========  =============
1.066 ns    19.320 mW   19.366 mW    -0.24%      2.303    6.491       10.526
1.25 ns     16.438 mW   16.477 mW    -0.24%      1.961    5.528       8.950
==========  ==========  ===========  ==========  =======  ==========  =============

Three differences were found and removed on the way. The simulator escapes
``.`` and ``$`` in its activity names, so 27.5% of pins had no activity
until a ``sed`` step took the escapes out. Ideal clocks read the flops 0.8%
high, and the estimate now propagates the built trees. The timer seeds no
activity behind the macros' clock-to-output arcs, so the 1,024 cells that the
read data drives had no internal power (0.13 mW). The estimate reads a copy of
the macro view without those arcs and fails if any macro output has no
activity. On the compact database after the clock tree, with wires estimated
from placement, it read 18.696 mW. The estimate took about 5 minutes a
database.

Breakdown at 1.066 ns
---------------------

The classes of the compact layout at 1.066 ns are listed below, ranked. The
same ranking held at 1.25 ns, every class 14% to 15% lower (16.477 mW in all).

=============================================  ======  ======  =========
Class                                              mW   Share  Instances
=============================================  ======  ======  =========
repair buffers                                  4.033   20.8%      7,547
rest                                            2.636   13.6%     14,408
clock tree buffers                              2.269   11.7%        988
port buffers                                    1.958   10.1%      1,477
crossbar and collector selects                  1.564    8.1%     22,498
registers behind the dispatch output gate       1.306    6.7%        819
registers behind the bank output gates          1.144    5.9%      1,024
registers behind the collector slot gates       1.124    5.8%      3,840
registers behind the write queue entry gates    0.853    4.4%      4,368
ungated registers                               0.802    4.1%        600
registers behind the ALU bus gate               0.442    2.3%        308
hold buffers                                    0.365    1.9%      3,066
registers behind seven other gate kinds         0.846    4.4%      2,831
clock gates                                     0.039    0.2%         47
delay cells on macro inputs                     0.003    0.0%         15
**standard cells**                             19.366    100%    140,217
=============================================  ======  ======  =========

By unit, the bank arbiters draw 5.320 mW, the collectors 4.548, the dispatch
stage 2.747, the port buffers 2.407, the clock network 2.269 and the rest
2.075. The macros draw 49.636 mW, of which 21.476 mW is their Liberty's, on
which no change here counts.

What the table shows
--------------------

Most of the power moves data. The repair buffers are the trees of the wide
buses, the bank output registers to 15 collector slots (1.3 mW), the ALU bus
to 16 write queue entries and the bypass (0.6 mW), and the dispatch output.
The bench drives the data ports with new random values in most cycles
(``alu_wb_data`` 0.51 and ``load_data`` 0.46 transitions a cycle, against
``load_valid`` high in 18% of cycles), so the port buffers and their hold
cells toggle whatever the block does.

Gated registers that are not clocked still drew about 0.2 uW each, because
their data inputs followed the buses. A collector slot's input toggled 0.164
times a cycle while the slot loaded 0.06 times, and each write queue entry's
input followed every ALU bus write to any bank. A register clocked every cycle
drew about 1.4 uW. The 600 ungated registers drew 0.80 mW, of which the
scoreboard's timeline, counters and headroom are most and change in most
cycles. The register values and window totals never change in the workload.
