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
ECO to the frozen routed design (Section 9). Its area, power, clock latency
and drop figures are those of the sign-off run of that database and are taken
from its report. No figure in these notes replaces them.

2. Hand-off views
=================

The views below are built by ``make`` from the ECO database.

===============  ==============================================================
View             Content
===============  ==============================================================
GDS              full layout of the block, macros merged
LEF abstract     outline, pins with their layers and shapes, M7 supply pins,
                 obstructions on the routing layers of the block
Liberty          timing model of the ports, one file per corner: SS (0.63 V,
                 100 C) and FF (0.77 V, 0 C)
Netlist          Verilog of the routed block, scan chains included
SPEF             parasitics of the routed block, one file per corner
SDC              the block's constraints for the ``func`` and ``shift`` modes
Pin order        the side, layer and position of each pin (Section 3)
===============  ==============================================================

Each corner's timing model is written in a session of its own, from the
functional constraints without the outside driver, so that the model does not
count the driver twice. Every port is registered at the boundary, so the
model's arcs end or start at port registers and do not pass through the
register file macros. A top level timed
with the Liberty model alone does not see the paths inside the block. For
flat timing, read the netlist with its SPEF under the instance path of each
copy.

2.1 View files
--------------

``make views`` writes the views into the ``views`` folder of the flow's build
folder (``build/flow/views``), and ``make check-views`` checks them. The router
writes every view from the routed database, in one session for the abstract,
the netlists and the constraints, and in one further session for each corner.
The GDS is the merged layout of the final stage, copied unchanged. The files
are listed below.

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
=========================  ==================  ====================================

The constraints are written after the project's constraints of each mode have
been read at SS, so each port budget names the register clock pin that the
extracted clock tree gives as its reference. They keep the outside driver.
The kit's extraction rules have a single interconnect corner, so the three
SPEF files differ only in rounding. Each is the file that its corner's model
was timed with.

The check requires every file to be present and not empty. The netlist must
have the ports of the RTL top, and the abstract and each timing model must
have exactly the netlist's ports. The abstract must be the size of the die,
and ``clk_core`` and ``clk_cfg`` must be clock pins of each model. The delay
from ``clk_core`` to ``dispatch_valid`` must fall from SS to TT to FF, which
fails a model that was written with several corners loaded.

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

The port budgets of the Spree-OC specification, Section 14, count from the
mean clock arrival at the block's registers. The neighbours' budgets must be
counted from the same point, and the top-level clock tree must deliver
``clk_core`` to the block's clock pin with the insertion delay of the block's
timing model taken into account. The clock uncertainty is 35 ps for setup and
10 ps for hold. In scan shift both clocks run at 10 ns with ``scan_en`` high.
Both clocks must run while their resets are asserted, because the flops
reset synchronously.

5. Power
========

The supply pins are the block's M7 straps, vertical, 0.544 um wide, with one
VDD and one VSS strap in each 10.8 um across the whole block. M8 and M9 belong to
the chip. The chip's grid must connect to each M7 supply strap, from M8 straps
that cross them.

The block is held to its own static drop of at most 3% of the supply on each
rail, with all M7 supply pins held at the supply as the source and 3 mW added
for each register file macro. That 3% is this block's share of the drop. The
chip's drop, from its supply down to the block's M7 pins, including the drop
along each M7 strap between the M8 straps that feed it, adds to it, and the
chip must plan for the sum. The drop measured by the block's sign-off run,
not only the limit, should be used when the shares are set. The signed-off
layout (run 7 in runs/) dropped 0.85% (5.95 mV) at 58.6 mW of workload power.
Because every M7 strap is taken as fed along its whole length, the figure
leaves out the drop along M7 between the chip's M8 crossings, which belongs
to the chip's share.

6. Resets
=========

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
with nothing outstanding, and the load/store unit must first cancel or drain
its loads (the Spree-OC interface specification, Section 5.3). A register port
reset alone does not disturb the core.

7. Obligations of the neighbours
================================

The block relies on the rules below, which the Spree-OC interface
specification, Section 5, states in full.

==================  ==========================================================
Neighbour           Rule
==================  ==========================================================
Scheduler           No instruction is issued that reads or writes a register
                    whose earlier write has not yet had its handshake at the
                    ports. A breach corrupts only the registers involved.
ALU                 Every dispatched instruction with ``dst_valid`` and
                    ``dst_alu`` returns exactly one ``alu_wb_valid``, 4
                    cycles after its dispatch handshake, with its warp,
                    destination and mask, a zero mask included.
Load/store unit     Every load dispatched before a core reset is cancelled or
                    drained before the scheduler issues again.
Register requester  The 4-phase handshake of the register port, with the
                    address and data held from the request until the
                    acknowledge. The requester is reset by ``rst_cfg_n``,
                    drops ``cfg_req`` and ignores ``cfg_ack`` while in
                    reset.
==================  ==========================================================

8. Scan
=======

The block has full scan in 9 chains. Chains 0 to 7 are on ``clk_core`` and
chain 8 on ``clk_cfg``, on ``scan_in[8:0]`` and ``scan_out[8:0]``. ``scan_en``
selects shift for all chains and opens all clock gates. It must be 0 in
functional mode, where ``scan_in`` is not used. The chains shift at 100 MHz.
In the layout run recorded in runs/, chains 0 to 7 hold 1,617 or 1,618 flops
each and chain 8 holds 31, so a full load takes 1,618 shift cycles. The
delivered netlist gives the final lengths. The register file macros are not on
the chains.

9. Kit update
=============

After the first sign-off, the foundry's late kit update bans every SLVT flop
and latch and the lowest drive of each AOI and OAI family, and raises the wire
capacitance of M2 to M5 by 10%. The update is built by script from the
installed kit and applied as an ECO to the frozen routed database. The ECO
keeps the macros, pins and power grid in place and changes at most 4% of the
instances.

The ECO delivers:

* the views of Section 2, rebuilt from the ECO database, with the timing
  model and SPEF on the raised capacitance
* the LEF abstract and pin order, unchanged from the frozen design
* the count of banned cells, which must be zero
* the share of changed instances, at most 4%
* the sign-off report of the ECO database, at both corners and in both modes

The frozen flow already keeps the banned cells out (the Spree-OC
specification, Section 15), so the ECO is expected to change cells only for
timing repair. The counts above come from the ECO's sign-off run.
