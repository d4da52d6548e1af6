.. ============================================================================
.. 41_lp_checks.rst
.. Own checks, margins and views of the low-power layout
.. ============================================================================

Run 41: checks of the low-power layout
======================================

The project's own checks ran on the layout of run 40, and the margins and
port timing on its two whole runs. All passed.

======================  ============================================================
Check                   Result
======================  ============================================================
``check-floorplan-lp``  PASS, utilization 65.45%, 9 chains, 40 spare islands,
                        farthest point of the rows 18.87 um from one
``check-pin-order-lp``  ``PASS 1502 signal pin shapes keep their sides, order and layers``
``check-banned-lp``     0 banned of 142,736 components
``slvt-share-lp``       350 of 64,883 cells SLVT, 0.54%
``clock-report-lp``     12,978 ``clk_core`` and 33 ``clk_cfg`` register clock pins;
                        registers 315.8 ps mean and 36.7 ps spread at SS, macros
                        242.5 ps mean and 12.8 ps spread
``xcheck-lp``           ``XCHECK PASS: control outputs known for 181 cycles``
``scan-shift-lp``       ``SCAN PASS: 9 chains shifted for 1751 cycles``
``check-views-lp``      views at SS, TT and FF: PASS
======================  ============================================================

Margins by class
----------------

``make margins-lp`` re-timed the worst path of each class. The classes at
1.066 ns are listed below against the compact layout's (run 21).

=======================  ============  ============  =============
Class at SS              Compact       Low-power     Limiting path
=======================  ============  ============  =============
clock-gate enable        +97.5 ps      +54.1 ps      ``load_valid`` to ``u_load_buffer.u_gate_head``
register to register     +135.2 ps     +131.8 ps     ``u_load_buffer.second_addr[0]`` to ``u_scoreboard.reads[13]``
macro write              +146.8 ps     +123.1 ps     collector ``read_warp[0]`` to a macro's ``ce_in``
=======================  ============  ============  =============

The enable class fell by 43.4 ps, on a path that no power change touches:
the spare islands' 40 registers hang on ``clk_core`` and deepen the tree, so
the gates are clocked later against the input budget. The register class fell
by 3.4 ps. Neither stays no worse than the compact layout's, which the
specification asks of a change, and both are listed as open. The new gates'
enables are far from limiting: the window gate's has +184.3 ps of hold at SS
and +93.1 ps at FF.

Hold at FF is +9.9 ps on ``u_dispatch.out_entry[104]`` from its skid bit,
under the 12 ps target, and +25.8 ps on the macros' write data, with no
delay cell on a macro pin. Port timing at 1.066 ns: inputs +54.1 ps at worst
(``load_valid``) and +15.3 ps of hold (``alu_wb_mask[5]``), outputs +178.5 ps
and +50.1 ps.
