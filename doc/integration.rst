================================
Spree-OC Integration Notes
================================

1. Block
========

Spree-OC is the register-file and operand-collector partition of the shader
core. It is delivered as one hard macro, ``spree_oc``, on ASAP7, and the GPU
places it 48 times (twelve cores of four partitions). Its function, floorplan
and sizes are given in the Spree-OC specification, and its behaviour at the
ports in the Spree-OC interface specification. These notes give what the
integrator of the shader core needs in addition.

The delivered database is the one after the foundry's kit update, applied as an
ECO to the frozen routed design (Section 10). The ECO changed no instance, so
the ECO database holds the frozen layout, timed with the kit update's Liberty
and extraction rules. Its figures come from the whole sign-off run of the ECO
database, and the hold figures of Section 8 from that of the frozen layout,
whose input hold the ECO's exceeds by up to 0.9 ps. No figure in these notes
replaces the sign-off report.

Every delivered layout is built from the RTL of commit ``3fb9b21`` and was
judged by the whole sign-off runs of run 44 of the run records, in which
every budget of every layout passes. The figures of these notes are run 44's,
from its sign-off reports as its run record and ``runs/signoff.csv`` keep
them. A figure that run 44 did not measure, or whose report its record does
not keep, is not given: the place where it would stand says so and names
the project's script that measures it on the delivered database. A top built
or timed against an earlier release must balance its clock tree and time
again (Section 4).

2. Hand-off views
=================

The views below are built from the ECO database, with the kit update's
Liberty and extraction rules.

===============  ==============================================================
View             Content
===============  ==============================================================
GDS              full layout of the block, macros merged
LEF abstract     outline, pins with their layers and shapes, M7 supply pins,
                 obstructions on the routing layers of the block
Liberty          timing model of the ports, one file per corner: SS (0.63 V,
                 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
Netlist          Verilog of the routed block, scan chains included
SPEF             parasitics of the routed block, one file per corner
SDC              the block's constraints for the ``func`` and ``shift`` modes
Pin order        side, order, layer and shape of each pin (Section 3)
Source record    the database and extraction rules that the set was built
                 from, with their SHA-256 sums
===============  ==============================================================

Each corner's timing model is written in a session of its own, with only that
corner's Liberty loaded, from the functional constraints without the outside
driver. A model written with several corners loaded carries the slow
clock-to-output at every corner, which hides hold misses at the top, and a
driving cell on the clock port would add its delay to every arc. Every port is
registered at the boundary, so the model's arcs end or start at port registers
and do not pass through the register file macros. Path exceptions given with
``-to`` or ``-through`` are left out of the model, which can make it tighter
but not looser. A top level timed with the Liberty model alone does not see the
paths inside the block. For flat timing, read the netlist with its SPEF under
the instance path of each copy.

2.1 View files
--------------

``make views`` writes the views, and ``make check-views`` checks them. The
make variable ``VIEWS_SOURCE`` selects the source. Its default is ``eco`` as
soon as the ECO database exists, and ``frozen`` before. The sources are listed
below.

==========  ==========================  ==========================  ==================================
Source      Database                    Liberty                     Extraction rules
==========  ==========================  ==========================  ==================================
``eco``     ECO database                the kit update's, without   the kit update's, with M2 to M5
                                        the banned cells            capacitance raised by 10%
``frozen``  frozen routed design        the installed kit's         the installed kit's
``938``     routed design of the        the kit update's, without   the kit update's, with M2 to M5
            937.5 MHz grade             the banned cells            capacitance raised by 10%
==========  ==========================  ==========================  ==================================

The views go to ``build/views/eco``, ``build/views/frozen`` or
``build/views/938`` (``make views-938``, ``make check-views-938``), or to the
folder that ``VIEWS_OUT`` names. The views of the 937.5 MHz grade are written
with its own constraints, and their pins are held to those of the ECO
database (Section 11). The router writes every view from the routed
database, in one session for the abstract, the netlists and the constraints,
and in one further session for each corner. The GDS is the merged layout of
the database, copied unchanged, and the pin order is read from the DEF written
with the database. The files are listed below.

=========================  ==================  ====================================
File                       Corner              Content
=========================  ==================  ====================================
``spree_oc.gds``           none                full layout, macros merged
``spree_oc.lef``           none                abstract with M7 supply pins and
                                               M1 to M7 closed over the die
``spree_oc.v``             none                netlist without fill, decap and
                                               tap cells
``spree_oc_pg.v``          none                netlist of every cell with its
                                               supply connections
``spree_oc_func.sdc``      SS                  functional constraints as read on
                                               the routed block
``spree_oc_shift.sdc``     SS                  scan shift constraints as read on
                                               the routed block
``spree_oc_SS.spef``       SS                  extracted parasitics
``spree_oc_TT.spef``       TT                  extracted parasitics
``spree_oc_FF.spef``       FF                  extracted parasitics
``spree_oc_SS.lib``        SS (0.63 V, 100 C)  timing model
``spree_oc_TT.lib``        TT (0.70 V, 25 C)   timing model
``spree_oc_FF.lib``        FF (0.77 V, 0 C)    timing model
``spree_oc_pins.txt``      none                pin order
``spree_oc_source.txt``    none                source, Liberty folder and the
                                               sums of database, DEF, GDS and
                                               extraction rules
=========================  ==================  ====================================

The constraints are written after the project's constraints of each mode have
been read at SS, so each port budget names the register clock pin that the
extracted clock tree gives as its reference. They keep the outside driver.
The extraction rules have a single interconnect corner, so the three SPEF files
differ only in rounding. Each is the file that its corner's model was timed
with.

The check requires every file to be present and not empty. The netlist must
have the ports of the RTL top, and the abstract, each timing model and the pin
order must have exactly the netlist's ports. The abstract must be the size of
the die, its supply pins must be on M7, and each pin shape of the pin order
must match the abstract's. ``clk_core`` and ``clk_cfg`` must be clock pins of
each model, each model must carry its own corner's voltage, and the delay from
``clk_core`` to ``dispatch_valid`` must fall from SS to TT to FF, which fails a
model written with several corners loaded. Every pin must keep the side, order,
layer and shape that it has in the frozen design. The source record must name
the source that was asked for, and the files that it lists must still have
their recorded sums, so a set built from an older database fails.

3. Pin order
============

The pins are placed by side, as listed below.

======  ===================================================  =====  =====
Side    Ports                                                Pins   Layer
======  ===================================================  =====  =====
North   ``issue_*``, with ``clk_core`` and ``rst_core_n``    73     M5
        at the centre
East    ``dispatch_*``, ``alu_wb_*``                         1,095  M6
South   ``load_*``                                           275    M5
West    ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``, ``scan_*``    59     M6
======  ===================================================  =====  =====

The east pins are in lane order along the whole edge, north to south. The
control fields of the dispatch and ALU writeback interfaces come first. Then
each lane follows, lane 0 first. Within a lane, the two mask bits of the lane
come first, and then bit by bit the three dispatched sources and the ALU
writeback word, so that bit j of lane k of all four 256-bit buses lies in one
short stretch of the edge. The lanes of the shader core should be placed in
the same order to the east of the block, which keeps the 130 wires of each
lane straight. Lane k is bits 32k+31:32k of each bus.

The north, south and west pins lie over the logic channel and between the west
macros, where the top level can reach them on M5 and M6. The pin order is
frozen with the floorplan and is not changed by the ECO.

The pin order file has one row for each pin shape, 1,502 signal pins and the
32 M7 supply straps. Its columns are listed below.

=============  ================================================================
Column         Content
=============  ================================================================
side           ``north``, ``east``, ``south`` or ``west`` for the edge that the
               shape touches, ``supply`` for the M7 straps
order          position on the side, counted from 1, west to east on the north
               and south sides and on the straps, north to south on the east
               and west sides
pin            port name, bus bits as ``name[bit]``
direction      ``input``, ``output`` or ``inout``
layer          metal layer of the shape
x0 y0 x1 y1    the shape's corners in um, from the die's lower left corner
=============  ================================================================

4. Clocking
===========

The two clocks are listed below.

=============  ==========  ===================================================
Clock          Period      Source and relation
=============  ==========  ===================================================
``clk_core``   1.25 ns     locked 1:1 to the LPDDR5-6400 command clock
                           (800 MHz), synchronous with the scheduler, the
                           lanes, the ALU bus and the load/store unit
``clk_cfg``    10 ns       100 MHz, asynchronous to ``clk_core``, with the
                           register port crossing inside the block
=============  ==========  ===================================================

Each clock enters at one pin and has its own tree inside the block. The
register file macros are clocked from an early tap of the ``clk_core`` tree,
which lets their inputs meet the macros' hold time without delay buffers (the
Spree-OC specification, Section 8). The clock arrival at the block's sinks,
counted from the clock pin, is measured by the clock report
(``scripts/clock_report.tcl``, ``make clock-report``) on the parasitics of a
whole sign-off run. In run 44 it gave, for the 800 MHz layout on the installed
kit's Liberty at SS, the figures below over the 12,940 registers on
``clk_core``. The ECO database holds the same layout and clock tree, timed
with the kit update's Liberty and extraction rules, and sign-off gives its
clock skew at SS.

=================================  ===================  ===========
Figure at SS                       Layout               Run 44
=================================  ===================  ===========
Mean register latency, clk_core    800 MHz, installed   303.1 ps
Skew over the registers            800 MHz, installed   33.9 ps
Clock skew in sign-off's report    ECO                  31.5 ps
=================================  ===================  ===========

The ECO database's own clock arrival, the arrival at TT and FF, and the
arrival at the macros and on ``clk_cfg`` were not measured on the delivered
layout: run 44's record keeps only the figures above. The clock report on
the ECO run's parasitics, with that run's Liberty at each corner, gives them.

The port budgets of the Spree-OC specification, Section 14, count from the
mean clock arrival at the block's registers. The top-level tree must reach the
block's ``clk_core`` pin ahead of the neighbours' registers by the block's
mean register latency at each corner (303.1 ps at SS on the installed kit's
Liberty, and the ECO run's figure for the ECO database), so that the
block's registers are clocked together with the neighbours' registers that
talk to it. The macros are clocked from an earlier tap, which arrives ahead
of the mean register. That tap is internal to the block, needs no pin or
balancing at the top, and must never be taken as the block's latency. A top
balanced to the macros' arrival would clock its own launching registers that
much early and miss hold at the block's inputs by far more than their slack
(Section 8).

``clk_cfg`` has a small tree of 32 registers and needs balancing only against
the register-port requester. The clock uncertainty is 35 ps for setup and 10
ps for hold. In scan shift both clocks run at 10 ns with ``scan_en`` high.
Both clocks must run while their resets are asserted, because the flops reset
synchronously.

5. Power
========

The supply pins are the block's M7 straps, listed below. M8 and M9 belong to
the chip.

======  =====  ======  =========  ============  ========  =================
Net     Layer  Straps  Width      First strap   Pitch     Extent in y
======  =====  ======  =========  ============  ========  =================
VDD     M7     16      0.544 um   x = 3.608 um  10.8 um   1.071 to 251.649 um
VSS     M7     16      0.544 um   x = 2.808 um  10.8 um   1.071 to 251.649 um
======  =====  ======  =========  ============  ========  =================

The first strap column gives the left edge of the westernmost strap. The
straps are vertical and run the height of the core. The chip's grid must
connect to every M7 strap from M8 straps that cross it.

The specification's static drop limit of 3% of the supply covers the whole
path from the chip's supply to the cells, so it is shared between the levels.
The block's share is its own drop, measured with all M7 supply pins held at
the supply and 3 mW added for each register file macro. The signed-off ECO
database dropped 0.82% (5.74 mV at 0.70 V) at 59.21 mW of workload power in
sign-off's report (run 44). The chip's share is what remains, as listed below.

=======================================  ===========  ==========
Part of the drop                         Share        At 0.70 V
=======================================  ===========  ==========
Block, from the M7 pins to the cells     0.82%        5.74 mV
Chip, from its supply to the M7 pins     2.18%        15.26 mV
**Total, the specification's limit**     **3%**       **21 mV**
=======================================  ===========  ==========

The chip's share includes the drop along each M7 strap between the M8 straps
that feed it, because the block's figure takes every M7 strap as fed along its
whole length.

The macro power of each database is made of two parts. The specification adds
a fixed figure for each macro (3 mW for a 64x256 at 800 MHz, 3.52 mW at
937.5 MHz, and for a 256x256 its bank's two 64x256 figures, 6 mW and
7.04 mW). The macro Liberty adds its own clock and access energy on the
workload run, which is the same for a clock edge of either macro and is a
placeholder. The parts, from the whole sign-off runs of run 44 at TT, are
listed below. Sign-off reports the workload power and the standard cells'
share of it, so the macro power is their difference, good to 0.01 mW, and
the Liberty's own part is what remains of it after the added figure.

===========================  ==========  ======  ================  ===============  ============
Database                     Clock       Macros  Added figure      Liberty's own    Macro power
===========================  ==========  ======  ================  ===============  ============
Frozen, 800 MHz              1.25 ns     8       8 x 3 = 24.00     18.46 mW         42.46 mW
ECO                          1.25 ns     8       24.00 mW          18.47 mW         42.47 mW
937.5 MHz grade              1.066 ns    8       8 x 3.52 = 28.16  21.48 mW         49.64 mW
Same, 800 MHz limits         1.25 ns     8       24.00 mW          18.46 mW         42.46 mW
Compact outline              1.066 ns    8       28.16 mW          21.48 mW         49.64 mW
Same, 800 MHz limits         1.25 ns     8       24.00 mW          18.47 mW         42.47 mW
32-warp derivative           1.066 ns    4       4 x 7.04 = 28.16  10.84 mW         39.00 mW
Same, 800 MHz limits         1.25 ns     4       4 x 6 = 24.00     9.32 mW          33.32 mW
Low-power layout             1.066 ns    8       28.16 mW          21.48 mW         49.64 mW
Same, 800 MHz limits         1.25 ns     8       24.00 mW          18.47 mW         42.47 mW
===========================  ==========  ======  ================  ===============  ============

The added figures are in mW. Every database adds the same total for its
clock, so the derivative's lower macro power comes from the Liberty's part
alone, which counts four macros instead of eight.

6. Resets and the neighbours
============================

6.1 Reset pins
--------------

``rst_core_n`` and ``rst_cfg_n`` are active low and asynchronous at the pins.
Each is synchronized inside the block, and no reset synchronizer is needed at
the top. Each must be held low for at least 3 rising edges of every clock that
it is synchronized to. For ``rst_core_n`` that is 3 cycles of ``clk_core``,
and for ``rst_cfg_n`` 3 cycles of ``clk_cfg``, which also cover 3 edges of
``clk_core``. The reset of each domain alone, its timing at the ports and the
first transfer after it are given in the Spree-OC interface specification,
Section 7.

A core reset drops all instructions and writes in flight. ALU results are
ignored during the reset and for 4 cycles after it, because only results of
dropped instructions can arrive then. After the reset the scheduler restarts
with nothing outstanding. A register port reset alone does not disturb the
core.

6.2 Rules of the neighbours
---------------------------

The block relies on the rules below, in operation and at a reset. The Spree-OC
interface specification, Sections 5 and 7, states them in full.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Neighbour
     - In operation
     - At a reset
   * - Scheduler
     - No instruction is issued that reads or writes a register whose earlier
       write has not yet had its handshake at the ports. A breach corrupts
       only the registers involved.
     - After a core reset it restarts with nothing outstanding, and issues
       nothing until the load/store unit has cancelled or drained its loads.
   * - ALU
     - Every dispatched instruction with ``dst_valid`` and ``dst_alu`` returns
       exactly one ``alu_wb_valid``, 4 cycles after its dispatch handshake,
       with its warp, destination and mask, a zero mask included. No other
       result is given.
     - The fixed latency brings every result that is still due when a core
       reset begins into the window in which the block ignores the bus
       (cycles A-1 to R+3 of the Spree-OC interface specification, Section
       7.1). A missing result keeps its write credit until the next core
       reset.
   * - Load/store unit
     - Each load is returned on the load port with its register and mask.
       The block writes the returns in handshake order and does not match
       them with dispatched instructions.
     - Every load dispatched before a core reset is cancelled, or drained on
       the load port, before the scheduler issues again.
   * - Register requester
     - The 4-phase handshake of the register port, with the address and data
       held from the request until the acknowledge.
     - It is reset by ``rst_cfg_n``, drops ``cfg_req`` and ignores ``cfg_ack``
       while in reset.
   * - Reset source
     - Both clocks run.
     - Each reset is held low for 3 rising edges of every clock that it is
       synchronized to, with those clocks running.

7. Outputs
==========

Every functional output is driven from a flop, and the output budgets of the
Spree-OC specification, Section 14, leave the rest of each cycle to the top.
Each output has a minimum delay of 0, so the top's hold at its own capturing
registers rests on the block's clock-to-output and the top's wire, which the
Liberty models give.

8. Hold at the inputs
=====================

The port budgets give every input a minimum delay of 0, counted from the mean
register clock arrival of Section 4. The top must meet that at every corner,
so no input may change before the mean clock arrival at the block's registers.
The hold slack of the block's input paths on top of that minimum is the
block's margin for the difference between the top's timing and the block's
own, and it is not there for the top to spend. A top timed with the Liberty
models sees the same checks as hold constraints on the input pins, against
``clk_core`` or ``clk_cfg`` at the pin.

The worst hold slack of each input group was not measured on the delivered
layouts: the port timing by group (``scripts/port_timing.py``,
``make port-timing`` on a whole run's folder) was not run in run 44. Sign-off's
worst hold slack over every path of the block, at SS and FF and in both
modes, is +9.7 ps in the frozen layout and +10.6 ps in the ECO database
(run 44), so no input path of either holds less.

The resets have no hold check, because they are asynchronous and
synchronized inside the block, and ``scan_en`` is held constant in both
modes.

9. Scan
=======

The block has full scan in 9 chains. Chains 0 to 7 are on ``clk_core`` and
chain 8 on ``clk_cfg``, on ``scan_in[8:0]`` and ``scan_out[8:0]``. ``scan_en``
selects shift for all chains and opens all clock gates. It must be 0 in
functional mode, where ``scan_in`` is not used. The chains shift at 100 MHz.
In the frozen layout, chains 0 to 7 hold 1,617 or 1,618 flops each and
chain 8 holds the 32 ``clk_cfg`` registers, so a full load takes 1,618 shift
cycles. The delivered netlist gives the final lengths. The register file
macros are not on the chains.
Their enables (``ce_in`` and ``we_in``) are not blocked in shift, so the
register file is not kept through a shift and holds no defined contents after
it.

``scan_en`` is held constant in both modes of the block's constraints, so its
change is not timed. The top must switch it while both clocks are stopped. Each
``scan_out`` is driven by the last flop of its chain, and each ``scan_in``
needs the minimum delay of Section 8 in shift mode.

10. Kit update
==============

After the first sign-off, the foundry's late kit update bans every SLVT flop
and latch and the lowest drive of each AOI and OAI family, and raises the wire
capacitance of M2 to M5 by 10%. The update is built by script from the
installed kit and applied as an ECO to the frozen routed database. The ECO
keeps the macros, pins and power grid in place and changes at most 4% of the
instances.

The ECO delivers:

* the views of Section 2, rebuilt from the ECO database, with the timing
  models and SPEF on the kit update's Liberty and raised capacitance
* the LEF abstract and pin order, with every pin where the frozen design has
  it, which ``make check-views`` compares
* the count of banned cells, which must be zero
* the share of changed instances, at most 4%
* the sign-off report of the ECO database, at every corner and in both modes

The frozen flow already keeps the banned cells out (the Spree-OC
specification, Section 15), so the ECO is expected to change cells only for
timing repair. The counts above come from the ECO's sign-off run.

11. Speed grade of 937.5 MHz
============================

11.1 One layout for both parts
------------------------------

The GPU's faster part runs ``clk_core`` at 937.5 MHz, locked 1:1 to the
command clock of a 7500 MT/s LPDDR5X interface, and signs the block off at
1.066 ns (the Spree-OC specification, Section 18). The grade's database is
built on the kit update from synthesis on, in the outline of the ECO database
and with its pins: die, rows, macro places, every pin's side, order, layer
and shape, and the power grid are the same wire for wire, which the project's
outline and grid checks and sign-off's frozen check show. The GPU's
floorplan therefore does not change between the parts.

The grade's database was judged twice by whole sign-off runs: at its own
limits, and at the 800 MHz limits with the kit update's corners (run 44 of
the run records). Both passed, so the one database serves both parts. The
figures below are from run 44 at the grade's limits unless they say
otherwise. The ECO database of Sections 2 to 10 stays signed off for the
800 MHz part.

11.2 Clocking
-------------

The clock arrival at the block's sinks in the grade's database was not
measured on the delivered layout. The grade's clock report
(``make clock-report-938``) ran in run 44's own checks and found the
registers of each clock, but run 44's record does not keep its figures.
Sign-off timed every path on the grade's own tree: the worst setup slack at SS
is +99.4 ps at 1.066 ns and +183.4 ps at the 800 MHz limits, and the worst
hold slack +10.3 ps.

The top's tree must reach the ``clk_core`` pin ahead of the neighbours'
registers by the block's mean register latency at each corner, which the
grade's clock report gives; a top that takes this database in its 800 MHz
part balances to the same figures. As in Section 4, the macros' earlier tap
is internal to the block.

11.3 Port timing
----------------

Each core-clock port keeps its share of the period: issue 427 ps, ALU
writeback 533 ps, load return 580 ps and dispatch 478 ps, counted from the
mean register clock arrival, with minimum delays of 0. The register port and
the shift mode keep their budgets. The worst slack of each port group was not
measured on the delivered layout: the port timing by group
(``make port-timing-938``) was not run in run 44. Sign-off's worst slack over
every path, +99.4 ps of setup at SS and +10.3 ps of hold, bounds every
group from below, and the hold at the inputs is the block's margin for the
difference between the top's timing and its own, as in Section 8, not there
for the top to spend.

11.4 Power and drop
-------------------

On the workload run at 1.066 ns, the grade's database takes 69.38 mW at TT,
of which 49.64 mW is the macros, with 3.52 mW for each macro at this clock
(run 44; its leakage was not kept). The ECO database takes 59.21 mW at
800 MHz. The static drop of the grade in sign-off's report is 0.96% (6.72 mV
at 0.70 V), so the chip's share of the 3% limit at this grade is 2.04%
(14.28 mV). The supply pins and straps are those of Section 5.

11.5 Views
----------

``make views-938`` writes the views of Section 2.1 from the grade's database
into ``build/views/938``, with its own functional constraints, and
``make check-views-938`` checks them as in Section 2.1, with every pin held to
its place in the ECO database. The check passed in run 44, so the delay from
``clk_core`` to ``dispatch_valid`` falls from SS to TT to FF; its value in
these views was not kept.

12. Compact outline
===================

12.1 One compact layout for both parts
--------------------------------------

The compact database is the same block in a die of 150.822 x 210.330 um,
31,722 um2 against the released 42,769 um2 (the Spree-OC specification,
Section 19). It is built on the kit update at 1.066 ns, and whole sign-off
runs passed it at the 937.5 MHz limits with the block's 1.5% drop share
and at the 800 MHz limits (run 44 of the run records). The one
database therefore serves both parts of the GPU. Its ports, their sides and
their order along each side are those of Sections 3 and 11, which sign-off's
frozen check and the project's pin-order check show. The pin positions, the
supply straps and the views are its own. The figures below are from run 44
unless they name another run.

12.2 Outline and pins
---------------------

The core is 148.662 x 208.170 um, 1.08 um inside the die on each side. The
macro columns stand against the west and east core edges as in the released
outline, with the gap between each column's banks from y = 94.752 to
115.560 um. The pins of each side lie in the spans listed below, in um from the
die's lower left corner.

======  ======================================  =====  =====  =====================
Side    Ports                                   Pins   Layer  Span along the side
======  ======================================  =====  =====  =====================
North   ``issue_*``, ``clk_core`` and           73     M5     x = 57.708 to 108.732
        ``rst_core_n`` at the centre
East    ``dispatch_*``, ``alu_wb_*``            1,095  M6     y = 207.248 to 3.088
South   ``load_*``                              275    M5     x = 60.828 to 101.484
West    ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``,  59     M6     y = 113.552 to 96.784
        ``scan_*``
======  ======================================  =====  =====  =====================

The east pins keep the lane order of Section 3 at a step of about 0.187 um
(2.9 M6 tracks) over the whole edge, so a lane of 130 wires takes about 24 um
of the edge instead of 25 um in the released outline. The pin order file of
the compact database, in the format of Section 3, is written with its views
(``spree_oc_pins.txt``) and has 1,502 signal pins and 28 M7 supply straps.

12.3 Clocking
-------------

The compact layout's clock report (``make clock-report-compact``) on the
parasitics of its whole run at 1.066 ns gives, in run 44, a skew of 27.8 ps
over the 12,940 registers on ``clk_core`` and 12.0 ps over the 8 macros at
SS. Its mean latencies, the arrival at TT and FF and the arrival on
``clk_cfg`` (32 registers) were not kept in run 44's record, so they are not
given here; the same report gives them on the delivered database.

The top's tree must reach the ``clk_core`` pin ahead of the neighbours'
registers by the block's mean register latency at each corner, which that
report gives. The compact tree spans a smaller die than the released one, so
a top that changes from the released database to the compact one must
balance its tree again.

12.4 Port timing
----------------

The port budgets are those of Section 11.3 at 937.5 MHz and those of the
Spree-OC specification, Section 14, at 800 MHz, counted from the mean register
clock arrival. The worst slack of each port group was not measured on the
delivered layout: the port timing by group (``make port-timing-compact`` on
its two whole runs) was not run in run 44. Sign-off's worst slack over every
path bounds every group from below: +80.1 ps of setup at SS at 937.5 MHz,
+175.4 ps at 800 MHz, and +10.7 ps of hold at both. Hold at an input is the
same at both clocks, because the minimum input delays are 0 and count from
the same clock arrival.

12.5 Power and drop
-------------------

On the workload run, the compact database takes 68.75 mW at TT at 1.066 ns, of
which 1.10 mW is leakage and 49.64 mW the macros (3.52 mW each), and
58.72 mW at 1.25 ns, of which 42.47 mW is the macros (3 mW each) (run 44).

The block's share of the 3% static drop limit is fixed at 1.5% of the supply
on each rail, and the chip keeps the other 1.5%, from its supply to the
block's M7 pins. The shares and the measured drop are listed below.

=======================================  ===========  ==========  ==========================
Part of the drop                         Share        At 0.70 V   Measured
=======================================  ===========  ==========  ==========================
Block, from the M7 pins to the cells     1.5%         10.5 mV     0.59% (4.13 mV) at
                                                                  937.5 MHz (run 44)
Chip, from its supply to the M7 pins     1.5%         10.5 mV     the chip's own design
**Total, the specification's limit**     **3%**       **21 mV**
=======================================  ===========  ==========  ==========================

The measured drop is sign-off's figure, the worse of the two rails; run 44's
record does not keep each rail's. At 800 MHz the block drops 0.50%. The chip must hold
its own share to 1.5% even where the block drops less, because the block's
figure is a limit that a later change of the block may use.

The supply pins are the block's M7 straps, listed below. The straps are
vertical and run the height of the core. The chip's grid must connect to
every M7 strap from M8 straps that cross it.

======  =====  ======  =========  ============  ========  =================
Net     Layer  Straps  Width      First strap   Pitch     Extent in y
======  =====  ======  =========  ============  ========  =================
VDD     M7     14      0.544 um   x = 3.608 um  10.8 um   1.071 to 209.259 um
VSS     M7     14      0.544 um   x = 2.808 um  10.8 um   1.071 to 209.259 um
======  =====  ======  =========  ============  ========  =================

12.6 Views
----------

``make views-compact`` writes the views of Section 2.1 from the compact
database into ``build/views/compact``, with the 937.5 MHz functional
constraints, and ``make check-views-compact`` checks them, with every pin
held to its place in the compact database as its whole sign-off run wrote it.
The check passed in run 44, so the delay from ``clk_core`` to
``dispatch_valid`` in these views falls from SS to TT to FF; its value was
not kept in run 44's record.

13. 32-warp derivative
======================

13.1 One layout for both parts
------------------------------

The 32-warp database holds 32 warps in four 256x256 macros (the Spree-OC
specification, Section 20) in a die of 145.584 x 203.040 um, 29,559 um2. It
is built on the kit update at 1.066 ns, with spare cell islands in its base
layers (Section 13.8), and whole sign-off runs passed it at the 937.5 MHz
limits and at the 800 MHz limits (run 44 of the run records), each with the
block's 1.5% drop share. The one database therefore serves both parts of the
GPU. Its top is ``spree_oc_w32``, and its views, from ``make views-w32`` into
``build/views/w32``, carry that name. The figures below are from run 44
unless they name another run.
Release 1.3's 32-warp database (runs 26 and 27) had no spares and the same
ports, pins and outline.

13.2 Ports
----------

The ports that differ from ``spree_oc`` are the four warp fields, which are
5 bits wide instead of 4, as listed below. All other ports, their clocks,
budgets and rules are those of ``spree_oc`` (the Spree-OC interface
specification, Section 8).

=================  =====  ==============  =================  ==========
Port               Dir    ``spree_oc``    ``spree_oc_w32``   Side
=================  =====  ==============  =================  ==========
``issue_warp``     in     [3:0]           [4:0]              north
``dispatch_warp``  out    [3:0]           [4:0]              east
``alu_wb_warp``    in     [3:0]           [4:0]              east
``load_warp``      in     [3:0]           [4:0]              south
=================  =====  ==============  =================  ==========

A top that connects the released block's 4-bit fields to the derivative must
tie bit 4 low, and then holds 16 warps.

13.3 Outline and pins
---------------------

The core is 143.424 x 200.880 um, 1.08 um inside the die on each side. The
macro columns stand against the west and east core edges, with a gap of
32.856 um between the two macros of each column, from y = 85.080 to
117.936 um. Every signal pin keeps its side, layer and order from the 800 MHz
pin order, and each new warp bit stands right after bit 3 of its field. The
pins of each side lie in the spans listed below, in um from the die's lower
left corner.

======  ======================================  =====  =====  =====================
Side    Ports                                   Pins   Layer  Span along the side
======  ======================================  =====  =====  =====================
North   ``issue_*``, ``clk_core`` and           74     M5     x = 56.220 to 104.028
        ``rst_core_n`` at the centre
East    ``dispatch_*``, ``alu_wb_*``            1,097  M6     y = 199.952 to 3.088
South   ``load_*``                              276    M5     x = 59.148 to 97.692
West    ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``,  59     M6     y = 115.920 to 87.120
        ``scan_*``
======  ======================================  =====  =====  =====================

The east pins keep the lane order of Section 3 at a step of about 0.180 um
(2.8 M6 tracks) over the whole edge. The pin order file of the database, in
the format of Section 3, is written with its views (``spree_oc_w32_pins.txt``)
and has 1,506 signal pins and 28 M7 supply straps.

13.4 Clocking
-------------

The 32-warp clock report (``make clock-report-w32``) on the parasitics of the
whole run at 1.066 ns gives, in run 44, the figures below at SS. The register
counts include the 43 spare registers.

=================================  ===========
Figure at SS                       Run 44
=================================  ===========
Registers on clk_core              13,015
Mean register latency, clk_core    292.0 ps
Skew over the registers            31.1 ps
Skew over the 4 macros             1.9 ps
Registers on clk_cfg               35
=================================  ===========

The arrival at TT and FF, the macros' and ``clk_cfg``'s latencies were not
kept in run 44's record, so they are not given here; the same report gives
them on the delivered database.

The top's tree must reach the ``clk_core`` pin ahead of the neighbours'
registers by the block's mean register latency: 292.0 ps at SS, and at TT
and FF the report's figures. The spare registers of the register port's
islands give ``clk_cfg`` a buffered tree. A top that changes from the
released, compact or release 1.3 database to this one must balance its trees
again.

13.5 Port timing
----------------

The port budgets are those of Section 11.3 at 937.5 MHz and those of the
Spree-OC specification, Section 14, at 800 MHz, counted from the mean register
clock arrival. The worst slack of each port group was not measured on the
delivered layout: the port timing by group (``make port-timing-w32``) was not
run in run 44. Sign-off's worst slack over every path bounds every group
from below: +68.9 ps of setup at SS at 937.5 MHz, +162.9 ps at 800 MHz, and
+9.4 ps of hold at both. Hold at an input is the same at both clocks, because
the minimum input delays are 0 and count from the same clock arrival.

13.6 Power and drop
-------------------

On the workload run, the 32-warp database takes 56.81 mW at TT at 1.066 ns,
of which 0.59 mW is leakage and 39.00 mW the macros, and 48.58 mW at
1.25 ns, of which 33.32 mW is the macros (run 44). The spare registers take
clock power like any register, and the other spares do not switch. Section 5
gives what each macro figure is made of.

The block's share of the 3% static drop limit is 1.5% of the supply on each
rail, as for the compact outline, and the chip keeps the other 1.5%. The
shares and the measured drop are listed below.

=======================================  ===========  ==========  ==========================
Part of the drop                         Share        At 0.70 V   Measured
=======================================  ===========  ==========  ==========================
Block, from the M7 pins to the cells     1.5%         10.5 mV     0.51% (3.57 mV) at
                                                                  937.5 MHz (run 44)
Chip, from its supply to the M7 pins     1.5%         10.5 mV     the chip's own design
**Total, the specification's limit**     **3%**       **21 mV**
=======================================  ===========  ==========  ==========================

The measured drop is sign-off's figure, the worse of the two rails. At
800 MHz the block drops 0.44%. The supply pins are
the block's M7 straps, listed below. The straps are vertical and run the
height of the core. The chip's grid must connect to every M7 strap from M8
straps that cross it.

======  =====  ======  =========  ============  ========  =================
Net     Layer  Straps  Width      First strap   Pitch     Extent in y
======  =====  ======  =========  ============  ========  =================
VDD     M7     14      0.544 um   x = 3.608 um  10.8 um   1.071 to 201.969 um
VSS     M7     14      0.544 um   x = 2.808 um  10.8 um   1.071 to 201.969 um
======  =====  ======  =========  ============  ========  =================

13.7 Views
----------

``make views-w32`` writes the views of Section 2.1 from the 32-warp database
into ``build/views/w32``, named ``spree_oc_w32``, with the 937.5 MHz
functional constraints, and ``make check-views-w32`` checks them, with every
pin held to its place in the database as its whole sign-off run wrote it. Its
delay from ``clk_core`` to ``dispatch_valid`` is 450.1 ps at SS (run 44), and
the check, which passed, holds it falling from SS to TT to FF; the TT and FF
values were not kept. Timing repair stops once the budget is met, so the path
is not made shorter than it needs. The 32-warp part takes the views of metal
revision 1 (Section 13.9), which replace these.

13.8 Spare cells
----------------

The 32-warp database is a base-layer revision that holds 43 islands of
spare cells, 731 cells in all (the Spree-OC specification, Section 21). The
netlist, the DEF, the GDS and the hand-off views include them. Their outputs
are open and their inputs tied low, so they add no timing arc between ports
and no load on a port. Each island has one spare register, so the level
holds 13,015 register clock pins on ``clk_core`` and 35 on ``clk_cfg``, and
the nine scan chains hold 1,626 or 1,627 registers each on ``clk_core`` and
35 on ``clk_cfg``, the spares among them. A top that tests the block by scan
must shift those lengths. A later logic fix of this database changes only
metal and vias, and keeps the ports, pins, clocks and chains of the views.

13.9 Metal revision 1
---------------------

Metal revision 1 is the 32-warp database with the identification registers
of the Spree-OC interface specification, Section 9, built from its spare cells
by new metal and via masks alone (the Spree-OC specification, Section 22).
Software reads 5 at address 6 (``IDENT``, the log2 of the warp count) and 1
at address 7 (``REVISION``). Every other database, the base 32-warp
database among them, reads 0 at both, and software then falls back to what
it knew of the part before. Revision 1's views replace the base revision's
for the 32-warp part.

Sign-off's frozen check holds every cell, place, base layer, pin and
clock-tree cell of the base 32-warp database in revision 1, so the
ports, outline, pins, supply straps, register clock pins and scan chains of
Sections 13.2 to 13.8 hold as written. What differs for the top is listed
below.

=====================================  ======================  ================================
Item                                   Base revision           Metal revision 1
=====================================  ======================  ================================
``IDENT`` and ``REVISION``             0 and 0                 5 and 1
Masks changed                          --                      V1 to M6, ten in all
Clock nets with changed wiring         --                      none of 1,064
Spare islands whole                    43                      41, two with five spares used
Views                                  ``build/views/w32``     ``build/views/rev1``
=====================================  ======================  ================================

Both whole sign-off runs of revision 1 passed (run 44), with +68.9 ps of
setup at SS at 937.5 MHz, +163.5 ps at 800 MHz and +9.4 ps of hold, against
+68.9 ps, +162.9 ps and +9.4 ps in the base revision, and sign-off's port
budgets hold. Its clock nets are the base revision's wire for wire, so the
clock arrival of Section 13.4 holds; revision 1's own clock report ran in run
44's own checks and found the registers of each clock, and its figures were
not kept.

``make views-rev1`` writes the views of Section 2.1 from revision 1's
database into ``build/views/rev1``, named ``spree_oc_w32``, with the
937.5 MHz functional constraints, and ``make check-views-rev1`` checks them,
with every pin held to its place in the database as its whole sign-off run
wrote it. ``make compare-views-rev1`` compares them with the base revision's.
The LEF equals the base revision's, comment lines aside, so a top keeps its
footprint. The differences of the Liberty and netlist views are listed below
(run 44). The comparison passed with every Liberty arc within 1.47 ps of the
base revision's; run 44's record keeps the largest difference alone.

==========  =====================================================================
View        Difference from the base revision's views
==========  =====================================================================
Liberty     every arc within 1.47 ps of the base revision's at every corner, the
            largest ``clk_core`` to ``scan_out[6]``
Netlist     no instance added or removed. Twelve signal nets changed, five of
            them new (``rev1_*``), to the five spares used
==========  =====================================================================

The delay from ``clk_core`` to ``dispatch_valid`` in these views is 450.1 ps
at SS, as in the base revision's (Section 13.7).

14. Low-power layout
====================

14.1 Which layout each part takes
---------------------------------

Both parts of the GPU take the 16-warp block in the compact outline
(Section 12). The low-power layout, ``spree_oc_lp``, is a new layout of the
same block for the next tape-out of both parts. It has the same ports, pin
sides, layers and pin order, the same outline and the same timing budgets,
and it meets every limit of the compact outline at 1.066 ns and of the block
at 800 MHz. Its standard-cell power target of 85% of the compact layout's is
not met, so the compact layout stays the signed-off layout of both parts
until a later release closes it (Spree-OC Specification, Section 23).

14.2 What changes for the top
-----------------------------

Nothing changes at the pins. The power of each instance at TT on the
workload is listed below (run 44).

==========  ===================  ===================  ==========================
Period      Compact layout       Low-power layout     Change for 48 instances
==========  ===================  ===================  ==========================
1.066 ns    68.75 mW             68.27 mW             -22.7 mW
1.25 ns     58.72 mW             58.32 mW             -19.1 mW
==========  ===================  ===================  ==========================

The static drop inside the block is 0.57% at 1.066 ns and 0.49% at 1.25 ns.
The low-power layout's clock report (``make clock-report-lp``) gives a skew
of 31.8 ps over the registers and 11.1 ps over the macros at SS (run 44); its
mean register latency was not kept, so a top that balances its own tree
against the block reads the latency from that report or from the block's
views. ``make views-lp`` writes the views of Section 2.1 into
``build/views/lp``, and ``make check-views-lp`` checks them.
