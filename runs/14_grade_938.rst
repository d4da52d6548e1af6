.. ============================================================================
.. 14_grade_938.rst
.. The 937.5 MHz grade from synthesis to sign-off
.. ============================================================================

Run 14: the 937.5 MHz grade
===========================

The grade was built from the RTL of release 1.0 with the flow as it stands,
at 1.066 ns and on the kit update (``make finish-938``, ``build/flow_938``),
and judged by a whole sign-off run of ``signoff/spree_oc_938.toml``
(``build/signoff/938``, with ``--record``). Nothing in the flow's settings
was changed for the grade: the same synthesis, density, margins, clock tree
and hold repair as at 800 MHz. The functional SDC is the grade's
(``constraints/spree_oc_938_func.sdc``).

Synthesis and placement
-----------------------

Synthesis at 1.066 ns on the update's Liberty gave 50,348 cells (50,333 at
800 MHz), with a worst slack of -216 ps on ideal clocks and fan-out wires
before any repair (-144 ps at 800 MHz). Placement with its repair gave
58,618 cells, 50.23% utilization and 0.18% SLVT, with no slew or load miss.
The worst setup path of each class of the placed design, in the ``func``
mode at SS with OCV, uncertainty, scan flops and clock gates, on wires
estimated from placement and ideal clocks (``scripts/placed_classes.tcl``,
since renamed ``scripts/path_classes.tcl``):

==================  ==========  =====  ======  =====================================================
Class               Slack       Cells  Fanout  Worst path
==================  ==========  =====  ======  =====================================================
Register            +171.0 ps   22     12      ``u_bank0.head_ptr[1]`` to collector 3's ``blocked[1]``
Input port          +210.8 ps   8      3       ``load_valid`` to ``u_load_buffer.fresh[0]``
Output port         +195.1 ps   5      5       ``u_load_buffer.load_ready`` to ``load_ready``
Macro read          +558.7 ps   4      1       bank 3's ``rd_out[37]`` to ``fill_data[37]``
Macro write         +198.7 ps   17     7       collector 1's ``read_index[6]`` to bank 2's ``addr_in[1]``
Clock-gate enable   +287.5 ps   5      3       ``load_valid`` to the load buffer's ``u_gate_head``
==================  ==========  =====  ======  =====================================================

The paths that run 10 named as the limiters (the grant path through a
collector's read index and the load buffer's bank fields, the macro's address
and ``ce_in``, a buffer head's clock-gate enable, and the read into
``fill_data``) are all there, and the tightest keeps 171 ps, over three
times the 53 ps (5% of the period) that the specification asks of placement
before routing. No layout means (more SLVT, sizing of the grant nodes, a
region for the grant logic, clock arrival of the scoreboard or the macros)
was therefore tried, and no RTL change was needed.

Pins
----

The first routed build let the pin placer place the north, south and west
pins, as the 800 MHz flow does. Its pins followed the new netlist:
``scripts/check_outline.py`` found 755 differences from the 800 MHz ECO
database, all in the order of the west and south pins, with die, rows and
macros equal. The floorplan stage of the grade now takes every signal pin's
layer and box from the pin order of the 800 MHz grade's own floorplan
(``flow/pins.tcl``). The rebuilt layout has 0 differences in die, 928 rows,
8 macros and 1,534 pin shapes, and its power grid equals the 800 MHz
database's wire for wire both ways (46,203 VDD and 46,226 VSS wires and
vias). Placement and routing of the logic were nearly the same with either
pin set (placed +160.6 and +171.0 ps, routed +124.7 and +101.0 ps in the
flow's own timing).

Routing and hold
----------------

The routed layout had no overflow and no router violation. The hold repair
after routing put 453 delay cells ahead of endpoints below its targets at FF
(574 at 800 MHz), with no endpoint held back for setup. The final layout has
63,089 cells (61,752 at 800 MHz), 51.28% utilization and 0.48% SLVT, and the
flow's own timing read +101.0 ps of setup and +12.0 ps of hold.

Sign-off
--------

``signoff run signoff/spree_oc_938.toml`` gave **SIGNOFF PASS**: 29 checks
passed, and antenna, rebuilt, levels, faults and record had nothing to judge
(the record was written by this run). The main figures:

====================================  ===================  =======================
Figure                                937.5 MHz grade      800 MHz ECO (run 11)
====================================  ===================  =======================
Setup at SS, ``func``                 +103.2 ps            +151.2 ps
Worst setup path                      ``load_valid`` to    a clock-gate enable
                                      ``u_gate_head`` ENA
Output setup at SS                    +208.4 ps            n.r.
Hold at FF, both modes                +10.3 ps (scan-in    +10.4 ps
                                      link in bank 3)
Clock skew at SS (sign-off)           25.1 ps              30.4 ps
Port register skew at SS, limit 53.3  11.9 ps              17.0 ps
Power, workload at TT                 69.78 mW             58.96 mW
of which leakage                      1.11 mW              1.10 mW
of which macros (3.52 / 3 mW each)    49.63 mW             42.47 mW
Static drop, worst rail (VSS)         1.04%, 7.29 mV       0.86%, 6.03 mV
Placed cells (sign-off's count)       63,089               61,752
Standard-cell area                    8,911.9 um2          8,716.5 um2
Dispatch rate, latency                0.7516, 6 cycles     0.7478, 6 cycles
Die area (goal at most 42,770)        42,769 um2           42,769 um2
Frozen ports, pins, pin order,        0 changes            --
outline against the 800 MHz ECO
====================================  ===================  =======================

n.r. marks a figure that run 11's record does not hold. The bench runs at
the sign-off period, so the rate and the cycle counts differ slightly from
800 MHz, where ``clk_cfg`` is a smaller multiple of the core clock.

The static drop is judged at the workload's power at 1.066 ns, with 3.52 mW
for each macro; both rails pass the 3% limit with two thirds of it to spare.
The leakage is at TT, sign-off's power corner.

The routed layout is shown below. It keeps the macro columns and pins of the
800 MHz grade, with the logic channel between the columns.

.. image:: spree_oc_938_routed.png
   :alt: Routed layout of run 14, the 937.5 MHz grade: the same macro columns and pins, logic channel between
   :width: 260px

The project's own checks on the grade, and its views, are recorded in
run 16.
