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

Every layout was rebuilt on the register port of commit ``814651b``, which
loads ``cfg_rdata`` exactly when ``cfg_ack`` rises for a read, and judged again
(run 44 of the run records). The ports, pins, outlines, budgets and chains of
these notes hold for the rebuilt layouts, and every finished whole run passes
every budget in sign-off. The figures of these notes are still run 43's, of
the layouts before that rebuild; run 44's are in its run record. The mean register latency of the 800 MHz database fell by 30 ps in the
rebuild (Section 4), and the compact database's delay from ``clk_core`` to
``dispatch_valid`` rose by 131 ps at SS (Section 12.6), so a top built against
the layouts before it must balance and time again.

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
counted from the clock pin, is listed below for the ECO database, from the
clock report on the parasitics of its sign-off run (run 43).

======  ============  =========  ======  =========  =========  =========  ==========
Corner  Clock         Sinks      Count   Least      Mean       Most       Spread
======  ============  =========  ======  =========  =========  =========  ==========
SS      ``clk_core``  registers  12,940  286.2 ps   300.3 ps   315.4 ps   29.2 ps
SS      ``clk_core``  macros     8       227.7 ps   233.7 ps   242.0 ps   14.3 ps
SS      ``clk_cfg``   registers  31      39.1 ps    39.5 ps    40.0 ps    0.9 ps
TT      ``clk_core``  registers  12,940  212.2 ps   223.2 ps   233.7 ps   21.4 ps
TT      ``clk_core``  macros     8       172.8 ps   178.3 ps   186.3 ps   13.5 ps
TT      ``clk_cfg``   registers  31      28.3 ps    28.7 ps    29.2 ps    1.0 ps
FF      ``clk_core``  registers  12,940  168.9 ps   179.2 ps   189.5 ps   20.6 ps
FF      ``clk_core``  macros     8       141.5 ps   146.5 ps   153.9 ps   12.4 ps
FF      ``clk_cfg``   registers  31      22.3 ps    22.8 ps    23.3 ps    1.0 ps
======  ============  =========  ======  =========  =========  =========  ==========

The port budgets of the Spree-OC specification, Section 14, count from the
mean clock arrival at the block's registers. The top-level tree must reach the
block's ``clk_core`` pin ahead of the neighbours' registers by the block's
mean register latency at each corner (300 ps at SS, 223 ps at TT and 179 ps at
FF, against 330, 245 and 197 ps in the layout before the mend of run 11, so a
top balanced to that layout must balance again), so that the block's
registers are clocked together with the neighbours' registers that talk to
it. The macros' tap arrives 67 ps ahead of the mean register at SS, 45 ps at
TT and 33 ps at FF. It is internal to the block,
needs no pin or balancing at the top, and must never be taken as the block's
latency. A top balanced to the macros' arrival would clock its own launching
registers that much early and miss hold at the block's inputs by far more than
their slack (Section 8).

``clk_cfg`` has a small tree of 31 registers and needs balancing only against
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
database dropped 0.87% (6.10 mV at 0.70 V) at 59.1 mW of workload power (run
43). The chip's share is what remains, as listed below.

=======================================  ===========  ==========
Part of the drop                         Share        At 0.70 V
=======================================  ===========  ==========
Block, from the M7 pins to the cells     0.87%        6.10 mV
Chip, from its supply to the M7 pins     2.13%        14.90 mV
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
placeholder. The parts, from the whole sign-off runs of run 43 at TT, are
listed below.

===========================  ==========  ======  ================  ===============  ============
Database                     Clock       Macros  Added figure      Liberty's own    Macro power
===========================  ==========  ======  ================  ===============  ============
Frozen, 800 MHz              1.25 ns     8       8 x 3 = 24.00     18.46 mW         42.46 mW
ECO                          1.25 ns     8       24.00 mW          18.47 mW         42.47 mW
937.5 MHz grade              1.066 ns    8       8 x 3.52 = 28.16  21.48 mW         49.64 mW
Same, 800 MHz limits         1.25 ns     8       24.00 mW          18.47 mW         42.47 mW
Compact outline              1.066 ns    8       28.16 mW          21.48 mW         49.64 mW
Same, 800 MHz limits         1.25 ns     8       24.00 mW          18.47 mW         42.47 mW
32-warp derivative           1.066 ns    4       4 x 7.04 = 28.16  10.82 mW         38.98 mW
Same, 800 MHz limits         1.25 ns     4       4 x 6 = 24.00     9.30 mW          33.30 mW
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
The worst hold slack of the block's input paths at FF, on top of that minimum,
is listed below for each input group. It is the block's margin for the
difference between the top's timing and the block's own, and it is not there
for the top to spend. A top timed with the Liberty models sees the same checks
as hold constraints on the input pins, against ``clk_core`` or ``clk_cfg`` at
the pin.

==================  ===========  ==============  =========================
Inputs              Clock        Slack at FF     Worst port
==================  ===========  ==============  =========================
``issue_*``         clk_core     +14.6 ps        ``issue_dst_bank[0]``
``alu_wb_*``        clk_core     +14.1 ps        ``alu_wb_data[238]``
``load_*``          clk_core     +15.6 ps        ``load_data[39]``
``dispatch_ready``  clk_core     +27.6 ps        ``dispatch_ready``
``cfg_*``           clk_cfg      +16.5 ps        ``cfg_req``
``scan_in``         both         +23.0 ps        ``scan_in[8]``
==================  ===========  ==============  =========================

The figures are from the sign-off run of the frozen layout in run 43 of the
run records (``scripts/port_timing.py``), in the ``func`` mode and for
``scan_in`` in the ``shift`` mode. The inputs have more slack at TT and
SS. The resets have no hold check, because they are asynchronous and
synchronized inside the block, and ``scan_en`` is held constant in both
modes.

9. Scan
=======

The block has full scan in 9 chains. Chains 0 to 7 are on ``clk_core`` and
chain 8 on ``clk_cfg``, on ``scan_in[8:0]`` and ``scan_out[8:0]``. ``scan_en``
selects shift for all chains and opens all clock gates. It must be 0 in
functional mode, where ``scan_in`` is not used. The chains shift at 100 MHz.
In the frozen layout, chains 0 to 7 hold 1,617 or 1,618 flops each and chain
8 holds 31, so a full load takes 1,618 shift cycles. The delivered netlist
gives the final lengths. The register file macros are not on the chains.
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
limits, and at the 800 MHz limits with the kit update's corners (run 43 of
the run records, on the mended register port, after runs 14 and 15 on the
layout before it). Both passed, so the one database serves both parts. The
figures below are from run 43 at the grade's limits unless they say
otherwise. The ECO
database of Sections 2 to 10 stays signed off for the 800 MHz part.

11.2 Clocking
-------------

The clock arrival at the block's sinks in the grade's database, counted from
the clock pin, from the clock report on the parasitics of run 43:

======  ============  =========  ======  =========  =========  =========  ==========
Corner  Clock         Sinks      Count   Least      Mean       Most       Spread
======  ============  =========  ======  =========  =========  =========  ==========
SS      ``clk_core``  registers  12,940  293.2 ps   307.4 ps   322.5 ps   29.2 ps
SS      ``clk_core``  macros     8       223.8 ps   228.4 ps   233.5 ps   9.7 ps
SS      ``clk_cfg``   registers  31      39.1 ps    39.5 ps    39.9 ps    0.8 ps
TT      ``clk_core``  registers  12,940  217.1 ps   228.1 ps   241.9 ps   24.8 ps
TT      ``clk_core``  macros     8       169.1 ps   173.6 ps   178.8 ps   9.7 ps
TT      ``clk_cfg``   registers  31      28.2 ps    28.6 ps    29.0 ps    0.8 ps
FF      ``clk_core``  registers  12,940  172.2 ps   182.6 ps   195.8 ps   23.6 ps
FF      ``clk_core``  macros     8       138.1 ps   142.3 ps   147.2 ps   9.1 ps
FF      ``clk_cfg``   registers  31      22.1 ps    22.6 ps    23.0 ps    0.8 ps
======  ============  =========  ======  =========  =========  =========  ==========

The top's tree must reach the ``clk_core`` pin ahead of the neighbours'
registers by the block's mean register latency: 307.4 ps at SS, 228.1 ps at
TT and 182.6 ps at FF in this database, against 300, 223 and 179 ps in the
ECO database. A top that takes this database in its 800 MHz part balances to
these figures too. The macros' tap arrives 79 ps ahead of the mean register
at SS. As in Section 4, it is internal to the block.

11.3 Port timing
----------------

Each core-clock port keeps its share of the period: issue 427 ps, ALU
writeback 533 ps, load return 580 ps and dispatch 478 ps, counted from the
mean register clock arrival, with minimum delays of 0. The register port and
the shift mode keep their budgets. The worst setup slack at SS and hold slack
at FF of each port group, in the ``func`` mode and for the scan ports in the
``shift`` mode (``scripts/port_timing.py`` on run 43), are listed below.

==================  ======  ==========  =======================  =========  ============================
Ports               Dir.    Setup SS    Worst port               Hold FF    Worst port
==================  ======  ==========  =======================  =========  ============================
``issue_*``         in      +333.3 ps   ``issue_src_index[4]``   +13.2 ps   ``issue_src_bank[1]``
``alu_wb_*``        in      +115.6 ps   ``alu_wb_valid``         +15.8 ps   ``alu_wb_data[128]``
``load_*``          in      +103.6 ps   ``load_valid``           +13.5 ps   ``load_data[126]``
``dispatch_ready``  in      +140.3 ps   ``dispatch_ready``       +25.2 ps   ``dispatch_ready``
``cfg_*``           in      +5.842 ns   ``cfg_wdata[4]``         +16.8 ps   ``cfg_req``
``scan_in``         in      +5.712 ns   ``scan_in[3]``           +14.5 ps   ``scan_in[2]``
``issue_ready``     out     +376.9 ps   ``issue_ready``          +91.6 ps   ``issue_ready``
``load_ready``      out     +196.7 ps   ``load_ready``           +101.4 ps  ``load_ready``
``dispatch_*``      out     +259.5 ps   ``dispatch_mask[6]``     +46.8 ps   ``dispatch_src2_data[154]``
``cfg_*``           out     +5.797 ns   ``cfg_rdata[3]``         +51.3 ps   ``cfg_rdata[6]``
``scan_out``        out     +5.623 ns   ``scan_out[5]``          +63.4 ps   ``scan_out[8]``
==================  ======  ==========  =======================  =========  ============================

The hold figures at the inputs are the block's margin for the difference
between the top's timing and its own, as in Section 8, and are not there for
the top to spend. A group's figure is the worst among the endpoints whose
worst path starts at one of its ports.

11.4 Power and drop
-------------------

On the workload run at 1.066 ns, the grade's database takes 69.11 mW at TT,
of which 1.11 mW is leakage and 49.64 mW the macros, with 3.52 mW for each
macro at this clock. The ECO database takes 59.12 mW at 800 MHz. The static
drop of the grade is 1.05% (7.33 mV at 0.70 V) on VSS and 0.94% (6.57 mV) on
VDD, so the chip's share of the 3% limit at this grade is 1.95% (13.67 mV).
The supply pins and straps are those of Section 5.

11.5 Views
----------

``make views-938`` writes the views of Section 2.1 from the grade's database
into ``build/views/938``, with its own functional constraints, and
``make check-views-938`` checks them as in Section 2.1, with every pin held to
its place in the ECO database. Its delay from ``clk_core`` to
``dispatch_valid`` is 545.5 ps at SS, 389.2 ps at TT and 298.6 ps at FF.

12. Compact outline
===================

12.1 One compact layout for both parts
--------------------------------------

The compact database is the same block in a die of 150.822 x 210.330 um,
31,722 um2 against the released 42,769 um2 (the Spree-OC specification,
Section 19). It is built on the kit update at 1.066 ns, and whole sign-off
runs passed it at the 937.5 MHz limits with the block's 1.5% drop share
and at the 800 MHz limits (run 43 of the run records, on the mended register
port, after runs 19 and 20 on the layout before it). The one
database therefore serves both parts of the GPU. Its ports, their sides and
their order along each side are those of Sections 3 and 11, which sign-off's
frozen check and the project's pin-order check show. The pin positions, the
supply straps and the views are its own. The figures below are from run 43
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

The clock arrival at the block's sinks, counted from the clock pin, from the
clock report on the parasitics of run 43, is listed below.

======  ============  =========  ======  =========  =========  =========  ==========
Corner  Clock         Sinks      Count   Least      Mean       Most       Spread
======  ============  =========  ======  =========  =========  =========  ==========
SS      ``clk_core``  registers  12,940  283.9 ps   295.9 ps   311.0 ps   27.1 ps
SS      ``clk_core``  macros     8       210.0 ps   215.4 ps   220.0 ps   10.0 ps
SS      ``clk_cfg``   registers  31      39.6 ps    40.0 ps    40.6 ps    1.0 ps
TT      ``clk_core``  registers  12,940  210.7 ps   219.3 ps   233.1 ps   22.3 ps
TT      ``clk_core``  macros     8       156.9 ps   161.9 ps   166.2 ps   9.4 ps
TT      ``clk_cfg``   registers  31      28.6 ps    29.0 ps    29.7 ps    1.1 ps
FF      ``clk_core``  registers  12,940  168.0 ps   175.7 ps   188.4 ps   20.5 ps
FF      ``clk_core``  macros     8       127.0 ps   131.5 ps   135.4 ps   8.4 ps
FF      ``clk_cfg``   registers  31      22.5 ps    23.0 ps    23.7 ps    1.1 ps
======  ============  =========  ======  =========  =========  =========  ==========

The top's tree must reach the ``clk_core`` pin ahead of the neighbours'
registers by the block's mean register latency: 295.9 ps at SS, 219.3 ps at TT
and 175.7 ps at FF, about 11 ps less than in the 937.5 MHz grade's database of
run 43 (307.4 ps at SS), because the tree spans a smaller die. A top that
changes from the released database to the compact one must balance its tree
again.

12.4 Port timing
----------------

The port budgets are those of Section 11.3 at 937.5 MHz and those of the
Spree-OC specification, Section 14, at 800 MHz, counted from the mean register
clock arrival. The worst setup slack
at SS and hold slack at FF of each input group at both clocks, in the
``func`` mode and for the scan inputs in the ``shift`` mode
(``scripts/port_timing.py`` on its two whole runs in run 43), are listed below.

==================  ============  ============  =========  ============================
Inputs              Setup SS,     Setup SS,     Hold FF    Worst hold port
                    937.5 MHz     800 MHz
==================  ============  ============  =========  ============================
``issue_*``         +355.4 ps     +466.4 ps     +15.2 ps   ``issue_valid``
``alu_wb_*``        +109.3 ps     +201.3 ps     +15.0 ps   ``alu_wb_data[247]``
``load_*``          +75.0 ps      +159.0 ps     +13.8 ps   ``load_data[191]``
``dispatch_ready``  +145.0 ps     +247.0 ps     +28.1 ps   ``dispatch_ready``
``cfg_*``           +5.844 ns     +5.844 ns     +17.5 ps   ``cfg_req``
``scan_in``         +5.702 ns     +5.702 ns     +14.2 ps   ``scan_in[0]``
==================  ============  ============  =========  ============================

Hold at an input is the same at both clocks, because the minimum input delays
are 0 and count from the same clock arrival. The outputs keep at least
+224.1 ps of setup at 937.5 MHz (``load_ready``) and +50.9 ps of hold
(``dispatch_src0_data[121]``).

12.5 Power and drop
-------------------

On the workload run, the compact database takes 68.84 mW at TT at 1.066 ns, of
which 1.10 mW is leakage and 49.64 mW the macros (3.52 mW each), and
58.80 mW at 1.25 ns, of which 1.10 mW is leakage and 42.47 mW the macros
(3 mW each).

The block's share of the 3% static drop limit is fixed at 1.5% of the supply
on each rail, and the chip keeps the other 1.5%, from its supply to the
block's M7 pins. The shares and the measured drop are listed below.

=======================================  ===========  ==========  ==========================
Part of the drop                         Share        At 0.70 V   Measured
=======================================  ===========  ==========  ==========================
Block, from the M7 pins to the cells     1.5%         10.5 mV     0.62% (4.34 mV) on VDD,
                                                                  0.58% on VSS at 937.5 MHz
Chip, from its supply to the M7 pins     1.5%         10.5 mV     the chip's own design
**Total, the specification's limit**     **3%**       **21 mV**
=======================================  ===========  ==========  ==========================

At 800 MHz the block drops 0.53% on VDD and 0.49% on VSS. The chip must hold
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
Its delay from ``clk_core`` to ``dispatch_valid`` is 530.6 ps at SS, 377.8 ps
at TT and 289.1 ps at FF, against 399.6 ps at SS in the views of the layout
before the mend (run 21).

13. 32-warp derivative
======================

13.1 One layout for both parts
------------------------------

The 32-warp database holds 32 warps in four 256x256 macros (the Spree-OC
specification, Section 20) in a die of 145.584 x 203.040 um, 29,559 um2. It
is built on the kit update at 1.066 ns, with spare cell islands in its base
layers (Section 13.8), and whole sign-off runs passed it at the 937.5 MHz
limits and at the 800 MHz limits (run 43 of the run records, on the mended
register port, after run 31 on the layout before it), each with the block's
1.5% drop share. The one database therefore serves both parts of the GPU. Its
top is ``spree_oc_w32``, and its views, from ``make views-w32`` into
``build/views/w32``, carry that name. The figures below are from run 43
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

The clock arrival at the block's sinks, counted from the clock pin, from the
clock report on the parasitics of run 43, is listed below. The register
counts include the 43 spare registers.

======  ============  =========  ======  =========  =========  =========  ==========
Corner  Clock         Sinks      Count   Least      Mean       Most       Spread
======  ============  =========  ======  =========  =========  =========  ==========
SS      ``clk_core``  registers  13,015  288.1 ps   305.7 ps   323.4 ps   35.3 ps
SS      ``clk_core``  macros     4       218.5 ps   219.0 ps   219.2 ps   0.7 ps
SS      ``clk_cfg``   registers  34      62.0 ps    63.3 ps    63.8 ps    1.8 ps
TT      ``clk_core``  registers  13,015  213.0 ps   225.8 ps   240.1 ps   27.0 ps
TT      ``clk_core``  macros     4       163.6 ps   163.9 ps   164.2 ps   0.7 ps
TT      ``clk_cfg``   registers  34      45.5 ps    46.5 ps    46.9 ps    1.4 ps
FF      ``clk_core``  registers  13,015  169.8 ps   180.4 ps   192.6 ps   22.7 ps
FF      ``clk_core``  macros     4       132.1 ps   132.4 ps   132.8 ps   0.7 ps
FF      ``clk_cfg``   registers  34      36.2 ps    37.0 ps    37.4 ps    1.2 ps
======  ============  =========  ======  =========  =========  =========  ==========

The top's tree must reach the ``clk_core`` pin ahead of the neighbours'
registers by the block's mean register latency: 305.7 ps at SS, 225.8 ps at TT
and 180.4 ps at FF, about 5 to 10 ps more than in the compact database
(Section 12.3). The spare registers of the register port's islands gave
``clk_cfg`` a buffered tree, so its latency is 63.3 ps at SS against about
40 ps without them. A top that changes from the released, compact or release 1.3 database
to this one must balance its trees again.

13.5 Port timing
----------------

The port budgets are those of Section 11.3 at 937.5 MHz and those of the
Spree-OC specification, Section 14, at 800 MHz, counted from the mean register
clock arrival. The worst setup slack at SS and hold slack at FF of each input
group at both clocks, in the ``func`` mode and for the scan inputs in the
``shift`` mode (``make port-timing-w32`` on run 43), are listed below.

==================  ============  ============  =========  ============================
Inputs              Setup SS,     Setup SS,     Hold FF    Worst hold port
                    937.5 MHz     800 MHz
==================  ============  ============  =========  ============================
``issue_*``         +331.0 ps     +324.9 ps     +14.3 ps   ``issue_src_valid[2]``
``alu_wb_*``        +158.5 ps     +250.5 ps     +12.6 ps   ``alu_wb_data[254]``
``load_*``          +97.1 ps      +181.1 ps     +13.9 ps   ``load_mask[1]``
``dispatch_ready``  +130.1 ps     +232.1 ps     +21.5 ps   ``dispatch_ready``
``cfg_*``           +5.839 ns     +5.839 ns     +17.4 ps   ``cfg_req``
``scan_in``         +5.775 ns     +5.775 ns     +15.0 ps   ``scan_in[8]``
==================  ============  ============  =========  ============================

Hold at an input is the same at both clocks, because the minimum input delays
are 0 and count from the same clock arrival. The outputs keep at least
+193.9 ps of setup at 937.5 MHz (``load_ready``) and +52.0 ps of hold
(``scan_out[8]``).

13.6 Power and drop
-------------------

On the workload run, the 32-warp database takes 56.92 mW at TT at 1.066 ns,
of which 0.59 mW is leakage and 38.98 mW the macros, and 48.68 mW at
1.25 ns, of which 0.59 mW is leakage and 33.30 mW the macros. The spare
registers take clock power like any register, and the other spares do not
switch. Section 5 gives
what each macro figure is made of.

The block's share of the 3% static drop limit is 1.5% of the supply on each
rail, as for the compact outline, and the chip keeps the other 1.5%. The
shares and the measured drop are listed below.

=======================================  ===========  ==========  ==========================
Part of the drop                         Share        At 0.70 V   Measured
=======================================  ===========  ==========  ==========================
Block, from the M7 pins to the cells     1.5%         10.5 mV     0.52% (3.63 mV) on VSS,
                                                                  0.50% on VDD at 937.5 MHz
Chip, from its supply to the M7 pins     1.5%         10.5 mV     the chip's own design
**Total, the specification's limit**     **3%**       **21 mV**
=======================================  ===========  ==========  ==========================

At 800 MHz the block drops 0.45% on VSS and 0.43% on VDD. The supply pins are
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
delay from ``clk_core`` to ``dispatch_valid`` is 456.9 ps at SS, 329.4 ps at TT
and 255.8 ps at FF, against 530.6 ps at SS in the compact database and 464.0 ps
in the 32-warp views before the mend (run 31). Timing repair stops once the
budget is met, so the path is not made shorter than it needs, and the dispatch
outputs keep +216.2 ps of their budget at SS in sign-off. The
32-warp part takes the views of metal revision 1 (Section 13.9), which
replace these.

13.8 Spare cells
----------------

The 32-warp database is a base-layer revision that holds 43 islands of
spare cells, 731 cells in all (the Spree-OC specification, Section 21). The
netlist, the DEF, the GDS and the hand-off views include them. Their outputs
are open and their inputs tied low, so they add no timing arc between ports
and no load on a port. Each island has one spare register, so the level
holds 13,015 register clock pins on ``clk_core`` and 34 on ``clk_cfg``, and
the nine scan chains hold 1,626 or 1,627 registers each on ``clk_core`` and
34 on ``clk_cfg``, the spares among them. A top that tests the block by scan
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
Clock nets with changed wiring         --                      none of 905
Spare islands whole                    43                      41, two with five spares used
Views                                  ``build/views/w32``     ``build/views/rev1``
=====================================  ======================  ================================

Both whole sign-off runs of revision 1 passed (run 43), with +97.1 ps of
setup at SS at 937.5 MHz, +181.1 ps at 800 MHz and +9.2 ps of hold, as in
the base revision. The clock report gives the mean register latencies of the
base revision unchanged (305.7 ps on ``clk_core`` and 63.3 ps on ``clk_cfg``
at SS), and sign-off's port budgets hold.

``make views-rev1`` writes the views of Section 2.1 from revision 1's
database into ``build/views/rev1``, named ``spree_oc_w32``, with the
937.5 MHz functional constraints, and ``make check-views-rev1`` checks them,
with every pin held to its place in the database as its whole sign-off run
wrote it. ``make compare-views-rev1`` compares them with the base revision's.
The LEF equals the base revision's, comment lines aside, so a top keeps its
footprint. The differences of the Liberty and netlist views are listed below
(run 43). A Liberty arc is listed when a table value moves by more than
0.5 ps.

==========  =====================================================================
View        Difference from the base revision's views
==========  =====================================================================
Liberty     four arcs at each corner, ``clk_cfg`` to ``cfg_rdata[8]`` and
            ``clk_core`` to ``scan_out[6]``, at most 1.28 ps at SS. One SS
            table of ``cfg_rdata[3]`` has one input-slew breakpoint fewer
Netlist     no instance added, removed or remastered. 17 pin bits of the five
            spares used and two repair cells on other nets, and five new nets
            (``rev1_*``). The power netlist lists ``VDD`` and ``VSS`` first
==========  =====================================================================

The delay from ``clk_core`` to ``dispatch_valid`` in these views is within
0.5 ps of the base revision's (Section 13.7).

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
workload is listed below (run 43).

==========  ===================  ===================  ==========================
Period      Compact layout       Low-power layout     Change for 48 instances
==========  ===================  ===================  ==========================
1.066 ns    68.84 mW             68.34 mW             -24.1 mW
1.25 ns     58.80 mW             58.38 mW             -20.3 mW
==========  ===================  ===================  ==========================

The static drop inside the block is 0.57% at 1.066 ns and 0.49% at 1.25 ns.
The clock arrives at the registers 295.7 ps after ``clk_core`` on average at
SS, against 295.9 ps in the compact layout, so a top that balances its own tree
against the block's views reads the latency from them. ``make views-lp``
writes the views of Section 2.1 into ``build/views/lp``, and
``make check-views-lp`` checks them.
