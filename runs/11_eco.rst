.. ============================================================================
.. 11_eco.rst
.. Kit-update ECO on the frozen routed layout
.. ============================================================================

Run 11: kit-update ECO
======================

The kit update was built by ``make kit-update`` from the installed kit, and
``make eco`` applied it to the frozen routed layout of run 9. The update bans
117 cells, found from the Liberty, in the classes listed below.

====================  =====  ===============================================
Class                 Cells  Examples
====================  =====  ===============================================
SLVT flops            17     ``DFFHQNx1_ASAP7_75t_SL``, ``SDFHx1_ASAP7_75t_SL``
SLVT latches          6      ``DHLx1_ASAP7_75t_SL``, ``DLLx1_ASAP7_75t_SL``
SLVT clock gates      10     ``ICGx1_ASAP7_75t_SL``
Weakest AOI drive     42     ``AOI21xp33_ASAP7_75t_L``, ``AOI211xp5_ASAP7_75t_R``
Weakest OAI drive     42     ``OAI21xp33_ASAP7_75t_L``
====================  =====  ===============================================

The extraction rules carry 10% more coupling and fringe capacitance in every
table of M2 to M5, and every other figure unchanged (1,111 lines changed).
One changed line of ``Metal 2 OVER 0``, first as in the kit:

.. code-block:: text

    < 0.018 9.61991e-05 8.84607e-06 0.0148563
    > 0.018 0.000105819 9.73068e-06 0.0148563

The router's layer RC changed alike, for example M2 from 1.84542E-01 to
2.02996E-01 fF/um.

The frozen layout holds no banned cell, because the frozen flow already kept
them out (Section 15 of the specification). The ECO timed both modes at SS
and FF on the old and on the new capacitance, and found nothing to repair.
Its own figures are listed below, in ps.

================  ============  ========  ============  =========
Stage             Setup SS      Hold SS   Setup FF      Hold FF
================  ============  ========  ============  =========
Old capacitance   +155.6        +32.0     +322.6        +12.0
New capacitance   +137.9        +34.4     +322.4        +12.0
After repair      +137.9        +34.4     +322.4        +12.0
================  ============  ========  ============  =========

The shift mode read the same hold and more than 5.4 ns of setup. There was
no slew or load miss at any point, and no banned cell before or after. No
instance was changed, so no net was routed again, and the ECO's DEF is the
frozen DEF byte for byte.

Sign-off of the ECO database (``signoff run signoff/spree_oc_eco.toml``,
with the update's Liberty and extraction rules at every corner) ended with
SIGNOFF PASS: 29 checks passed, and antenna, rebuilt, levels, faults and
record (written by this run) had nothing to judge. The frozen check compares
the ECO's DEF with the database that the frozen sign-off of run 9 wrote from
the frozen DEF, because sign-off will not take the same file as start and
final. The figures of both sign-off runs are listed below.

================================  ==============  ==============
Figure                            Frozen, run 9   ECO, run 11
================================  ==============  ==============
Setup slack, func SS              +152.9 ps       +151.2 ps
Setup slack, func TT and FF       +260.2,         +258.2,
                                  +319.7 ps       +318.4 ps
Hold slack, func and shift SS     +32.4 ps        +33.9 ps
Hold slack, func and shift TT     +19.3 ps        +19.3 ps
Hold slack, func and shift FF     +10.2 ps        +10.4 ps
Wire capacitance                  145.8 pF        155.6 pF
Static IR drop                    0.85%           0.86%
Power, workload                   58.6 mW         59.0 mW
Clock skew (sign-off)             30.1 ps         30.4 ps
Banned cells                      0               0
Changed instances                 --              0 (0.00%)
Router violations, DRC            0, 0            0, 0
================================  ==============  ==============

The own checks of the ECO passed: no banned cell among 174,333 components
(fill and taps included), and all 46,203 VDD and 46,226 VSS wires and vias of
the frozen layout still in place, with none added. The hand-off views were
built from the ECO database and checked, with every pin in its frozen place.

The stage was also seen to act. On the layout before the hold repair of run
9, it added 19 delay cells and resized one cell for hold on the new
capacitance (0.03% of the instances), and the frozen check of that trial
passed. On a copy of the frozen layout with eight planted banned cells (three
SLVT scan flops, an SLVT clock gate, two ``AOI21xp33`` and two
``OAI22xp33``), it replaced all eight and routed clean. There the frozen
check failed its clock-tree item on the swapped clock gate, which a real
swap would list under ``except`` with its reason. Rebuilding a single-drive
family as two cells was laid out only for ``AOI32xp33``; the other rebuilds
are proved by truth table in the script alone.
