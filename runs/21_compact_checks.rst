.. ============================================================================
.. 21_compact_checks.rst
.. Own checks, views and margins of the compact outline
.. ============================================================================

Run 21: own checks of the compact outline
=========================================

The project's own checks ran on the compact database of run 19, with the
parasitics of its sign-off run where they need them. Every one passed, as
listed below.

============================  ===============================================================
Check (make target)           Result
============================  ===============================================================
``check-floorplan-compact``   pass against the compact settings: core 148.662 x 208.170 um,
                              aspect 1.400, utilization 64.95%, keep-outs, pin sides, pin
                              tracks and spacing, east pins from 2.0 um below the north core
                              edge to 2.0 um above the south one, macro orientation, layers,
                              9 scan chains
``check-pin-order-compact``   1,502 signal pins keep their side, layer and order against
                              the 800 MHz ECO database; the east pins span 204.2 um of the
                              210.3 um die (at least 95% asked)
``check-banned-compact``      0 banned cells among 140,225 components
``slvt-share``                323 of 63,017 cells SLVT, 0.51% (at most 35%)
``clock-report-compact``      registers 286.1 ps mean and 31.5 ps spread at SS, macros
                              38.1 ps ahead of the mean register (integration notes, 12.3)
``scan-shift-compact``        all 9 chains of the routed netlist shifted for 1,746 cycles
``check-views-compact``       pass: 1,502 ports and 1,530 pin shapes, each in its place in
                              the compact database as its whole sign-off run wrote it;
                              ``clk_core`` to ``dispatch_valid`` 399.6 / 289.8 / 225.8 ps at
                              SS / TT / FF
``margins-compact``           below
``port-timing-compact``       integration notes, Section 12.4
============================  ===============================================================

The new checks were each seen to fail on a planted input: the floorplan check
on a compact layout with its east pins packed north, on a compact layout in the
released core, with a gap in its east pins and with pins off their tracks
(``tests/cases/floorplan``), the pin-order check on swapped neighbours, a pin
on another side or layer, a missing pin and a squeezed east edge
(``tests/cases/pin_order``), and the routing usage on a guide with an unknown
layer and on a truncated one (``tests/cases/usage``).

Margins by class
----------------

``make margins-compact`` on run 19, in ps (``func`` mode; the ``shift`` mode
has over 5.5 ns of setup in every class and the same hold). A figure in
parentheses belongs to a class in which no endpoint has its worst path.

=======================  ===========================  ========================
Class                    Setup SS / TT / FF           Hold SS / TT / FF
=======================  ===========================  ========================
Register to register     +135.2 / +403.1 / +545.7     +30.8 / +18.9 / +10.7
Input port to register   +153.1 / +241.0 / +285.6     +31.8 / +20.6 / +12.9
Register to output port  +202.9 / +273.9 / +316.7     +105.6 / +71.3 / +50.6
Macro read               (+638.3) / +681.2 / +707.4   +135.6 / +148.8 / +156.7
Macro write              +146.8 / +390.5 / +523.5     +84.5 / +36.2 / +8.4
Clock-gate enable        +97.5 / +193.2 / +245.7      +169.6 / +120.3 / +90.8
Register port crossing   +416.7 / +615.6 / +731.1     not checked
=======================  ===========================  ========================

Against the 937.5 MHz grade (run 16), setup is within 6 ps in the worst class,
the clock-gate enable from ``load_valid``, and the macro write class gained
12 ps. Hold is limited by the macro write data at FF instead of a scan-in
link: the macros are clocked 38 ps ahead of the mean register at SS, against
83 ps in the grade, so a register whose clock gate brings it early is closer
to the macro's 55 ps hold time (run 19).

At the 800 MHz limits (``make margins-compact-800`` on run 20), setup at SS
by class is +319.2 ps (register to register), +237.1 ps (input port),
+286.9 ps (output port), +330.8 ps (macro write), +181.5 ps (clock-gate
enable, the worst) and +600.7 ps (register port crossing), and the macro read
keeps +822.3 ps. Hold is the same as at 937.5 MHz in every class.
