.. ============================================================================
.. 40_lp_signoff.rst
.. Sign-off of the low-power layout at both limits
.. ============================================================================

Run 40: sign-off of the low-power layout
========================================

The low-power layout (``make finish-lp``, the flow and RTL patch of commit
``16b46f5``) was judged by two whole sign-off runs side by side on 7 cores
each. A first pair, without the pending rows, failed only on the standard-cell
power goal and on the record, which had no row yet. The pair below ran with
``--record`` and the goal rows in ``signoff/pending``.

.. code-block:: text

   OPEN  goals        3 of 4 items passed
   SIGNOFF OPEN spree_oc_lp (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN spree_oc_lp_at_800 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   standard_cell_power_mw  18.626 (at most 16.46)     at 1.066 ns
   standard_cell_power_mw  15.849 (at most 14)        at 1.25 ns

Each run took about 20 minutes and at most 19.4 GiB (1,183 and 1,111 s, 19.36
and 17.04 GiB). The figures are listed below against the compact layout's
(runs 19 and 20).

==========================  ==================  ==================  ==================  ==================
Figure                      Compact, 1.066 ns   Low-power, 1.066    Compact, 1.25 ns    Low-power, 1.25
==========================  ==================  ==================  ==================  ==================
Standard-cell power         19.366 mW           18.626 mW           16.477 mW           15.849 mW
Total power                 69.002 mW           68.257 mW           58.943 mW           58.311 mW
Macro power                 49.636 mW           49.631 mW           42.466 mW           42.462 mW
Setup at SS                 +97.5 ps            +54.1 ps            +181.5 ps           +138.1 ps
Hold at SS and FF           +8.4 ps             +9.9 ps             +8.4 ps             +9.9 ps
Static drop                 0.61%               0.57%               0.52%               0.48%
Dispatch rate, latency      0.7516, 6           0.7516, 6           0.7478, 6           0.7478, 6
Cells after synthesis       50,340              51,165              50,340              51,165
Die area                    31,722 um2          31,722 um2          31,722 um2          31,722 um2
==========================  ==================  ==================  ==================  ==================

The total fell by 0.745 and 0.632 mW, at least as much as the standard cells
(0.740 and 0.628 mW). The frozen table kept the ports and pin order of the
ECO database. The equivalence check passed with a note that 16 of 41,887
compare points, the window totals behind their new gate, rest on 20,000
random cycles and not on a proof. The bench, coverage (100%) and 30 of 30
mutants (20 of 20 in control logic) passed on the patched RTL.

Breakdown
---------

``make breakdown-lp`` gave the classes of the final layout at 1.066 ns,
listed below against the compact layout's (run 38). At 1.25 ns the standard
cells fell from 16.477 to 15.849 mW with the same pattern.

=============================================  ========  ========  =========
Class                                          Compact   Low-power  Change
=============================================  ========  ========  =========
repair buffers                                 4.033     3.850     -0.184
other logic                                    2.636     2.666     +0.030
clock tree buffers                             2.269     2.224     -0.046
port buffers                                   1.958     1.881     -0.077
crossbar and collector selects                 1.564     1.518     -0.047
registers behind the dispatch output gate      1.306     1.282     -0.024
registers behind the bank output gates         1.144     1.131     -0.013
registers behind the collector slot gates      1.124     1.036     -0.088
ungated registers                              0.802     0.714     -0.088
registers behind the write queue entry gates   0.853     0.555     -0.298
hold buffers                                   0.365     0.446     +0.081
spare cells                                    0.000     0.046     +0.046
delay cells on macro inputs                    0.003     0.000     -0.003
all other classes                              1.307     1.273     -0.034
**standard cells**                             19.366    18.626    -0.740
=============================================  ========  ========  =========

Figures are mW at TT. The two new gates' registers draw under 0.001 mW. The
hold cells rose by 0.081 mW, because the spare islands' deeper tree made
more paths short, and the spares and their tree took the rest of the gain of
run 39's t4 back.
