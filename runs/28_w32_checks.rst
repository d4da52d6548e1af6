.. ============================================================================
.. 28_w32_checks.rst
.. Own checks, views and margins of the 32-warp derivative
.. ============================================================================

Run 28: own checks of the 32-warp derivative
============================================

The project's own checks ran on the 32-warp database of run 26, with the
parasitics of its sign-off run where they need them. Every one passed, as
listed below.

============================  ===============================================================
Check (make target)           Result
============================  ===============================================================
``check-floorplan-w32``       pass against the derivative's settings: core 143.424 x
                              200.880 um, aspect 1.401, utilization 64.96%, four macros in
                              their orientations with read fields facing the gaps, gaps of
                              32.856 um (0.024 um plus 684 M4 pitches), every macro pin on
                              its track, keep-outs, pin sides, tracks and spacing, east pins
                              2.0 um from both core corners, layers, 9 scan chains
``check-pin-order-w32``       1,506 signal pins, counted from the port list of the
                              synthesized netlist, keep their side, layer and order against
                              the 800 MHz ECO database with the four new warp bits; the east
                              pins span 196.9 um of the 203.0 um die (at least 95% asked)
``check-banned-w32``          0 banned cells among 135,549 components
``slvt-share``                391 of 60,993 cells SLVT, 0.64% (at most 35%)
``clock-report-w32``          registers 308.7 ps mean and 23.6 ps spread at SS, macros
                              94.2 ps ahead of the mean register (integration notes, 13.4)
``xcheck-w32``                no control output unknown for 181 cycles after reset, 3
                              dispatches
``scan-shift-w32``            all 9 chains of the routed netlist shifted for 1,750 cycles
``check-views-w32``           pass: 1,506 ports and 1,534 pin shapes, each in its place in
                              the database as its whole sign-off run wrote it;
                              ``clk_core`` to ``dispatch_valid`` 542.3 / 386.0 / 295.2 ps at
                              SS / TT / FF
``margins-w32``               below
``port-timing-w32``           integration notes, Section 13.5
============================  ===============================================================

The new checks were each seen to fail on a planted input: the floorplan check
on a 32-warp layout whose north macros stand half a pitch lower
(``bad_w32_gap``), on one whose bank 1 macro is turned so that its read field
faces the south edge (``bad_w32_read``) and on a compact layout held to the
derivative's targets (``tests/cases/floorplan``), the pin-order check on a
port list with a bit that has no pin (``tests/cases/pin_order/ports_wider.v``),
the released-netlist check on a sum with one digit changed, and the patch on a
frozen RTL with one context line changed and on an already patched copy
(``make w32-rtl-cases``).

Margins by class
----------------

``make margins-w32`` on run 26, in ps (``func`` mode; the ``shift`` mode has
over 5.4 ns of setup in every class and the same hold).

=======================  ===========================  ========================
Class                    Setup SS / TT / FF           Hold SS / TT / FF
=======================  ===========================  ========================
Register to register     +128.3 / +391.4 / +534.4     +30.2 / +19.3 / +10.2
Input port to register   +167.4 / +254.8 / +295.9     +39.4 / +25.0 / +16.3
Register to output port  +185.6 / +267.8 / +316.0     +102.7 / +68.9 / +49.0
Macro read               +805.0 / +799.8 / +796.0     +54.2 / +88.0 / +108.5
Macro write              +132.6 / +377.9 / +508.3     +103.0 / +52.0 / +22.2
Clock-gate enable        +74.2 / +177.0 / +231.1      +161.1 / +114.5 / +86.0
Register port crossing   +518.6 / +690.3 / +777.9     not checked
=======================  ===========================  ========================

Against the compact outline (run 21), the macro read class gained 167 ps,
because the pair mux left the read path, and the macro write class's hold at
FF rose from +8.4 to +22.2 ps, because the macros are clocked 94 ps ahead of
the mean register at SS against 38 ps. The clock-gate enable from
``load_valid`` is the worst class, 23 ps thinner than in the compact outline,
and the register class 7 ps thinner.

At the 800 MHz limits (``make margins-w32-800`` on run 27), setup at SS by
class is +312.3 ps (register to register), +251.4 ps (input port),
+269.6 ps (output port), +316.6 ps (macro write), +158.2 ps (clock-gate
enable, the worst) and +702.6 ps (register port crossing), and the macro read
keeps +989.0 ps. Hold is the same as at 937.5 MHz in every class.
