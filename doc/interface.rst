==================================
Spree-OC Interface Specification
==================================

1. Interfaces
=============

Spree-OC takes decoded instructions from the scheduler, dispatches their
operands to the lanes, and takes ALU results and load returns back into its
register file. A register port on its own clock holds the budget settings.
Every port belongs to one interface, and its name starts with the interface
prefix. Control signals are active high unless the name ends in ``_n``.

The interfaces are listed below.

=================  ==============  ===========  =====  ======================================
Interface          Prefix          Clock        Side   Handshake
=================  ==============  ===========  =====  ======================================
Issue              ``issue_``      clk_core     north  valid/ready, in
Dispatch           ``dispatch_``   clk_core     east   valid/ready, out
ALU writeback      ``alu_wb_``     clk_core     east   valid only, never stalled
Load return        ``load_``       clk_core     south  valid/ready, in
Register port      ``cfg_``        clk_cfg      west   4-phase request/acknowledge
Scan               ``scan_``       both         west   scan enable, 9 chains
Core clock, reset  ``clk_core``,   --           north  reset asynchronous at the pin
                   ``rst_core_n``
Port clock, reset  ``clk_cfg``,    --           west   reset asynchronous at the pin
                   ``rst_cfg_n``
=================  ==============  ===========  =====  ======================================

A register is named by its warp (4 bits), its bank (2 bits) and its index
within the bank (3 bits), 512 registers in all. Each register holds 8 lanes of
32 bits. Lane k is bits 32k+31:32k of each 256-bit field, and mask bit k
enables lane k.

2. Ports
========

The ports are listed below. Every functional output is driven from a flop,
and every input is captured in a register before it is used.

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 10 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - --
     - core clock, 1.25 ns
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low, asynchronous at the pin
   * - ``clk_cfg``
     - in
     - 1
     - --
     - register port clock, 10 ns, asynchronous to ``clk_core``
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - register port reset, active low, asynchronous at the pin
   * - ``issue_valid``
     - in
     - 1
     - clk_core
     - an instruction is offered
   * - ``issue_ready``
     - out
     - 1
     - clk_core
     - the issue buffer can take an instruction in this cycle
   * - ``issue_warp``
     - in
     - 4
     - clk_core
     - warp of the instruction
   * - ``issue_mask``
     - in
     - 8
     - clk_core
     - active lanes; also the mask of the destination write
   * - ``issue_src_valid``
     - in
     - 3
     - clk_core
     - bit s high when source s is used
   * - ``issue_src_bank``
     - in
     - 6
     - clk_core
     - bank of source s in bits 2s+1:2s
   * - ``issue_src_index``
     - in
     - 9
     - clk_core
     - index of source s in bits 3s+2:3s
   * - ``issue_dst_valid``
     - in
     - 1
     - clk_core
     - the instruction writes a register
   * - ``issue_dst_alu``
     - in
     - 1
     - clk_core
     - 1: written by the ALU bus, 0: written by a load return
   * - ``issue_dst_bank``
     - in
     - 2
     - clk_core
     - bank of the destination
   * - ``issue_dst_index``
     - in
     - 3
     - clk_core
     - index of the destination
   * - ``issue_ctrl``
     - in
     - 32
     - clk_core
     - decoded control, carried unchanged to dispatch
   * - ``dispatch_valid``
     - out
     - 1
     - clk_core
     - an instruction and its operands are offered
   * - ``dispatch_ready``
     - in
     - 1
     - clk_core
     - the lanes take the instruction in this cycle
   * - ``dispatch_warp``, ``dispatch_mask``, ``dispatch_dst_valid``,
       ``dispatch_dst_alu``, ``dispatch_dst_bank``, ``dispatch_dst_index``,
       ``dispatch_ctrl``
     - out
     - 4, 8, 1, 1, 2, 3, 32
     - clk_core
     - copies of the issued fields of the same names
   * - ``dispatch_src0_data``, ``dispatch_src1_data``, ``dispatch_src2_data``
     - out
     - 256 each
     - clk_core
     - full contents of source 0, 1 and 2 (all 8 lanes whatever the mask);
       all zeros for an unused source
   * - ``alu_wb_valid``
     - in
     - 1
     - clk_core
     - an ALU result is on the bus; no ready, never stalled
   * - ``alu_wb_warp``, ``alu_wb_bank``, ``alu_wb_index``
     - in
     - 4, 2, 3
     - clk_core
     - register written
   * - ``alu_wb_mask``
     - in
     - 8
     - clk_core
     - lanes written
   * - ``alu_wb_data``
     - in
     - 256
     - clk_core
     - result
   * - ``load_valid``
     - in
     - 1
     - clk_core
     - a load return is offered
   * - ``load_ready``
     - out
     - 1
     - clk_core
     - the load buffer can take a return in this cycle
   * - ``load_warp``, ``load_bank``, ``load_index``
     - in
     - 4, 2, 3
     - clk_core
     - register written
   * - ``load_mask``
     - in
     - 8
     - clk_core
     - lanes written
   * - ``load_data``
     - in
     - 256
     - clk_core
     - loaded data
   * - ``cfg_req``
     - in
     - 1
     - clk_cfg
     - request
   * - ``cfg_write``
     - in
     - 1
     - clk_cfg
     - 1: write, 0: read
   * - ``cfg_addr``
     - in
     - 3
     - clk_cfg
     - register address
   * - ``cfg_wdata``
     - in
     - 16
     - clk_cfg
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - clk_cfg
     - acknowledge
   * - ``cfg_rdata``
     - out
     - 16
     - clk_cfg
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - both
     - 0 in functional mode and 1 for scan shift, also the test enable of
       the clock gates
   * - ``scan_in``
     - in
     - 9
     - both
     - chain inputs; chains 0 to 7 on ``clk_core``, chain 8 on ``clk_cfg``
   * - ``scan_out``
     - out
     - 9
     - both
     - chain outputs, as ``scan_in``

3. Handshakes
=============

3.1 Valid and ready
-------------------

The issue, load and dispatch ports use valid and ready. A transfer takes place
in a cycle in which valid and ready are both high at the rising edge of
``clk_core`` (a handshake). The payload is sampled only in handshake cycles.

``issue_ready`` and ``load_ready`` come from flops and do not depend on valid
in the same cycle. Each is high in a cycle that begins with a free entry in
its 2-entry buffer, so a sender that sees ready high may transfer in that
cycle. The partition does not require a sender to hold valid
until ready.

Once ``dispatch_valid`` is high, it stays high and the dispatch payload stays
unchanged until the handshake. After a handshake, the next instruction can be
offered in the following cycle, which allows one dispatch per cycle.
``dispatch_ready`` may change in any cycle.

3.2 ALU writeback
-----------------

The ALU bus has no ready. A write takes place in every cycle in which
``alu_wb_valid`` is high, except in the window after a core reset given in
Section 7.1. The partition keeps room for all ALU results that the rules of
Section 5 allow.

3.3 Register port
-----------------

The register port is a 4-phase handshake on ``clk_cfg``:

1. The requester sets ``cfg_write``, ``cfg_addr`` and, for a write,
   ``cfg_wdata``, and raises ``cfg_req``. The fields must be valid in the
   ``clk_cfg`` cycle in which ``cfg_req`` rises and must stay unchanged until
   ``cfg_ack`` rises.
2. The partition performs the access once, then raises ``cfg_ack``. For a read,
   ``cfg_rdata`` is valid from the cycle in which ``cfg_ack`` rises and holds
   until the acknowledge of the next read.
3. The requester drops ``cfg_req``.
4. The partition drops ``cfg_ack``. A new request may be raised after
   ``cfg_ack`` has fallen.

The request and the acknowledge each cross between the clocks through a
2-flop synchronizer. ``cfg_req`` is sampled at every rising edge of
``clk_cfg``, and ``cfg_ack`` follows it at the third rising edge after the one
that first samples a change. Counted in cycles as in Section 7, a request
raised in cycle n is acknowledged in cycle n+4, and ``cfg_ack`` falls in cycle
m+4 when ``cfg_req`` falls in cycle m. A core reset can delay the rise (Section
7.1) but never advance it, and it does not delay the fall. These latencies
hold with both clocks at their rated periods, at which the core side answers
within one ``clk_cfg`` cycle.

``cfg_rdata`` is not reset and holds no defined value before the first read.
It is loaded at the acknowledge of a read alone, so after a write it repeats
the data of the last acknowledged read, also after a read that a register port
reset abandoned. The port takes the fields with the request and keeps them,
and the kind of the request, until the request is acknowledged or abandoned.
``cfg_rdata`` is loaded exactly at the rising edge at which ``cfg_ack`` rises
for a read, so an acknowledge that the port's reset holds low loads nothing,
whenever in the cycle ``rst_cfg_n`` falls.

The requester must also follow the rules below at a reset of the register
port.

* The requester is reset by ``rst_cfg_n`` and drops ``cfg_req``, which
  abandons an open request.
* ``cfg_ack`` can still rise in the first two ``clk_cfg`` cycles after
  ``rst_cfg_n`` falls, for a request taken before the reset. The requester
  ignores ``cfg_ack`` while it is in reset.

A request held through a register port reset, or raised during it, is
performed after the reset, again if it was performed before. The port needs no
low phase of ``cfg_req`` for this and acknowledges the request in cycle R+4
(Section 7.2). A repeat is harmless for this register map, because a write
stores the same value again and a read has no side effect. The Murphi
model of the register port (``make model``) checks the handshake under these
rules and the reset pulse widths of Section 7.

4. Register map
===============

The register map is listed below. The registers are 16 bits wide. Reserved
bits read 0 and ignore writes. A write is stored with the clamping given in
the last column. Addresses 6 and 7 hold read-only constants, which read 0 in
every layout but metal revision 1 of the 32-warp derivative (Section 9).

=======  ============  ====  =========  =======  ======================================
Address  Name          Bits  Reset      Legal    Write
=======  ============  ====  =========  =======  ======================================
0        ``WINDOW``    4:0   W_RESET    1..16    0 stores 1, 17 to 31 store 16
1        ``BUDGET0``   4:0   B_RESET    1..31    0 stores 1
2        ``BUDGET1``   4:0   B_RESET    1..31    0 stores 1
3        ``BUDGET2``   4:0   B_RESET    1..31    0 stores 1
4        ``BUDGET3``   4:0   B_RESET    1..31    0 stores 1
5        ``CONTROL``   0     1          0, 1     bit 0 is split enable
6        ``IDENT``     4:0   0 or 5     --       ignored
7        ``REVISION``  4:0   0 or 1     --       ignored
=======  ============  ====  =========  =======  ======================================

Only bits 4:0 of ``cfg_wdata`` reach ``WINDOW`` and the budgets, so a write of
16'h0025 to ``WINDOW`` stores 5 and a write of 16'h0020 stores 1. ``WINDOW`` is
the length W of the budget window in cycles, ``BUDGETb`` is the budget B of
bank b, and split enable lets an instruction be granted with part of its reads
once its own write reservations fit (the Spree-OC specification, Section 4).
W_RESET is 13 and B_RESET is 7, the values chosen with the reference model (the
Spree-OC specification, Section 17.7).

The registers change the timing of grants only. No setting changes the data
dispatched or the order of writes, and no setting can stop the partition.

5. Interface rules
==================

5.1 Scheduler rule
------------------

No instruction may be issued that reads or writes a register whose earlier
write has not yet had its handshake at the ports. The write's handshake is its
``alu_wb_valid`` cycle for an ALU destination and its load handshake for a load
destination.

If the rule is broken, the registers involved hold any of the values written
to them, lane by lane, and an operand read from them is any of the values that
the register held or was written with, lane by lane. Nothing else is affected
and nothing hangs.

5.2 ALU rule
------------

Every dispatched instruction with ``dispatch_dst_valid`` and
``dispatch_dst_alu`` high returns exactly one ``alu_wb_valid``, with the
instruction's warp, destination bank, destination index and mask, including
when the mask is zero. The result is returned 4 cycles after the dispatch
handshake (a dispatch handshake in cycle d gives ``alu_wb_valid`` in cycle
d+4). No other ``alu_wb_valid`` is given.

The partition takes a write credit for each such instruction at grant and
returns it when the result is written, or retired for a zero mask. A missing
result keeps its credit until the next core reset, and 4 of them on one bank
stop all later ALU-destination instructions to that bank. The outcome of an
extra result is not defined. The budget assumes the 4-cycle latency, and the
ignore window after a core reset (Section 7.1) relies on it.

5.3 Load rule
-------------

A load return writes the register that it names, with its mask, in the order
of load handshakes. The partition does not match load returns with dispatched
instructions. The load/store unit must therefore cancel or drain all loads
dispatched before a core reset before the scheduler issues again after it. A
drained load is one delivered on the load port before that first issue.

5.4 Dispatch order
------------------

Instructions of one warp dispatch in issue order. Instructions of different
warps dispatch oldest complete first, and a testbench must treat their order
as free.

6. Where requests meet
======================

The table below gives the outcome wherever two requests can meet on one
register or one resource, or states that their order is free. A value is
always taken lane by lane, and a write changes only the lanes in its mask. The
register map settings do not change any outcome in the table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A source read and a write of one register, with the read's issue
       handshake in the same cycle as the write's handshake (``alu_wb`` or
       load)
     - The source returns the written value, merged with the old value by the
       write's mask.
   * - A source read issued after one or more writes' handshakes
     - The source returns the value left by the last write to the register
       whose handshake was in or before the read's issue cycle. Writes of later
       instructions of the same warp never reach it, because they follow its
       dispatch.
   * - A source read issued before the handshake of an earlier instruction's
       write (scheduler rule broken)
     - Any of the values, lane by lane (Section 5.1).
   * - Two writes to one register in different cycles (ALU and ALU, load and
       load, or ALU and load)
     - Performed in the order of their handshakes. The register ends with the
       later write's lanes over the earlier write's.
   * - An ALU write and a load return to one register with handshakes in the
       same cycle
     - Possible only if the scheduler rule is broken. The order is free, and
       the register holds either value, lane by lane.
   * - Two sources of one instruction naming one register
     - The register is read once and both sources dispatch the same value.
   * - A load return and an operand read on one bank (different registers)
     - Order free. The operand read is normally first. A load return that
       became the head of the load buffer in cycle s goes ahead of operand
       reads from cycle s+W. Neither value is affected.
   * - A load return and an ALU write on one bank (different registers)
     - Order free. Neither value is affected.
   * - An ALU write or load return with a zero mask
     - The register is unchanged. A zero-mask ALU result still counts under
       the ALU rule.
   * - A register write during traffic
     - The new value applies to every grant made after ``cfg_ack`` rises and
       to no grant made before ``cfg_req`` rises. Grants in between may use
       either value. A write to ``WINDOW`` stops grants for two cycles.
       Reservations already placed stay at their cycles. An instruction already
       split when split enable falls finishes its remaining reads as a split
       instruction. Dispatched data and write order are not affected.
   * - A register read during traffic
     - Returns the stored value. Traffic does not delay the access.
   * - A register-port request during a core reset
     - Not performed while the synchronized core reset is asserted (Section
       7.1). A request can still be performed in the two ``clk_core`` cycles
       after ``rst_core_n`` falls, and the reset then replaces what it wrote.
       A request still pending when the core reset ends is performed after it,
       against the reset values. An acknowledge given before the reset stays
       high until ``cfg_req`` falls.
   * - A register-port request during a register port reset
     - Abandoned. It may or may not have been performed. ``cfg_ack`` is low
       after the reset. A request that is still or again high after the reset
       is performed (again), which is harmless (Section 3.3).
   * - Dispatch back-pressure (``dispatch_ready`` low)
     - ``dispatch_valid`` and the payload hold. The partition keeps accepting
       instructions until at most ``COLLECTORS`` + 4 are held (collectors,
       dispatch skid of 2, issue buffer of 2), then ``issue_ready`` falls. ALU
       results are taken in every cycle and load returns as long as the load
       buffer has room, because bank writes go on. Nothing is lost. The held
       instruction is transferred in the first cycle with ``dispatch_ready``
       high, and the next one can follow in the cycle after.
   * - Load back-pressure (``load_ready`` low)
     - The load return waits at the port. No other port is affected.

7. Reset at the ports
=====================

7.1 Core reset alone
--------------------

``clk_core`` must run while ``rst_core_n`` is low, and ``rst_core_n`` must
stay low for at least 3 rising edges of ``clk_core``. The pin is synchronized
by two flops, and the control flops then reset synchronously. In the table
below, the core is in reset from cycle A to cycle R, in which its control
state holds the reset values. Cycle A begins at the third rising edge of
``clk_core`` after ``rst_core_n`` falls, and cycle R at the second rising edge
after it rises. Each may come one edge later when the pin changes within the
synchronizer's setup window.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Behaviour
   * - ``issue_ready``
     - Low from cycle A to cycle R. High from R+1, so the first issue
       handshake can be in R+1.
   * - ``issue_valid``
     - An instruction accepted before cycle A and not yet dispatched is
       dropped.
   * - ``dispatch_valid``
     - Low from cycle A until the first instruction issued after the reset
       reaches dispatch, at the earliest in R+4 for an instruction without a
       bank read and in R+7 for one with a bank read. A dispatch handshake
       before cycle A is a normal dispatch.
   * - ``alu_wb_valid``
     - Ignored from cycle A-1 to cycle R+3, which covers the results of all
       instructions dispatched before the reset. Honoured from R+4. A result
       taken before cycle A-1 and not yet written may be lost.
   * - ``load_ready``
     - Low from cycle A to cycle R. High from R+1, so the first load
       handshake can be in R+1. A load return accepted before cycle A and not
       yet written may be lost.
   * - ``cfg_*``
     - The handshake continues. No access is performed while the synchronized
       core reset is asserted, from cycle A-1 to cycle R-1. A request pending
       then is performed from cycle R on, against the reset values. A write
       performed in the two cycles before A-1 is replaced by the reset
       value.

After a core reset, the register values are the reset values of the register
map, all credits are free and nothing is outstanding. Each register of the
file holds its value from before the reset, except that a write accepted and
not yet performed leaves either its old or its new value, lane by lane. The
scheduler restarts with nothing outstanding, and the load/store unit first
cancels or drains its loads (Section 5.3).

7.2 Register port reset alone
-----------------------------

``clk_cfg`` and ``clk_core`` must run while ``rst_cfg_n`` is low. The pin is
synchronized separately into each clock, and it must stay low for at least 3
rising edges of each, which 3 cycles of the slower ``clk_cfg`` give. A shorter
pulse can be seen on one side only and leave the core's acknowledge of the old
request standing, which a new request would then take. On ``clk_cfg``, the
port side is in reset from cycle A to cycle R, counted on ``clk_cfg`` as in
Section 7.1. The core side of the handshake enters and leaves its reset within
three ``clk_core`` cycles of each pin edge, so at the rated periods it has
left its reset before cycle R begins.

The port side clears its request register, the acknowledge synchronizer and
``cfg_ack`` at the rising edges that begin cycles A to R. ``cfg_req`` in
cycles A-1 to R-1 is therefore never seen, and the edge that begins cycle R+1
samples ``cfg_req`` of cycle R as in normal operation. The outcome at each
port is given below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Behaviour
   * - ``cfg_ack``
     - Can be high in cycles A-2 and A-1 for a request taken before the
       reset, and the requester ignores it there (Section 3.3). Low from
       cycle A to at least cycle R+3. It rises next for a request that is
       high in cycle R or later, with the latency of Section 3.3.
   * - ``cfg_req``
     - The requester drops ``cfg_req`` while in reset. A request abandoned by
       the reset may or may not have been performed. A request that is high
       in cycle R, whether held through the reset, raised during it or raised
       in R, counts as raised in R. It is performed, again if it was
       performed before the reset, and acknowledged in cycle R+4. ``cfg_req``
       need not be low at any point first. A request raised in cycle R+1, the
       first cycle after the reset, is performed and acknowledged in R+5.
   * - ``cfg_rdata``
     - Not reset. It keeps its last value until the next read is acknowledged.
       A read or write whose ``cfg_ack`` rises in cycle A-2 or A-1 counts as
       acknowledged.
   * - ``clk_core`` ports
     - Not affected. Transfers continue, and the register values are kept.

7.3 Both resets
---------------

When both resets are asserted, each domain behaves as above. A request pending
at the end of both is performed against the reset values.

8. 32-warp derivative
=====================

The 32-warp derivative ``spree_oc_w32`` holds 32 warps in the same four banks,
1,024 registers in all. A register is named by its warp (5 bits), its bank
(2 bits) and its index within the bank (3 bits). Every port, handshake, rule,
latency and reset behaviour of Sections 1 to 7 holds as written, with warps 0
to 31 in place of 0 to 15. Only the widths of the four warp fields differ, as
listed below, so the derivative has 1,506 signal pins against the released
block's 1,502.

.. list-table::
   :header-rows: 1
   :widths: 26 6 10 10 48

   * - Name
     - Dir
     - Width, ``spree_oc``
     - Width, ``spree_oc_w32``
     - Meaning
   * - ``issue_warp``
     - in
     - 4
     - 5
     - warp of the instruction
   * - ``dispatch_warp``
     - out
     - 4
     - 5
     - warp of the dispatched instruction
   * - ``alu_wb_warp``
     - in
     - 4
     - 5
     - warp of the register written by the ALU result
   * - ``load_warp``
     - in
     - 4
     - 5
     - warp of the register written by the load return

Two registers whose warps differ only in bit 4 are different registers, and
the rules of Section 6 treat them as any two registers of different warps.

From metal revision 1 on, the derivative identifies itself and its metal
revision at addresses 6 and 7 (Section 9).

9. Identification registers
===========================

Software can read which part it drives at two addresses of the register port,
which are reserved in the register map of Section 4. In metal revision 1 of
the 32-warp derivative they hold the constants listed below. Both are
read-only, and neither reset changes them.

=======  ============  ====  =====  ========================================  =======
Address  Name          Bits  Value  Meaning                                   Write
=======  ============  ====  =====  ========================================  =======
6        ``IDENT``     4:0   5      log2 of the warp count                    ignored
7        ``REVISION``  4:0   1      metal revision of the layout              ignored
=======  ============  ====  =====  ========================================  =======

Bits 15:5 of both registers read 0. A read of either takes the handshake,
latencies and reset rules of Sections 3.3 and 7 like any other register, and
``cfg_rdata`` holds its value until the acknowledge of the next read. A write
to either is acknowledged and changes nothing, and ``cfg_rdata`` then repeats
the data of the last read, as after any write.

A layout without the identification reads 0 at both addresses. The values of
each layout are listed below.

==================================================  =========  ============
Layout                                              ``IDENT``  ``REVISION``
==================================================  =========  ============
16-warp block, frozen and ECO databases (800 MHz)   0          0
16-warp block, 937.5 MHz grade                      0          0
16-warp block, compact outline                      0          0
32-warp derivative, base revision                   0          0
32-warp derivative, metal revision 1                5          1
==================================================  =========  ============

An ``IDENT`` of 0 therefore means that the part is not identified, and
software falls back to what it knew of the part before. Otherwise the part
holds 2 to the power ``IDENT`` warps. The base revision of the 32-warp
derivative counts as revision 0, and each later metal change of the part adds
1 to ``REVISION``. Only bits 4:0 carry a value, so ``REVISION`` can count to
31.
