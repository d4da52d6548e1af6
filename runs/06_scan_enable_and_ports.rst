.. ============================================================================
.. 06_scan_enable_and_ports.rst
.. Slew on the scan enable tree and lost port buffers
.. ============================================================================

Run 6: scan enable tree and port buffers
========================================

The first whole sign-off run, on the layout of run 5, failed two items of the
electrical check and nothing else of the layout. Both had one cause in the
flow, and the flow's own report looked at neither.

Sign-off found 11 pins over the 0.32 ns slew limit in both modes and at every
corner, all on one net of the scan_en tree:

.. code-block:: text

    rebuffer140/A                           0.320000    0.730384   -0.410384 (VIOLATED)
    rebuffer454/Y                           0.320000    0.728151   -0.408151 (VIOLATED)

The trunk ran from scan_en through a BUFx12f and two HB1xp67 delay cells (one
of them SLVT) into ten buffers. scan_en is held by case analysis in both modes
(0 in func, 1 in shift), so the timer gave the whole tree no transitions
(0 ps slew with the constraints read, 126 ps with the case analysis lifted).
Setup repair, which sizes every cell for slack and area, therefore shrank the
tree's buffers to the smallest cell with a buffer function, and neither the
electrical repair nor the report could see the slew. The placer's own
buffering had built most of the tree from the same delay cells.

The second item listed 11 inputs (load_data[1], [3], [4], [10], [20], [25],
[32], [34], [36], [56] and [63]) that meet logic with no buffer between:
setup repair had moved loads onto their port nets.

The flow now lifts the case analysis on scan_en for port buffering, the
electrical repair and the report, then reads the constraints again. The
scan_en tree is built at placement and kept, the port buffers and port nets
are kept, every repairing stage ends with an electrical repair at a 20% slew
and load margin, delay cells serve hold repair alone and never in SLVT, and
the hold margin is 10 ps. The final report fails on any slew, load or
port-buffer miss, on an SLVT share over 35% and on any cell of the kit
update's banned classes. On run 5's database it stopped with 23 misses (11
slew, 1 load, 11 ports), so it is seen to fail on that input.

================================  ============  ==========
Figure                            Run 5         Run 6
================================  ============  ==========
Cells (taps and fill excluded)    60,357        61,178
Utilization                       50.49%        50.73%
SLVT share                        0.34%         0.32%
SLVT delay cells                  45            0
Hold buffers                      about 2,390   2,557
Slew and load misses (report)     11 and 1      0 and 0
Ports without a buffer            11            0
Setup worst, sign-off             +202 ps       +152 ps
Hold worst, sign-off              +4.3 ps       +5.5 ps
Sign-off electrical               6 of 13       passes
================================  ============  ==========

Setup lost about 50 ps on its tightest path, from load_valid to the enable of
the load buffer's head clock gate, which now passes through the kept BUFx4
port buffer. Run 6 was made in a separate build folder, and the flow that made
it is the one the whole sign-off of run 7 judges.
