.. ============================================================================
.. 16_grade_938_checks.rst
.. Own checks, views and margins of the 937.5 MHz grade
.. ============================================================================

Run 16: own checks of the 937.5 MHz grade
=========================================

The project's own checks ran on the grade's database of run 14, with the
parasitics of its sign-off run where they need them. Every one passed:

============================  ===============================================================
Check (make target)           Result
============================  ===============================================================
``check-outline-938``         0 differences in die, 928 rows, 8 macro places and 1,534 pin
                              shapes against the 800 MHz ECO database; power grid equal wire
                              for wire both ways (46,203 VDD and 46,226 VSS wires and vias);
                              0 banned cells among 176,637 components
``slvt-share``                304 of 63,089 cells SLVT, 0.48% (at most 35%); 196 of 61,752,
                              0.32%, in the frozen and the ECO database
``clock-report-938``          registers 318.5 ps mean and 27.4 ps spread at SS, macros
                              82.7 ps ahead of the mean register (integration notes, 11.2)
``check-floorplan-938``       pass: aspect, utilization, keep-outs, pin sides, macro
                              orientation, pin tracks, layers, scan chains
``scan-shift-938``            all 9 chains of the routed netlist shifted for 1,746 cycles
``check-views-938``           pass: 1,502 ports, 1,534 pin shapes, every pin in its place in
                              the 800 MHz ECO database; ``clk_core`` to ``dispatch_valid``
                              576.6 / 411.1 / 315.4 ps at SS / TT / FF
``margins-938``               below
``port-timing-938``           integration notes, Section 11.3
============================  ===============================================================

The new checks were each seen to fail on a planted input: the outline check on
a moved macro and a moved pin (``tests/cases/outline``), the SLVT count on a
layout with two SLVT cells of three (``tests/cases/slvt``), the SDC check on a
released file with one budget raised and on a table with the 800 MHz period
changed (``tests/cases/sdc``), and the port timing on a run folder without
timing tables.

Margins by class
----------------

``make margins-938`` on run 14, in ps (``func`` mode; the ``shift`` mode has
over 5.5 ns of setup in every class and the same hold):

=======================  ===========================  ========================
Class                    Setup SS / TT / FF           Hold SS / TT / FF
=======================  ===========================  ========================
Register to register     +141.0 / +401.2 / +541.7     +32.3 / +18.9 / +10.3
Input port to register   +186.3 / +260.8 / +301.4     +35.6 / +22.4 / +12.2
Register to output port  +208.4 / +282.6 / +325.5     +101.5 / +66.8 / +46.4
Macro read               (+586.7) / +712.5 / +723.0   +91.2 / +114.9 / +130.7
Macro write              +135.0 / +383.9 / +511.9     +125.5 / +61.9 / +26.3
Clock-gate enable        +103.2 / +201.4 / +251.7     +186.2 / +126.2 / +91.6
Register port crossing   +581.4 / +734.3 / +820.8     not checked
=======================  ===========================  ========================

Against the baseline of run 13, the macro write class gained 160 ps and the
clock-gate enable 113 ps, now the worst class, limited by the input
``load_valid`` into the load buffer's head gate. Hold is limited, as at
800 MHz, by scan-in links at FF (+10.3 ps), which the hold repair after
routing brings to 12 ps in the router's own timing.

A fault in the make targets
---------------------------

The first run of ``check-views-938`` rebuilt the 800 MHz ECO database: its pin
reference was the ECO's DEF, whose make rule, in the grade's setting, took the
grade's layout as the ECO's start and, on a second try, the grade's SDC. The
ECO's log showed it. The grade's views now hold their pins to the DEF that the
800 MHz ECO database's own whole sign-off run wrote, which no make rule
rebuilds, and the ECO was rebuilt from the 800 MHz layout by ``make eco``; its
DEF again equals the 800 MHz layout's byte for byte, with 0 instances changed.
The view check above is the run after that fix.
