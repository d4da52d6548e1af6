.. ============================================================================
.. 09_hold_repair.rst
.. Hold repair on the extracted routed layout
.. ============================================================================

Run 9: hold repair on the extracted routed layout
=================================================

Run 7 signed off with +5.5 ps of hold at FF, in both modes, on the input
paths from ``load_mask`` and ``load_bank`` into the load buffer, and with
+7.6 ps on scan-in links between neighbouring flops. The flow repairs hold
with a margin of 10 ps on global-routing estimates, and its own timing of
the routed layout read 8.1 ps where sign-off read 5.5 ps.

The input paths are the tightest of the block for three reasons that add up.
The minimum input delay of the port budgets is 0, counted from the mean
register clock arrival (170.6 ps at FF). The first register of these paths
(``u_load_buffer.head_mask[7]``) sits behind the load buffer's head clock
gate, three buffer levels deep, so its clock arrives 31 ps after that mean.
Between the pin and the register there is only the ``BUFx4`` port buffer and
one inverter or AOI gate. The path from ``load_mask[7]``:

.. code-block:: text

                              0.0000    0.1706 v input external delay
     1    0.6631    0.0066    0.0006    0.1712 v load_mask[7] (in)
     2    7.7746    0.0154    0.0172    0.1884 v input13698/Y (BUFx4_ASAP7_75t_L)
     1    1.1523    0.0122    0.0141    0.2026 ^ _083025_/Y (INVx1_ASAP7_75t_L)
     2    7.8573    0.0314    0.0124    0.2149 v _083026_/Y (OAI22x1_ASAP7_75t_L)
                    0.0346    0.0050    0.2200 v u_load_buffer.head_mask[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                    0.0122    0.0015    0.2016 ^ u_load_buffer.head_mask[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0100    0.2116   clock uncertainty
                              0.0029    0.2145   library hold time
                                        0.0055   slack (MET)

The repair at global routing saw these paths 2.6 to 3.5 ps better than
sign-off does. Most of the difference is in the reference of the input
delay: the mean clock arrival is taken from the wires that each timer sees,
and detailed routing lengthens the deep gated branches more than the mean.

A new stage, ``flow/hold_fix.tcl``, now follows detailed routing. It extracts
the routed wires, reads the constraints again so that the port budgets count
from the extracted mean arrival, and times both modes at SS and FF. Every
endpoint below 12 ps of hold at FF, and below 15 ps on a path from an input
port, gets an ``HB1xp67`` delay cell ahead of it, if its setup slack at SS is
50 ps or more. All other cells are locked while the new ones are legalized,
and the changed nets are routed incrementally. The targets sit above 10 ps by
the largest difference seen between the stage's timing and sign-off's (1.8 ps
on scan links, 3.5 ps on input paths).

The stage inserted 574 delay cells, none was refused for setup, and the
router ended with no violation. The flow was then rebuilt from a clean
synthesis (4 minutes 19 s) and judged by the whole sign-off, which ended with
SIGNOFF PASS (28 passed, frozen, antenna, rebuilt, levels and faults not
applicable) and wrote ``runs/signoff.csv``. The figures before and after
are listed below.

================================  ===========  ===========
Figure                            Run 7        Run 9
================================  ===========  ===========
Setup slack, func SS              +152.5 ps    +152.9 ps
Setup slack, func TT and FF       +259.6,      +260.2,
                                  +319.6 ps    +319.7 ps
Hold slack, func and shift SS     +27.4 ps     +32.4 ps
Hold slack, func and shift TT     +14.0 ps     +19.3 ps
Hold slack, func and shift FF     +5.5 ps      +10.2 ps
Worst input path hold at FF       +5.5 ps      +13.4 ps
Placed cells                      61,178       61,752
Utilization                       50.73%       50.81%
Power, workload                   58.6 mW      58.6 mW
Static IR drop                    0.85%        0.85%
Router violations, DRC            0, 0         0, 0
Die area (goal at most 42,770)    42,769 um2   42,769 um2
================================  ===========  ===========

The worst hold at FF is now on a scan-in link
(``u_bank1.g_entry[0].zero_value``), which the stage read at 12 ps or more. The worst
hold of each input group at FF, in the ``func`` mode and for ``scan_in`` in
the ``shift`` mode, is given below.

==================  ========  =========================
Inputs              Hold      Worst port
==================  ========  =========================
``issue_*``         +15.0 ps  ``issue_src_index[8]``
``alu_wb_*``        +13.4 ps  ``alu_wb_data[232]``
``load_*``          +14.0 ps  ``load_index[0]``
``dispatch_ready``  +27.5 ps  ``dispatch_ready``
``cfg_*``           +16.5 ps  ``cfg_req``
``scan_in``         +17.5 ps  ``scan_in[1]``
==================  ========  =========================

The own checks then passed on the same layout: the clock report (skew over
the registers 32.8 ps at SS, macros 76 ps ahead of the mean register), the
floorplan check, the four-state reset simulation and the scan shift through
all nine chains of the routed netlist. Placement of the port registers next
to their pins was not tried, because the delay cells closed the inputs with
4 ps to spare and left setup unchanged.

The routed layout of this run is shown below. It is also the layout of the
ECO database of run 11, which changed no instance. The macro columns stand
west and east with the logic channel between them, and the east pins cross
the east column on M6.

.. image:: spree_oc_routed.png
   :alt: Routed layout of run 9: macro columns west and east, logic channel between, east pins crossing the east column on M6
   :width: 260px
