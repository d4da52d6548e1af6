=======================
Spree-OC Specification
=======================

1. Design
=========

Spree-OC is the register-file and operand-collector partition of a mobile GPU
shader core. It holds the registers of sixteen warps, reads the source operands
of one decoded instruction per cycle under a per-bank access budget, gathers
them in operand collectors and dispatches three 256-bit operands to the lanes.
ALU results and load returns are written back into the same register file. The
partition is one hardened level, ``spree_oc``, built on ASAP7 at 800 MHz. A GPU
contains twelve cores of four partitions, so the block is placed 48 times and
its density sets die cost.

A warp is 8 lanes of 32 bits, and a register holds one 32-bit word per lane
(256 bits). Each warp has 32 registers, spread over four banks of 8 by a
compiler-assigned bank number. A bank holds the registers of all sixteen warps
(128 registers) in two 64 x 256 single-port SRAM macros stacked by address.

The main figures of the block are listed below.

=============================  ==============================================
Item                           Value
=============================  ==============================================
Process                        ASAP7, 7.5-track cells, signals on M1 to M7
Core clock                     ``clk_core``, 800 MHz (1.25 ns)
Register port clock            ``clk_cfg``, 100 MHz, asynchronous
Register file                  512 registers of 256 bits in 8 macros
Issue and dispatch rate        1 instruction per cycle peak
Sustained rate                 at least 0.7 dispatches per cycle (mixed workload)
Issue to dispatch              6 cycles without contention
Operand collectors             ``COLLECTORS`` = 5 (3 to 5 legal), 3 slots each
Core                           166.9 x 250.3 um
Size                           about 58,800 cells without taps, and 8 macros
=============================  ==============================================

Every delivered layout is built on the register port of the interface
specification, Section 3.3, from the RTL of commit ``3fb9b21``, and was
signed off in run 44, whose figures the Spree-OC results and history,
Section 2, lists. A figure that names an earlier run is the measurement that
a decision of the design rests on, made on the layout of that run.

A register is named by ``{warp[3:0], bank[1:0], index[2:0]}``. Inside bank
``bank`` its address is ``{warp, index}`` (7 bits). Address bit 6
(``warp[3]``) selects the macro of the pair (0 for ``u_sram_lo``, 1 for
``u_sram_hi``) and bits 5:0 are the macro address. Lane k occupies bits
32k+31:32k of each 256-bit field, and mask bit k enables lane k.

The ports, handshakes, register map and interface rules are given in the
Spree-OC interface specification. This document describes the inside of the
block and the derivation of its sizes and margins.

2. Units
========

The RTL has one module per file. The units are listed below in data-flow
order.

=====================  ======================  ===============================================
Module                 Instances               Function
=====================  ======================  ===============================================
``issue_buffer``       ``u_issue_buffer``      2-entry skid buffer at the issue port, registered ``issue_ready``
``budget_scoreboard``  ``u_scoreboard``        window counts, write credits, grant and split, collector allocation
``bank_arbiter``       ``u_bank0`` to          one access per bank per cycle, write queue, read-merge-write,
                       ``u_bank3``             hazard holds, pair read mux, bank output register
``rf_sram``            ``u_sram_lo``,          wrapper of ``fakeram7_64x256`` (``u_macro``), with its own clock input
                       ``u_sram_hi`` per bank
``operand_crossbar``   ``u_crossbar``          6 sources (4 banks, ALU bus, load bus) into 3 x ``COLLECTORS`` slots
``operand_collector``  ``g_collector[i]``      3 operand slots, instruction fields, ready tracking
                       ``.u_collector``
``dispatch_stage``     ``u_dispatch``          choice of the collector to dispatch, 2-entry dispatch skid
``alu_wb_register``    ``u_alu_wb``            port register of the ALU writeback bus
``load_buffer``        ``u_load_buffer``       2-entry buffer of load returns, registered ``load_ready``
``cfg_port``           ``u_cfg_port``          ``clk_cfg`` side of the register port
``cfg_registers``      ``u_cfg_registers``     ``clk_core`` register file and its side of the handshake
``reset_sync``         ``u_reset_core``,       reset synchronizers
                       ``u_reset_cfg``,
                       ``u_reset_cfg_core``
``clock_gate``         many                    wrapper of ``ICGx2_ASAP7_75t_L``
``sync_cell``          2                       wrapper of the 2-flop synchronizer
=====================  ======================  ===============================================

Every port is registered at the boundary. The issue buffer, the load buffer,
the ALU bus register and the input registers of ``cfg_port`` capture the
inputs, and the dispatch output register and the ``cfg_port`` output flops
drive the outputs. No input reaches an output through logic alone, and no
input passes more than an enable or a 2:1 mux before its register.

3. Pipeline
===========

An instruction that meets no contention moves through the stages below. Cycle
numbers count from the issue handshake in cycle 0.

=====  =====  ==================================================================
Cycle  Stage  Work
=====  =====  ==================================================================
0      IS     handshake, and the instruction enters the issue buffer at the end
              of the cycle
1      BC     budget check on the issue buffer head, and at the end of the cycle
              a grant allocates a collector, registers the read requests, takes
              the write credit, places the reservations and updates the counters
2      RA     each bank arbiter picks one access from registered state and drives
              address, ``ce_in``, ``we_in`` and write data to the macro pins
3      RD     macro read (about 240 ps derated), pair mux, bank output register
4      XB     crossbar from the bank output registers into the collector slots
5      DS     the dispatch stage picks a complete collector from registered state
              and loads the dispatch output register
6      --     ``dispatch_valid`` high
=====  =====  ==================================================================

The latency from the issue handshake to ``dispatch_valid`` is 6 cycles, which
is the specification's limit. The pipeline has no spare cycle. A timing fix
that adds a register must remove one elsewhere. An instruction with no source,
or with all its sources served by the bypass of Section 6, needs no bank read
and reaches ``dispatch_valid`` 3 cycles after the issue handshake.

An ALU result is written as follows. The ALU bus handshake in cycle h is
captured by ``alu_wb_register``, which holds the result in cycle h+1. The
result is pushed into its bank's write queue at the end of h+1, and the earliest
bank write is in h+2. A full-mask write is one bank access. A partial write
(any mask other than 8'hFF) is a read in cycle c and a merged write in cycle
c+2, in which the bank output register is merged with the queued data by mask.
A zero-mask ALU write is the exception. It is retired from the queue head
without any bank access, and its credit returns then.

4. Budget scoreboard
====================

4.1 Window count
----------------

The scoreboard limits the accesses planned for each bank over a window of the
coming W cycles (register ``WINDOW``, 1 to 16). For each bank b it keeps:

* R[b], the operand reads granted to b and not yet performed. A bank works them
  off at most one per cycle from the next cycle on, and at most W of them fall
  in the window. A read still counts in C[b] for the grant of the cycle in
  which it is performed, and leaves R[b] at the end of that cycle.
* A timeline of the coming cycles. Slot k holds the number of ALU write
  accesses reserved on b for cycle now+k, and the timeline moves by one slot
  cycle. Reservations are made at offsets 11 and 13 (Section 4.2) and have
  moved by one slot when the next cycle begins. Slots 1 to 12 therefore hold
  them all, and later slots are always empty.
* A[b], the sum of slots 1 to W, which is the number of reserved writes in the
  window.

The window count is C[b] = min(R[b], W) + A[b].

A[b] is kept incrementally. Each cycle the slot that becomes the current cycle
leaves it and the slot that enters the window joins it. A new reservation made
at offset k joins the next cycle's A[b] when k is at most W + 1, because it is
then at slot k - 1.

The grant logic reads W through a registered mask (bit k set when k <= W),
which is loaded together with ``WINDOW``. After a write to ``WINDOW`` the
scoreboard grants nothing for two cycles, split remainders included. In the
first cycle it sums all A[b] over the new window and registers the sums, and
in the second it takes them in place of A[b], so the new window starts from an
exact count. The same pause follows every core reset. It ends before an
instruction issued after the reset can reach BC.

4.2 Reservation offsets
-----------------------

An ALU destination is reserved at the cycle in which an uncontended
instruction's result is written. Counted from the BC cycle (offset 0), the
offsets follow from the pipeline table and the ALU latency of 4 cycles, as
listed below.

===========================================  ===========  ======
Event                                        Issue cycle  Offset
===========================================  ===========  ======
Issue handshake (IS)                         0            -1
Grant (BC)                                   1            0
``dispatch_valid`` high, dispatch handshake  6            5
ALU bus handshake (4 cycles later)           10           9
Result held in ``alu_wb_register``           11           10
Full-mask write, or read of a partial write  12           11
Merged write of a partial write              14           13
===========================================  ===========  ======

A full-mask ALU destination therefore reserves offset 11. A partial mask
reserves its read at offset 11 and its merged write at offset 13. The mask is
known at issue, and a zero mask also reserves both, although its write will be
retired without a bank access. Load returns are not reserved, because their
latency is not fixed. They take the cycles that remain.

4.3 Demand and grant
--------------------

The demand d[b] of the instruction at the head of the issue buffer is the
number of distinct source registers in bank b that the bypass does not serve,
plus its own reservations in bank b with an offset of W or less.

The grant rules are applied in the order below.

1. Bank b passes when C[b] + d[b] <= B[b], where B[b] is register
   ``BUDGETb``, or when C[b] = 0. The second case lets a demand larger than the
   budget through, so that no setting can deadlock.
2. An ALU destination (``dst_valid`` and ``dst_alu``) needs a free write credit
   of its bank. Each bank has Q = 4 credits and a write queue of exactly 4
   entries. A credit is taken at grant and returned when that write is
   performed, or when a zero-mask write is retired. A credit returned in cycle
   t is free for a grant from cycle t+1, unlike a collector (rule 3).
3. A free collector is needed. The collector that the dispatch stage empties in
   the same cycle counts as free, because the dispatch stage decides from
   registered state only.
4. With split disabled (``CONTROL`` bit 0 low), the instruction is granted
   whole when all banks with demand pass and a credit and a collector are
   free. Otherwise it waits whole.
5. With split enabled, the instruction is granted when a credit and a collector
   are free and its destination bank b has room for the instruction's own
   reservations in the window, that is, when C[b] plus those reservations is at
   most B[b], or when C[b] = 0. A destination with no reservation in the window
   (every destination at W below 11) needs no room. Only reads are split off.
   The collector, the credit and the reservations are taken, and the reads of
   the passing banks are granted. The reads of the failing banks stay at BC as
   the remainder. Its demand d[b] is its remaining reads in bank b alone,
   because its reservations were placed at the first grant and A[b] counts them
   once they lie in the window. The remainder is retried every cycle ahead of
   the next instruction, and the reads of each bank are granted as soon as that
   bank passes. The issue buffer pops when the last read has been granted.

With W of 13 or more, both reservation offsets lie inside the window at grant,
so each access planned for a bank was part of a demand at its grant, and C[b]
stays within B[b] with split enabled or disabled. The exceptions are a grant
through the C[b] = 0 case and a register write that lowers B[b] or raises W
from below 13. With W below 13, a reservation beyond the window enters A[b]
later without a check, and the bound holds at grant only (Section 17.7).

The path from the bank fields of the issue buffer head through C, the compare,
the grant and the counter update closes in one cycle, because the next
candidate depends on it. It is one of the two expected critical paths.

5. Bank arbiter
===============

5.1 Priority
------------

Each bank performs one access per cycle, on the macro that address bit 6
selects. The arbiter decides from registered state with the priority below,
highest first.

1. The merged write of a read-merge-write whose read was performed two cycles
   before. It has absolute priority. Only one read-merge-write is in flight per
   bank.
2. The write queue head. ALU writes leave in arrival order. A full mask is
   written, and a partial mask starts a read-merge-write. If an older load
   return to the same register is in the load buffer, the head waits, and the
   load buffer head takes the cycle if it targets this bank and can be
   performed. Loads leave in order, which brings the older load first. A head
   that cannot go, because its older load cannot go yet or because it is
   partial while a read-merge-write is in flight, leaves the cycle to the rules
   below.
3. The load buffer head, if it targets this bank and became the head in cycle
   s, from cycle s+W on.
4. Operand reads, oldest collector first and lowest slot first, among the reads
   whose register has no pending write.
5. The load buffer head. A full mask is written, and a partial mask starts a
   read-merge-write.

Each collector slot keeps a registered flag of the writes to its register that
are pending inside the block. The writes that entered at the ports in the last
cycle (the ALU bus register and a new load) are compared with the slots in the
current cycle, and rule 5 looks at the waiting reads before that compare. If
only those new writes hold back every waiting read of a bank, neither rule 4
nor rule 5 takes the cycle, and the bank stays idle for one cycle.

The macros have no write mask, and each partial write is a read-merge-write.
The read brings the old word into the bank output register, and the merged
word is written two cycles after the read, which is the one cycle in which the
bank output register holds the old word. Rule 1 guarantees that cycle. No
other access can delay the merged write onto another register's word. Rule 3
bounds the wait of a load return behind operand reads. A load return can still
wait behind writes (rules 1 and 2).

5.2 Pending writes and write order
----------------------------------

A write to register R of bank b is pending while it is held in any of these
places: an entry of b's write queue, the ALU bus register (if it targets b),
or an entry of the load buffer (if it targets b). A read-merge-write under way
still counts. An entry leaves the write queue or the load buffer when its final
write is performed.

Writes to one register are performed in the order of their handshakes at the
ports, as follows.

* When an ALU write is pushed into a write queue, the entry records how many
  load buffer entries hold the same register. Those loads are older, and the
  entry waits until that many loads to its register have been performed.
* When a load return is accepted, the entry records how many write queue
  entries and ALU bus register contents hold the same register at its
  handshake. It waits until that many of them have been performed. The count
  is formed in the load's first cycle in the load buffer, over the same writes,
  which keeps the load port a plain capture. A load is therefore written at the
  earliest one cycle after it enters the buffer, in its second cycle there.

A load return and an ALU write with handshakes in the same cycle are ordered
load first. Under the interface rules the two cannot meet on one register in
one cycle (the Spree-OC interface specification, Section 6).

One bank read of register R fills all slots of its collector that wait for R.
A register named by two sources of one instruction is therefore read once.

6. Bypass and ordering
======================

At BC each used source of the issue buffer head is compared with the ALU bus
register and with the load buffer head. A match with a full mask fills the slot
at allocation, through the crossbar's ALU-bus and load-bus inputs, and no bank
read is made. The bypass takes only the newest pending write to the register:

* The ALU bus register is always the newest write, because any other pending
  write to the register is older.
* The load buffer head is used only when no other write to the register is
  pending, that is, no write queue entry, no ALU bus register content and not
  the other load buffer entry.
* A load in its first cycle in the buffer has not yet been compared with the
  write queues. In that cycle it is used only when no other write is pending
  anywhere in its bank. The rule per register applies from the next cycle.

A partial write is never bypassed. The bypass is applied at the first grant of
an instruction only, and reads left in a split remainder are bank reads. A slot
that waits for a bank read is not filled by a later write. It reads the bank after the last pending write to its
register has been performed, because rule 4 of Section 5.1 holds the read
until then.

With the scheduler rule of the interface, these rules give the ordering that
the lanes see. A source read by an instruction issued in the same cycle as the
handshake of a write to that register, or later, returns the written value.
The bypass covers the ALU bus case at full speed, and the other cases wait
for the bank.

7. Collectors and dispatch
==========================

The block has ``COLLECTORS`` collectors of 3 slots each. A collector is
allocated at BC, the lowest free index first, and freed when the dispatch
stage moves its instruction out. Collector ages follow allocation order and are
kept in an age matrix.

The dispatch stage picks the oldest complete collector that has no older
allocated collector of the same warp. The instructions of one warp therefore
dispatch in issue order and the instructions of different warps dispatch oldest ready
first. It moves an instruction only when the dispatch skid has space, judged
from registered state. The skid is the output register that drives the ports
and one more register (2 entries). ``dispatch_ready`` steers only the skid, and
``dispatch_valid`` and all dispatch payload come straight from flops. An unused
source (its ``src_valid`` bit low) dispatches all zeros, and a used one
dispatches all 8 lanes whatever the mask.

Without contention a collector is held from the end of BC (cycle 1) to DS
(cycle 5), and BC can reuse it in cycle 5. A collector therefore turns over
every 4 cycles, and 4 collectors reach one dispatch per cycle. The fifth
collector covers bank conflicts, split remainders and dispatch back-pressure.

8. Clocks and modes
===================

``clk_core`` runs at 800 MHz and is locked 1:1 to the LPDDR5-6400 command
clock. ``clk_cfg`` runs at 100 MHz and is asynchronous to ``clk_core``. It
clocks only the outer side of the register port and scan chain 8. The modes
are listed below.

=========  ==========  =========  ===========  ===============================
Mode       clk_core    clk_cfg    ``scan_en``  Use
=========  ==========  =========  ===========  ===============================
``func``   1.25 ns     10 ns      0            normal operation
``shift``  10 ns       10 ns      1            scan shift at 100 MHz
=========  ==========  =========  ===========  ===============================

The clock uncertainty is 35 ps for setup and 10 ps for hold on both clocks in
both modes. The register port crosses between the clocks by a 2-flop
synchronizer on the request and another on the acknowledge. Address, write
data and read data are qualified data and need no synchronizer. ``cfg_port``
loads the request's fields with its request register and holds them while it
is high and for one ``clk_cfg`` cycle after it falls, longer than the core side
sees the synchronized request. The core side holds the read data from before
the acknowledge rises until the next request.

The macros' clock pins are fed from an early tap of the ``clk_core`` tree,
about 60 ps ahead of the registers that drive the macro inputs. The macro
inputs have a hold time of 55 ps after the 10% derate, and 2,112 of them
(8 x (256 + 6 + 2)) are driven from nearby registers. The early tap meets that
hold without delay buffers. It costs the address and write paths 60 ps, which
are short, and gives the read path the same 60 ps.

In the layout run recorded in runs/, the macros have a clock tree of their own
from the ``clk_core`` port, and their clock arrives 64 to 67 ps ahead of the
registers that drive the macro inputs at SS. The worst hold slack at the macro
inputs after detailed routing is +32 ps, with no hold buffer there. That slack
rests on the macro's typical-only Liberty view and is an estimate.

9. Resets
=========

9.1 Reset domains
-----------------

Each reset pin is asynchronous at the boundary and enters through its own
``reset_sync``, two flops on the destination clock. The synchronizers assert
and release their output synchronously, and the flops behind them then reset
synchronously. The three domains are listed below.

=====================  ===========  ==========  ====================================================
Synchronizer           Pin          Clock       Resets
=====================  ===========  ==========  ====================================================
``u_reset_core``       rst_core_n   clk_core    all control state of the core, including the
                                                register values (``WINDOW``, ``BUDGET0`` to
                                                ``BUDGET3``, ``CONTROL``)
``u_reset_cfg``        rst_cfg_n    clk_cfg     the control state of ``cfg_port``
``u_reset_cfg_core``   rst_cfg_n    clk_core    the core side of the register port handshake
                                                (request synchronizer, acknowledge flop, done state)
=====================  ===========  ==========  ====================================================

Only control state is reset, meaning valid bits, pointers, counters, credits,
order counts and state machines. Payload (data, addresses, masks and ``ctrl``)
is not reset. Control state is not behind a clock gate, which lets a reset
clear it while the gate of its payload is closed.

The low-power layout (Section 23) puts two gates in front of registers that
are not payload. Each is forced open by the synchronized reset of its
registers' domain or holds no reset state, as listed below. The acknowledge
flop, ``window_update``, ``window_fix`` and every synchronizer and
reset-synchronizer flop stay ungated.

================================  ==========================================  ===================================
Gate                              Registers                                   Enable
================================  ==========================================  ===================================
``u_cfg_registers``               ``WINDOW``, ``BUDGET0`` to ``BUDGET3``,     synchronized request high, or the
``.u_gate_values``                ``CONTROL`` (reset by ``u_reset_core``)     ``u_reset_core`` reset asserted
                                  and ``read_data`` (not reset)
``u_scoreboard.u_gate_window``    window totals (not reset)                   ``window_update``
================================  ==========================================  ===================================

9.2 Core reset alone
--------------------

A core reset returns the control state and the values of the register map to
their reset values and drops all instructions and writes in
flight. A write that was accepted at the ports and not yet performed may be
lost, and its register then holds either its old or its new value, lane by
lane. The
register contents survive otherwise. While the control state holds its reset
values, ``issue_ready``, ``load_ready`` and ``dispatch_valid`` are low. The ALU
bus is ignored while the internal core reset is asserted and for the 4 cycles
after it, because only results of dropped instructions can arrive then. Credits
return to Q, so a result of a dropped instruction must not be written.

The register port keeps its handshake across a core reset, because its core
side belongs to the ``rst_cfg_n`` domain. While the synchronized core reset is
asserted, no new request is performed or acknowledged, and an acknowledge
already given falls only after the request falls. A request pending when the
core reset ends is performed after it, against the reset values. A request can
still be performed in the two ``clk_core`` cycles after ``rst_core_n`` falls,
before the synchronizer asserts the reset, and the reset then replaces the
value it wrote.

A load dispatched before a core reset returns to a partition that no longer
knows it and cannot tell it from a new one. The load/store unit must therefore
cancel or drain all such loads before issue resumes. This is an interface
rule.

9.3 Register port reset alone
-----------------------------

A reset of ``rst_cfg_n`` alone resets ``cfg_port`` and the core side of the
handshake. ``cfg_ack`` and the request register fall, and the core side then
sees the request low and finishes its handshake. The register values and all
core traffic are not affected. A request that the reset abandons may or may not
have been performed. A request raised in the first ``clk_cfg`` cycle after the
reset ends is performed. The requester is reset by ``rst_cfg_n`` as well and
drops ``cfg_req``. A request held through the reset is performed again, which
is harmless here, because a write stores the same value again and a read has no
side effect.

The port-level timing of both resets is given in the Spree-OC interface
specification, Section 7.

10. Clock gating and scan
=========================

The wide payload registers are clocked through ``clock_gate``, a wrapper of
``ICGx2_ASAP7_75t_L`` whose test enable is ``scan_en``. These are the collector
slots, the dispatch skid, the bank output registers, the write queue entries,
the load buffer entries and the ALU bus register. Each gate opens only in the
cycles in which its register may load. Control state is not gated (Section 9.1).

The low-power layout adds the two gates of Section 9.1. It also holds the
data inputs of two payload registers at zero while their gates are shut: the
collector slots take their input only in a cycle in which the slot is
written, and each write queue entry sees the ALU bus only when the bus writes
to its bank (Section 23.3).

The block has full scan. The flops are replaced by scan flops after the
floorplan and stitched by location after a first global placement, into 8
chains on ``clk_core`` and 1 chain on ``clk_cfg`` (``scan_in[8]`` and
``scan_out[8]``). Within the chains the flops are grouped by the clock-gate
branch that clocks them, so that neighbours in a chain share a branch of the
clock tree and shift hold needs few buffers. No chain ends on the first stage
of a synchronizer. In the RTL ``scan_in`` is unread and ``scan_out`` is tied
to 0. With ``scan_en`` high, all clock gates are open and the chains shift at
100 MHz.

The chain lengths of the layout run recorded in runs/ are listed below.

=========  ==========  ==========================
Chains     Clock       Flops per chain
=========  ==========  ==========================
0 to 7     clk_core    1,617 or 1,618
8          clk_cfg     31
=========  ==========  ==========================

The 12,971 scan flops are all the flops of the block. A ``clk_core`` chain
shifts in about 16.2 us.

11. Memories
============

Each bank is a pair of ``fakeram7_64x256`` macros, 8 in all. Their properties
are listed below.

=====================  ========================================================
Property               Value
=====================  ========================================================
Organisation           64 words of 256 bits, single port, no write mask
Size                   33.25 x 46.8 um
Pins                   all on one 46.8 um edge, on M4, at 0.048 um pitch
Pin groups             read data in the lowest 12.3 um of the edge, write data
                       from 19.5 to 31.8 um, address at 39 um, ``we_in``,
                       ``ce_in`` and ``clk`` in the top 0.3 um
Obstructions           M1 to M4 over the whole macro
Supply                 M4 straps across the macro
Access time            218 ps typical, 240 ps with the 10% derate
Setup and hold         50 ps each typical, 55 ps with the 10% derate
=====================  ========================================================

The kit gives a typical Liberty view only. Its delays and checks therefore
carry a 10% derate (late and early), and the timing and power figures that
rest on the macros are estimates. The kit ships no behavioural model of this
macro, and the project supplies one behind ``rf_sram``. ``rf_sram`` also
gives the macro its own clock input, for the early tap of Section 8.

12. Floorplan and pins
======================

12.1 Outline
------------

The outline is a rectangle with its long edges east and west and a height of
1.5 times its width (1.3 to 1.6 allowed). The core is sized so that standard
cells and macros fill 48% of it at the floorplan, with the scan netlist.
Section 17.2 derives a core of about 167 x 250 um.

The RTL was frozen at commit 2fa62ce. The outline at freeze, as the signed-off
layout (run 7 in runs/) measured it, is listed below. From freeze on the core
is fixed in the flow's settings, and the sizing from the netlist's area only
reports the utilization it gives. Later RTL changes need a reason from a
report, a review or a failing test.

=============  ==================  ============
Outline        Width x height      Area
=============  ==================  ============
Die            169.236 x 252.72    42,769 um2
Core           167.076 x 250.56    41,863 um2
=============  ==================  ============

12.2 Macro placement
--------------------

The macros stand in two columns, against the west and the east core edges,
with the logic channel between them. All macro pin edges face the channel.
Each bank is a vertical pair mirrored about its seam, with ``u_sram_hi``
above, so that the read data pins of both macros meet at the seam, where the
pair mux and the bank output register are placed. Banks 0 and 2 stand against
the north core edge and banks 1 and 3 against the south edge. The spare
height of each column lies between its two banks. The macros keep a halo of
3 um on their east and west sides and 1 um on their north and south sides.
The orientations are listed below.

=========  ======  ==============  ==============
Column     Banks   Upper macro     Lower macro
=========  ======  ==============  ==============
West       0, 1    MY              R180
East       2, 3    R0              MX
=========  ======  ==============  ==============

The macro pins are on M4 at 0.048 um pitch, and 46.8 um is exactly 975
pitches. A mirrored macro abutting an upright one would put its pins half a
pitch off the tracks. The seam gap is therefore 0.024 um plus a whole number
of M4 pitches, which puts the pins of both macros on track. The floorplan
places each upright macro with its lower edge on a whole M4 pitch and each
flipped one half a pitch off.

The seam gap is 0.072 um, which is 0.024 um plus one M4 pitch. With a gap of
0.024 um, the 0.096 um M4 supply straps of the two macros broke the 0.072 um
spacing of wide M4 at detailed routing. In the layout run recorded in runs/,
every macro pin is on track.

The logic channel holds, from north to south, the issue buffer and the
scoreboard, the arbiters of banks 0 and 2 beside their seams, the crossbar,
the collectors and the dispatch register (toward the east), the arbiters of
banks 1 and 3 beside their seams, and the load buffer. The floorplan is
sketched below.

.. code-block:: text

               north: issue_*, clk_core, rst_core_n
      +--------+---------------------------------+--------+
      | B0 hi  |  issue buffer, scoreboard       | B2 hi  |
      |--seam--|  B0 arbiter        B2 arbiter   |--seam--|
      | B0 lo  |                                 | B2 lo  |
      |        |  crossbar, collectors,          |        |   east:
      |        |  dispatch register (east side)  |        |   dispatch_*,
      | B1 hi  |                                 | B3 hi  |   alu_wb_*
      |--seam--|  B1 arbiter        B3 arbiter   |--seam--|
      | B1 lo  |  load buffer                    | B3 lo  |
      +--------+---------------------------------+--------+
               south: load_*
      west, between banks 0 and 1: cfg_*, clk_cfg, rst_cfg_n, scan_*

12.3 Pins
---------

The pins are placed by side as listed below.

======  =====================================================  =====  =====
Side    Ports                                                  Pins   Layer
======  =====================================================  =====  =====
North   ``issue_*`` over the channel, with ``clk_core`` and    73     M5
        ``rst_core_n`` at the centre
East    ``dispatch_*``, ``alu_wb_*`` along the whole edge      1,095  M6
South   ``load_*`` over the channel                            275    M5
West    ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``, ``scan_*``,     59     M6
        between banks 0 and 1
======  =====================================================  =====  =====

M6 is the only horizontal signal layer that is free over the macro columns.
The east pins are spread evenly along the edge, 2 um in from each corner, at a
step of a whole number of M6 tracks (at least 2). The control fields of both
interfaces come first at the north end. The lanes follow in order, lane 0 at
the north. Within a lane, the mask bits of both interfaces come first, and then
bit by bit the three dispatched sources and the ALU writeback word, so that one
bit slice of the dispatch register and the ALU bus register shares its stretch
of the edge. Section 17.3 compares the pins with the M6 tracks.

Signals are routed on M2 to M7 and clocks on M4 to M7. M8 and M9 belong to the
chip's power grid.

13. Power grid
==============

The grid carries VDD and VSS over the whole core. Each strap row holds one VDD
and one VSS strap per pitch. The layers are listed below.

=====  ==========  ========  ==========  ==========================================
Layer  Direction   Width     Pair pitch  Use
=====  ==========  ========  ==========  ==========================================
M1     along rows  0.018 um  0.54 um     rails of the standard-cell rows
M2     along rows  0.018 um  0.54 um     rails over the M1 rails
M5     vertical    0.12 um   5.4 um      straps over the core and the macros
M6     horizontal  0.288 um  5.4 um      straps
M7     vertical    0.544 um  10.8 um     straps, which are the block's supply pins
=====  ==========  ========  ==========  ==========================================

The M4 supply straps of each macro take vias to the M5 straps over them. M8 and
M9 are left to the chip, whose grid connects to the M7 pins. The layout run
recorded in runs/ builds the grid with these pitches, with V4 vias from every
M4 supply strap of each macro to the M5 straps over it and M6 to M7 vias at a
cut pitch of 0.34 x 0.08 um.

The static drop is at most 3% of the supply on each rail (VDD and VSS), with
the power of the workload run and 3 mW added for each macro. The drop is
measured with all M7 supply pins held at the supply. In a hierarchy the drop
limit is divided between the levels, because their drops add. The share of this
block and the chip's obligation are stated in the Spree-OC integration notes,
Section 5. The first power-grid run reports the drop at each macro, which
depends on the V4 cuts between the macro's M4 straps and the M5 straps.

14. Timing budgets
==================

14.1 Port budgets
-----------------

The port budgets are the specification's and count from the mean clock arrival
at the registers. Each ready takes its own port's figure, minimum delays are 0,
outside drivers are ``BUFx4_ASAP7_75t_R`` and outside loads 10 fF. The room
left inside is the period less the uncertainty (35 ps) and the outside delay,
as listed below.

==================  ==========  ==========  ======  ========================================
Ports               Input max   Output max  Inside  Used for
==================  ==========  ==========  ======  ========================================
``issue_*``         500 ps      500 ps      715 ps  capture in the issue buffer,
                                                    ``issue_ready`` from a flop
``alu_wb_*``        625 ps      --          590 ps  capture in the ALU bus register
``load_*``          680 ps      680 ps      535 ps  capture in the load buffer,
                                                    ``load_ready`` from a flop
``dispatch_*``      560 ps      560 ps      655 ps  outputs from flops, ``dispatch_ready``
                                                    into the skid control only
``cfg_*``           4 ns        4 ns        5.965   ``clk_cfg``, 10 ns period
                                            ns
all, ``shift``      4 ns        4 ns        5.965   10 ns period
                                            ns
==================  ==========  ==========  ======  ========================================

The inside figure covers the wire from the pin, the clock-to-output or setup
time of the port register and the skew of that register from the mean arrival.
The tightest is the load port at 535 ps, whose register is placed at the south
edge. Each input goes straight into its port register, with at most an enable
or a 2:1 mux in front of it. Compares against an incoming load or ALU result
are made one cycle later, from the port registers.

14.2 Internal paths
-------------------

Two internal paths are expected to be critical. The first is the BC grant of
Section 4.3. The second is the macro read into the bank output register, which
takes about 240 ps of derated access and then the pair mux, and gains the 64
to 67 ps of the early macro clock (Section 8). Setup is checked at SS (0.63 V,
100 C) with 5% OCV and hold at SS and FF. Placed timing at SS, with scan flops, clock gates, OCV
and uncertainty, must be within about 5% of the period (62.5 ps) before
routing starts. The first placement measures both paths.

14.3 Hold
---------

Hold is repaired twice. The clock-tree and global-routing stages keep a
margin of 10 ps on estimated wires. After detailed routing, the routed layout
is extracted and timed in both modes at FF, and every endpoint below 12 ps
gets a delay cell ahead of it, or below 15 ps where the path starts at an
input port, as long as its setup slack at SS stays at 50 ps or more. The
targets sit above the 10 ps kept at sign-off by the largest difference seen
between the router's timing and sign-off's: 1.8 ps on scan-in links and
3.5 ps on input paths, whose budgets count from the mean clock arrival that
each timer takes from its own wires.

15. Kit-update readiness
========================

After the first sign-off, the foundry's kit update bans every SLVT flop and
latch and the lowest drive strength of each AOI and OAI family, and raises the
wire capacitance of M2 to M5 by 10%. The ECO that applies it may change at most
4% of instances and must keep the macros, pins and power grid in place. Of the
28 AOI and OAI families in the kit, 20 have a single drive, so the whole family
is banned, and replacing one of their cells takes two or more changed
instances.

The frozen flow therefore follows these rules:

* No SLVT sequential cell is used. This covers flops, latches and clock gates,
  which are kept out for hold at FF and for leakage.
* No AOI or OAI cell of the lowest drive of its family is used, in synthesis
  and in each repair step.
* Each layout report counts the cells of the banned classes, and that count
  must be zero. The 4% of the ECO is then left for timing repair.
* Setup at SS keeps at least 25 ps of slack for the added capacitance
  (Section 17.5).

SLVT cells remain allowed in combinational logic, within the specification's
35% of cells.

16. Verification
================

16.1 Testbench
--------------

The testbench drives every port of the block and checks each dispatched
operand, lane by lane, against a register file that it builds from the write
handshakes at the ports. It also checks the dispatch order within each warp,
the zero operands of unused sources, the port rules of the Spree-OC interface
specification and forward progress. In every ``clk_cfg`` cycle it predicts
``cfg_ack`` from ``rst_cfg_n`` and ``cfg_req`` alone, by the latency and reset
rules of the interface specification, Sections 3.3 and 7.2, and fails on any
difference other than a rise that a core reset holds back. A run is selected
by its plusarg (``+test=NAME``). Every run is made from zero state and from
random state, and the eleven runs take about 1.4 s together. The runs are listed
below.

================  ==============================================================
Run               Coverage
================  ==============================================================
``workload``      mixed workload at the reset values, 20,000 cycles after 1,000
                  cycles of warm-up, ``dispatch_ipc`` of at least 0.7
``uncontended``   single instructions and conflict-free streams, latency of
                  exactly 6 cycles, or 3 for an instruction without a bank
                  read, and one dispatch per cycle
``conflicts``     bank conflicts with split enabled and disabled, tight budgets
                  and windows, ALU writes behind reads of one bank at W = 4 to
                  16, one register named by every source, and the exact latency
                  of an instruction at the budget limit on every bank
``partial``       partial and zero masks, write queues filled with partial
                  writes under dispatch back-pressure, partial loads beside
                  partial ALU writes
``hazards``       reads at the earliest legal cycle after a write, the bypass of
                  the newest write, write-after-write chains, and a read issued
                  in the handshake cycle of a partial ALU write for every bank,
                  collector, slot and write queue entry
``loads``         loads against a bank saturated by reads at W = 4, 10 and 16,
                  read-merge-writes of loads, loads behind queued ALU writes to
                  their register and the reverse, many loads in flight
``cfg``           reset values, clamping, the identification registers
                  (addresses 6 and 7, read and written with ones), settings
                  changed under traffic, budgets of 1 against three-source
                  instructions
``core_reset``    core resets in mid-traffic with results and loads outstanding,
                  results of dropped instructions in the ignore window,
                  register-port requests at each phase and during the reset,
                  and resets of 3 to 6 cycles each followed by an issue in R+1,
                  its ALU result in R+11 (the earliest the ALU rule allows), a
                  register write raised in the first ``clk_cfg`` cycle after R,
                  and a drained load in R+1 with the first issue in R+2
``cfg_reset``     register port resets alone in mid-traffic and in
                  mid-handshake, requests held through the reset and raised
                  from R-2 to R+1, and resets released under a conflict-free
                  stream, each followed by an issue, an ALU result and a load
                  in the first ``clk_core`` cycle after the core side leaves
                  its reset, and a register write raised in R+1, then reads
                  abandoned by a 3-edge reset that falls 1 to 4 cycles after
                  the request, each followed by a write that returns the last
                  acknowledged read, a read abandoned by a pin that falls 7.5
                  or 8.3 ns into the next cycle, and a write acknowledged in
                  A-1 after an abandoned read
``backpressure``  ``dispatch_ready`` low most of the time, stalls that fill the
                  skid, the collectors and the issue buffer, and core resets
                  under full back-pressure
``scan_shift``    four three-source instructions waiting on bank 1 when both
                  clocks stop, 400 shift cycles at 10 ns with random
                  ``scan_in`` and every functional input low, then both resets,
                  a refill of the register file, the reset values and traffic
================  ==============================================================

At the reset values the ``workload`` run measures a ``dispatch_ipc`` of
0.7478, and the ``uncontended`` run a latency of 6 cycles. The rate depends on
the mix, and a larger share of three-source instructions lowers it. The mix
that the ``workload`` run draws is listed below.

==================  ===========================================================
Quantity            Draw
==================  ===========================================================
Used sources        none 0%, one 15%, two 35%, three 50%
Destination         ALU 70%, load 15%, none 15%
Mask                8'hFF 80%, 8'h00 2%, and 18% drawn uniformly from 8'h00 to
                    8'hFE
Registers           warp uniform over all warps, and the bank and index of each
                    source and of the destination uniform
Load return         due 20 to 60 cycles after the dispatch handshake (uniform),
                    and offered from then, earliest due first
``dispatch_ready``  low in 5% of cycles, drawn every cycle
Issue               an instruction offered in every cycle without one pending,
                    and held until its handshake
==================  ===========================================================

A draw that would break the scheduler rule is drawn again, up to 8 times, and
no instruction is offered in a cycle in which all 8 draws break it.

Each access after a reset is checked to be taken in its cycle, and its data
by the scoreboard, which reads back the registers written. Every run reads
both identification registers, all 16 bits, while it fills the register
file, and from then on every register write is checked to return the data of
the last acknowledged read (the interface specification, Section 3.3), also
after a read that a port reset abandoned. In every ``clk_cfg`` cycle
``cfg_rdata`` may change only at the edge at which ``cfg_ack`` rises for an
open read, an abandoned one included. The testbench's requester is reset by
``rst_cfg_n``, so from the pin's fall it drives ``cfg_req``, ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` low, unless it holds its request through the
reset. The pin falls at the falling edge of ``clk_cfg``, or at a chosen time
inside the cycle. The expected identification is 0 and 0 in every build but
revision 1 of the 32-warp derivative (Section 22). Every reset pulse
of the testbench holds its pin low for at least three rising edges of each
clock that synchronizes it, as the interface requires, and a run that applies
a shorter pulse fails. A shorter pulse can fall inside a synchronizer's setup
window and be seen or missed, so the block's response to it is not specified.
With a legal pulse, the results of instructions dropped by a core reset can
land from cycle A-1 to cycle R+1 of the ignore window. The ``core_reset`` run
places them in each of these cycles, into registers that it has written
beforehand, and reads the registers back. No legal sequence reaches cycles
R+2 and R+3. The ALU rule returns each result exactly 4 cycles after its
dispatch, and nothing is dispatched from cycle A on, so the last result of a
dropped instruction is due in A+3. A pin held low for N edges is seen low
for N edges, so R = A + N - 1, and with N of at least 3, A+3 is at most R+1.
The first result of an instruction issued after the reset is due in R+11 at
the earliest. Cycles R+2 and R+3 cover a pin change that a synchronizer
takes one edge late, inside its setup or hold window, which a simulation can
produce only with a pulse shorter than the interface allows. A sweep of the
case over pulses of 1 to 8 edges, with the pulse check turned off, put
results in R+2 only with pulses of 1 and 2 edges, and never in R+3 (run 34).

The bench draws its random stimulus every core cycle, and the register port
runs on the fixed 10 ns ``clk_cfg``, so the random part of every run differs
between the two periods. A case that must reach a given state therefore sets
that state up itself.

The figures of the ``workload`` and ``uncontended`` runs at each period and
warp count are listed below.

===========  =========  ================  ===========
Warps        Period     ``dispatch_ipc``  Latency
===========  =========  ================  ===========
16           1.25 ns    0.7478            6 cycles
16           1.066 ns   0.7516            6 cycles
32           1.25 ns    0.7508            6 cycles
32           1.066 ns   0.7474            6 cycles
===========  =========  ================  ===========

The bench reaches all lines and branches of the RTL at both warp counts, and
catches all 30 mutants of the default draw and all 20 in control logic at
both periods and both warp counts.

16.2 Reference model
--------------------

The reference model is a cycle model of the pipeline and the budget
scoreboard in Python, with a register-file reference that predicts every
operand from the handshakes. It gives the rates of Section 17 and implements
the grant rules of Section 4.3, including the split rule. Its tests
(``make model-test``, run in CI) are listed below.

====================================================  ==========================================
Test                                                  Check
====================================================  ==========================================
``test_uncontended_latency_is_six``                   every instruction of a sparse stream
                                                      dispatches in 6 cycles, at 3, 4 and 5
                                                      collectors
``test_conflict_free_stream_dispatches_every_cycle``  one dispatch per cycle and a latency of 6
                                                      at 4 and 5 collectors
``test_mixed_workload_rate_at_reset_values``          ``dispatch_ipc`` of at least 0.7 at W = 13
                                                      and B = 7
``test_operands_match_reference``                     every operand equals the reference, with
                                                      split enabled and disabled, at B = 7 and
                                                      B = 3
``test_budget_holds_at_grant``                        C[b] + d[b] <= B[b] or C[b] = 0 at every
                                                      grant
``test_window_count_never_exceeds_budget``            C[b] reaches B[b] and never exceeds it at
                                                      W = 13 and B = 5, with split enabled and
                                                      disabled
``test_alu_bypass_in_handshake_cycle``                a read issued in the ALU handshake cycle
                                                      takes the bypass and dispatches in 6
                                                      cycles
``test_load_bypass_only_from_newest_write``           a load buffer head with a younger queued
                                                      write is not bypassed, and the read gets
                                                      the merged value
====================================================  ==========================================

Eight further tests check the register-file reference itself, for merges by
lane, write order, the issue cycle of a read and a broken scheduler rule.

The warp count is a setting of the model, 16 by default and 32 for the
derivative of Section 20. Five tests cover it: the default of 16, the mixed
workload's rate and the uncontended latency over 32 warps, registers of warps
16 to 31 kept apart from those 16 below, and a scheduler that draws more
warps than the block holds. At 32 warps the model's mixed workload runs at a
``dispatch_ipc`` of 0.744 with the uncontended latency of 6 cycles.

A second model steps the register port one ``clk_cfg`` cycle at a time and
predicts ``cfg_ack`` from ``rst_cfg_n``, ``cfg_req`` and whether the core is in
reset, with the rules of the interface specification, Sections 3.3 and 7.2.
Its ten tests check the latency of 4 cycles each way, the cycles A and R, a
request held through the reset or raised from A-1 to R+2, a request dropped
in the reset, the acknowledge of the old request in A-2 and A-1, the absence
of a needed low phase, a rise held back by a core reset, and that its trace
check rejects an acknowledge two cycles early after a reset. The model also
holds the register map, and three more tests check the reset values and the
clamping, that the identification registers read their values and ignore
writes, and that a write returns the data of the last read. Revision 1's
copy of the model and its tests read 5 and 1 there (``make model-test-rev1``).

16.3 Murphi models
------------------

The register port and the bank's write ordering are model-checked in Murphi
(``make model``, run outside CI). A model fails the check when it reports an
error, crashes or runs past five minutes. The two models are described below.

The register port model has one rule for each edge of either clock, each move
of the requester and each change of a reset pin. All interleavings of the
two asynchronous clocks are explored, with either reset asserted at any step.
It keeps the synchronizers, the request and acknowledge flops and the done
state of both sides, and names each request by a tag that stands for its
address and data. It checks that each request is performed at most once and
acknowledged only after it has been performed, that ``cfg_rdata`` belongs to
the request acknowledged, that no acknowledge comes without an open request,
and that all requests complete once the resets stop. It passes only with the
reset and requester rules of the Spree-OC interface specification, Sections
3.3 and 7.

The bank model has one rule for each ``clk_core`` cycle, whose parameters are
the inputs of that cycle (the instruction issued, the ALU and load returns
and whether the load buffer head has waited its window). It holds one bank
with two registers of one warp, each of two lanes, the issue buffer, 2
collectors, the dispatch skid, the ALU bus register, a write queue of 2
entries with 2 credits, the load buffer with its order counts, read-merge-write
and the bypass. It checks that each operand is the newest write at issue where
it is read, that writes are performed in handshake order, that an idle
register holds its newest write, that credits match the ALU writes in flight,
that no queue overflows, and that all instructions and writes drain. The
model is cut as listed below, to finish within the time limit.

* One source or none per instruction.
* At most 3 writes per run, and at most one write between an instruction's
  issue and its handshake.
* A one-entry issue buffer and a one-entry dispatch skid, with
  ``dispatch_ready`` high.
* No budget stalls, and no RD or XB delay between the bank read and the slot.
* ALU masks 11, 01 and 00 and load masks 11 and 10 only.
* The other banks, the window counts, split and the data widths.
* The load's first cycle in the buffer. The model lets a load be written then
  and bypassed under the rule per register, where the RTL waits a cycle and
  applies the rule per bank (Section 6), which only delays.

A wider version, with two sources per instruction and no bound on the writes,
reached 17.2 million states in 15 minutes without an error and was stopped.
The results of ``make model`` are listed below.

================  ==========  =================================
Model             States      Run time
================  ==========  =================================
Register port     188,854     about 1 s
Bank              1,892,142   164 s with 4 threads
================  ==========  =================================

Each counterexample that the models find becomes a directed test of the
testbench.

Neither model depends on the warp count. The register port model has no
warps, and the bank model holds two registers of one warp, so the 32-warp
derivative of Section 20 is covered by the same models.

16.4 Sign-off and own checks
----------------------------

The installed sign-off command judges the function, logic, timing, layout and
decks of the routed block against the specification's limits, once for the
frozen database, once for the ECO database (Spree-OC Kit-Update ECO), and
twice for the 937.5 MHz grade's database, at its own limits and at the
800 MHz limits (Section 18), and likewise twice for the compact outline's
database (Section 19), twice for the 32-warp derivative's (Section 20) and
twice for its metal revision 1 (Section 22).
The block is a
single hardened level, so flat timing across levels does not apply to it.
The project's own checks cover what sign-off does not measure. They are
listed below, and each was seen to fail on a bad input.

============================  ==================================================
Check                         What it holds
============================  ==================================================
Floorplan check               core aspect, starting utilization, keep-outs, pin
                              sides, macro orientation and pin tracks, routing
                              layers, scan chains and their clocks; in the
                              32-warp derivative the spare islands' mix,
                              fixed places, ties and reach (Section 21), and
                              in revision 1 the spares used
Placed-design check           every supply pin on its net, macros fixed, on
                              grid, inside the core and apart, no constraint
                              query that matches nothing
Flow report                   no slew, load or port-buffer miss, SLVT share at
                              most 35%, no cell of the kit update's banned
                              classes
Clock report                  insertion delay and skew of each clock over all
                              register and macro sinks at SS, TT and FF, with
                              the level's own register count on each clock
Four-state reset simulation   no control output unknown after reset
Scan shift simulation         a pattern through each of the nine chains, on the
                              placed, the routed and the ECO netlist and the
                              routed netlists of the 937.5 MHz grade, the
                              compact outline, the 32-warp derivative, whose
                              chains hold the spare registers, and revision 1
View check                    ports, size and corners of the hand-off views,
                              their source, and every pin in its frozen place
                              (for the 937.5 MHz grade, its place in the ECO
                              database)
Kit update                    every table of the extraction rules read, and
                              M2 to M5 found in them
Banned-cell check             no cell of the kit update's banned classes in the
                              ECO database and the 937.5 MHz grade's
Power-grid check              every supply wire and via of the frozen layout in
                              the ECO database, and none added; for the
                              937.5 MHz grade, its grid equal to the ECO
                              database's both ways
Outline check                 die, rows, macro places and every pin shape of
                              the 937.5 MHz grade equal to the ECO database's
SLVT count                    SLVT share of each signed-off database from its
                              DEF, at most 35%
SDC check                     both grades' functional SDC as the template and
                              table give them, the 800 MHz commands as
                              release 1.0's
Pin-order check               each pin's side, layer and order along its side
                              against the released database, and for the
                              32-warp derivative its signal pins against the
                              port list
Released-netlist check        each released level's synthesized netlist equal
                              to its release's, byte for byte
Layer comparison              revision 1's masks changed, its base layers, cell
                              references and pins equal to the base revision's,
                              and every clock net's wiring unchanged
View comparison               revision 1's LEF equal to the base revision's, no
                              instance added, removed or remastered, and the
                              Liberty arcs and connections that moved
Patch-stage cases             the patch stage refuses a missing spare, one of
                              the wrong type and one already used
============================  ==================================================

17. Sizes and margins
=====================

17.1 Cell estimate
------------------

The estimate below is made at ``COLLECTORS`` = 4 and checked at the first
synthesis. The flop counts follow from the widths of Section 2 and the
interface.

=============================================================  =======
Part                                                           Cells
=============================================================  =======
Collector slots (4 x 3 x 256)                                  3,072
Dispatch skid (2 x (768 payload + 51 instruction bits))        1,638
Bank output registers (4 x 256)                                1,024
Write queues (16 entries of data, mask, address, order)        4,352
Port registers (issue 138, load 546, ALU bus 274)              958
Control, order counts, register port                           600
Crossbar (12 slots x 256 bits of 6:1, about 3 cells a bit)     9,000
Dispatch select, write data, merge and pair muxes              6,000
Scoreboard, arbiters, hazard compares                          4,000
Repair, clock tree and hold buffers (about 25%)                7,700
**Total at 4 collectors**                                      **38,300**
=============================================================  =======

Each further collector adds 768 slot flops, 768 bits of 6:1 crossbar (about
2,300 cells) and one input of the dispatch select, about 3,500 cells before
repair buffers and 4,400 with them. Five collectors therefore come to about
43,000 cells and about 12,400 flops.

Trial synthesis at the SS corner, before scan, clock tree and placement repair,
gave the counts below.

===========  ======  =========
Collectors   Cells   Registers
===========  ======  =========
3            36,280  10,931
4            43,019  11,797
5            48,467  12,665
===========  ======  =========

The synthesized logic is larger than the estimate. Synthesis of the finished
RTL with the flow's settings gives 49,606 cells and 12,971 flops at five
collectors. In the signed-off layout (run 9 in runs/), the routed block has 61,752 cells
without taps, with scan flops, the clock trees and repair. That is above the
specification's estimate of 50,000, which was low. Nothing was cut or added to
reach the estimate.

17.2 Core size
--------------

The content at five collectors is estimated below from the cell sizes of the
kit (row height 0.27 um).

=================================================  ============
Content                                            Area
=================================================  ============
8 macros of 33.25 x 46.8 um                        12,449 um²
12,400 scan flops of about 0.36 um²                4,500 um²
30,600 other cells of about 0.085 um²              2,600 um²
Allowance for larger cells and taps                400 um²
**Total**                                          **about 20,000 um²**
=================================================  ============

At 48% utilization the core is about 41,700 um², and at a height of 1.5 times
the width it is about 167 x 250 um. The two macro columns take 2 x 33.25 um of
the width and their channel-side halos 2 x 3 um. In the frozen core, which is
167.076 um wide (Section 12.1), that leaves a channel of 94.6 um inside the
halos. Each column stacks two pairs of 93.6 um, 187.3 um in all, and the
remaining 63 um of height lies between the two banks of each column. The
floorplan sizes the real core from the synthesized netlist, with each flop
counted at the area of its scan equivalent. In the layout run recorded in
runs/, it sets the core to 166.9 x 250.3 um (aspect 1.50), which the scan
netlist and the macros fill to 47.99% at the floorplan.

17.3 East pins and M6 tracks
----------------------------

The east side carries 821 dispatch pins and 274 ALU writeback pins, 1,095 in
all. M6 has a pitch of 0.064 um, and the 187.3 um that the east macros cover
hold about 2,930 M6 tracks, and the whole 250 um edge about 3,900. The M6
straps of the grid (a VDD/VSS pair of 0.288 um straps every 5.4 um) block
about 14% of the tracks, which leaves about 2,520 over the macros. If all
east pins crossed the macros, the pins would take about 43% of them. Spread
over the whole edge, the pins take one track in three. Global routing overflow
on M6 over the east column is the check.

17.4 Credits and write queue
----------------------------

A credit is held from the grant to the bank write, at least 11 cycles for a
full mask and 13 for a partial one. In the mixed workload 70% of instructions
write through the ALU bus, spread over four banks. At 0.75 dispatches per
cycle a bank receives about 0.13 ALU writes per cycle. By Little's law about
1.5 credits of each bank are busy on average. ALU destinations come in bursts
on one bank, however, and the reference model finds the issue buffer head
waiting for a credit about as often as for a collector, as listed below (cycles
without a grant per 20,000, by the first missing resource, mean of three
seeds).

===============================  ============  ======  =========  ======
Point                            dispatch_ipc  Credit  Collector  Budget
===============================  ============  ======  =========  ======
C = 5, W = 13, B = 7, split on   0.750         2,233   2,043      77
C = 5, W = 13, B = 7, split off  0.747         2,307   1,998      764
C = 5, W = 13, B = 8, split on   0.754         2,464   2,233      18
C = 4, W = 13, B = 7, split on   0.692         1,375   4,384      40
C = 5, W = 13, B = 7, Q = 8      0.794         0       2,760      232
===============================  ============  ======  =========  ======

The last row, with 8 credits, is for comparison only. At Q = 4 the write
queues never held more than 3 entries, because a credit is held mostly while
its instruction is still in the pipeline. The write queue has exactly Q
entries, because a write can only be in the queue with its credit, so the queue
cannot overflow however long dispatch stalls, although the ALU bus is never
stalled. Q = 4 keeps the queues at 4,352 flops (Section 17.1) and the rate
above 0.7 with margin.

17.5 Setup margin for the kit update
------------------------------------

Most signal wiring of this block is on M2 to M5. If wire capacitance accounts
for about a fifth of the stage delays on the critical paths, 10% more of it
adds about 2% of the 1.215 ns available, about 25 ps. That is the setup margin
kept at SS (Section 15), and it is an estimate until the ECO's timing run.

17.6 Collector count
--------------------

``COLLECTORS`` is set within 3 to 5 by two measured figures. The sustained
rate of the model and of the testbench must reach 0.7 with margin, and the
placed cell count should come near the planned 50,000. The rate decides. Four
collectors give a peak of one dispatch per cycle (Section 7), and the
reference model's conflict-free stream dispatches 1.0 per cycle at 4 and 5
collectors and 0.75 at 3. On the mixed workload, 4 collectors top out at 0.695
to 0.701 at any W and B, and 3 reach 0.589 (Section 17.7). ``COLLECTORS`` = 5
is therefore kept, and it is also the default. At five collectors the routed
block has 61,178 cells without taps, above the specification's estimate of
50,000 (Section 17.1). The estimate was low, and nothing was cut or added to
reach it.

17.7 Reference model and reset values
-------------------------------------

The figures of this section come from the reference model of the
transactions. ``model/sweep.py`` runs the mixed workload over
``COLLECTORS``, W and B (one B for all four banks), with Q = 4, for 20,000
cycles after a 1,000-cycle warm-up and with seeds 1, 2 and 3, and
``model/ipc_table.py`` tabulates the mean ``dispatch_ipc``. The model draws
the testbench's mix (Section 16.1) except for the masks, of which it draws 20%
uniformly from 8'h00 to 8'hFE, with no separate share of 8'h00. The
testbench's workload run measures the same figure on the RTL at the reset
values.

The reset values chosen from the model are listed below.

=======================================  ==========================================
Setting                                  Value
=======================================  ==========================================
``WINDOW`` at reset (W_RESET)            13
``BUDGET0`` to ``BUDGET3`` (B_RESET)     7
Split enable at reset                    1
``COLLECTORS``                           5
``dispatch_ipc``, split on               0.750 (seeds: 0.749, 0.748, 0.753)
``dispatch_ipc``, split off              0.747 (seeds: 0.745, 0.743, 0.752)
``dispatch_ipc``, testbench              0.7478 (split on)
Uncontended latency                      6 cycles
=======================================  ==========================================

W = 13 is the smallest window that holds both reservation offsets (11 and 13)
at grant. Each ALU write reservation is then part of the demand at grant, and
the window count stays within the budget at every cycle (Section 4.3). In the
model at W = 13, 14 and 16, C[b] exceeded B[b] only at B = 4, by a grant
through the C[b] = 0 case, with split enabled or disabled. For W below 13, a
reservation beyond the window enters the count later without a check, and the
bound is checked at grant only (C[b] + d[b] <= B[b] or C[b] = 0). At W = 6 to
12, C[b] exceeded B[b] in 20 to 1,600 bank-cycles of a run.

B = 7 is the smallest budget with a clear margin over 0.7 at W = 13. B = 8
comes near the plateau of about 0.756, at which the budget never binds, and
B = 6 falls to 0.725.

The first split rule placed the reservations whether or not the destination
bank passed. The model then saw C[b] reach 8 and 9 against B = 7, and the rule
of Section 4.3 now also requires room for the reservations in the destination
bank. The rates with split enabled below are those of the current rule. At the
reset values the change cost less than 0.005 of ``dispatch_ipc``.

The rates are given below for each collector count, with split enabled and
disabled. Rows are W, columns are B, and -- marks a point not run.

The rate with 5 collectors and split enabled is listed below.

====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
W/B   4      5      6      7      8      9      10     11     12     13     14     15     16
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
4     0.724  0.748  0.754  0.754  0.752  0.752  0.752  0.752  0.752  0.752  0.752  0.752  0.752
6     0.687  0.741  0.750  0.753  0.752  0.754  0.752  0.752  0.752  0.752  0.752  0.752  0.752
8     0.634  0.722  0.746  0.753  0.754  0.753  0.751  0.753  0.753  0.753  0.753  0.753  0.753
10    --     0.692  0.739  0.752  0.756  0.756  0.757  --     --     --     --     --     --
12    0.550  0.663  0.728  0.749  0.752  0.757  0.755  0.758  0.752  0.752  0.752  0.752  0.752
13    0.537  0.660  0.725  0.750  0.754  0.756  0.755  0.752  0.754  0.753  0.753  0.753  0.753
14    --     0.659  0.724  0.746  0.757  0.755  0.758  --     --     --     --     --     --
16    0.537  0.663  0.727  0.748  0.755  0.758  0.757  0.758  0.757  0.757  0.757  0.757  0.757
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The rate with 5 collectors and split disabled is listed below.

====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
W/B   4      5      6      7      8      9      10     11     12     13     14     15     16
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
4     0.721  0.748  0.752  0.754  0.752  0.752  0.752  0.752  0.752  0.752  0.752  0.752  0.752
6     0.684  0.736  0.754  0.751  0.754  0.754  0.752  0.752  0.752  0.752  0.752  0.752  0.752
8     0.631  0.721  0.747  0.755  0.756  0.752  0.749  0.753  0.753  0.753  0.753  0.753  0.753
10    --     0.690  0.740  0.752  0.756  0.755  0.757  --     --     --     --     --     --
12    0.531  0.662  0.731  0.748  0.755  0.759  0.755  0.758  0.752  0.752  0.752  0.752  0.752
13    0.511  0.652  0.726  0.746  0.757  0.757  0.755  0.752  0.754  0.753  0.753  0.753  0.753
14    --     0.649  0.722  0.749  0.756  0.755  0.758  --     --     --     --     --     --
16    0.511  0.651  0.724  0.752  0.755  0.758  0.757  0.758  0.757  0.757  0.757  0.757  0.757
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The rate with 4 collectors and split enabled is listed below.

====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
W/B   4      5      6      7      8      9      10     11     12     13     14     15     16
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
4     0.679  0.692  0.695  0.695  0.695  0.695  0.695  0.695  0.695  0.695  0.695  0.695  0.695
6     0.647  0.689  0.696  0.698  0.698  0.701  0.701  0.701  0.701  0.701  0.701  0.701  0.701
8     0.607  0.672  0.692  0.694  0.696  0.696  0.696  0.695  0.696  0.696  0.696  0.696  0.696
10    --     0.653  0.684  0.694  0.697  0.698  0.697  --     --     --     --     --     --
12    0.532  0.634  0.682  0.692  0.698  0.699  0.698  0.699  0.699  0.699  0.699  0.699  0.699
13    0.519  0.625  0.675  0.692  0.698  0.697  0.698  0.699  0.699  0.699  0.699  0.699  0.699
14    --     0.624  0.675  0.694  0.698  0.700  0.694  --     --     --     --     --     --
16    0.519  0.625  0.679  0.692  0.696  0.695  0.696  0.697  0.697  0.697  0.697  0.697  0.697
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The rate with 4 collectors and split disabled is listed below.

====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
W/B   4      5      6      7      8      9      10     11     12     13     14     15     16
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
4     0.676  0.688  0.695  0.695  0.695  0.695  0.695  0.695  0.695  0.695  0.695  0.695  0.695
6     0.642  0.685  0.694  0.697  0.698  0.701  0.701  0.701  0.701  0.701  0.701  0.701  0.701
8     0.607  0.673  0.693  0.698  0.695  0.696  0.697  0.695  0.696  0.696  0.696  0.696  0.696
10    --     0.654  0.686  0.696  0.699  0.698  0.697  --     --     --     --     --     --
12    0.520  0.628  0.682  0.693  0.697  0.698  0.697  0.699  0.699  0.699  0.699  0.699  0.699
13    0.495  0.619  0.671  0.692  0.697  0.697  0.698  0.699  0.699  0.699  0.699  0.699  0.699
14    --     0.618  0.677  0.692  0.694  0.700  0.696  --     --     --     --     --     --
16    0.495  0.619  0.675  0.693  0.695  0.695  0.696  0.697  0.697  0.697  0.697  0.697  0.697
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The rate with 3 collectors and split enabled is listed below.

====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
W/B   4      5      6      7      8      9      10     11     12     13     14     15     16
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
4     0.580  0.587  0.586  0.586  0.586  0.586  0.586  0.586  0.586  0.586  0.586  0.586  0.586
6     0.567  0.584  0.587  0.588  0.586  0.587  0.587  0.587  0.587  0.587  0.587  0.587  0.587
8     0.538  0.579  0.587  0.587  0.588  0.588  0.588  0.588  0.588  0.588  0.588  0.588  0.588
10    --     0.567  0.583  0.587  0.589  0.587  0.587  --     --     --     --     --     --
12    0.491  0.556  0.578  0.587  0.588  0.589  0.589  0.589  0.589  0.589  0.589  0.589  0.589
13    0.478  0.549  0.578  0.587  0.588  0.589  0.589  0.589  0.589  0.589  0.589  0.589  0.589
14    --     0.549  0.578  0.586  0.588  0.588  0.589  --     --     --     --     --     --
16    0.478  0.549  0.578  0.587  0.588  0.588  0.589  0.589  0.589  0.589  0.589  0.589  0.589
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The rate with 3 collectors and split disabled is listed below.

====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
W/B   4      5      6      7      8      9      10     11     12     13     14     15     16
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
4     0.580  0.586  0.586  0.586  0.586  0.586  0.586  0.586  0.586  0.586  0.586  0.586  0.586
6     0.565  0.584  0.587  0.588  0.586  0.587  0.587  0.587  0.587  0.587  0.587  0.587  0.587
8     0.540  0.577  0.586  0.588  0.588  0.588  0.588  0.588  0.588  0.588  0.588  0.588  0.588
10    --     0.568  0.582  0.587  0.589  0.587  0.587  --     --     --     --     --     --
12    0.481  0.554  0.581  0.587  0.588  0.589  0.589  0.589  0.589  0.589  0.589  0.589  0.589
13    0.465  0.548  0.578  0.586  0.588  0.589  0.589  0.589  0.589  0.589  0.589  0.589  0.589
14    --     0.548  0.578  0.586  0.587  0.588  0.589  --     --     --     --     --     --
16    0.465  0.548  0.578  0.586  0.588  0.588  0.589  0.589  0.589  0.589  0.589  0.589  0.589
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

18. Speed grade of 937.5 MHz
============================

18.1 Clock and memory interface
-------------------------------

The GPU's faster part pairs the shader core with a 7500 MT/s LPDDR5X
interface, whose command clock runs at 937.5 MHz, and ``clk_core`` is locked
1:1 to it, as the 800 MHz grade is to the LPDDR5-6400 command clock
(Section 8). The period is that clock's 1.0667 ns rounded down to whole
picoseconds, 1.066 ns, so the grade is timed slightly faster than the
interface needs. The grade is named ``spree_oc_938``. Its limits are the
specification's, its sign-off configuration is ``signoff/spree_oc_938.toml``
and its design file ``designs/spree_oc_938.json``, which differs from
``design.json`` only in the period of ``clk_core`` and the functional SDC. The
bench is the same, and sign-off runs it at the grade's period.

The same layout serves both parts of the GPU: the grade is built in the
800 MHz grade's outline and with its pins, and its database is judged against
the 800 MHz limits too (``signoff/spree_oc_938_at_800.toml``).

18.2 Port budgets
-----------------

Each core-clock port keeps its share of the period at 800 MHz, rounded up to
whole picoseconds. Minimum delays stay 0, and drivers, loads and the
uncertainty (35 ps setup, 10 ps hold) are those of Section 14.1. The room
inside is the period less the uncertainty and the outside delay.

==================  =======  ==========  ==========  ======  ======================
Ports               Share    Input max   Output max  Inside  800 MHz grade
==================  =======  ==========  ==========  ======  ======================
``issue_*``         40%      427 ps      427 ps      604 ps  500 ps, inside 715 ps
``alu_wb_*``        50%      533 ps      --          498 ps  625 ps, inside 590 ps
``load_*``          54.4%    580 ps      580 ps      451 ps  680 ps, inside 535 ps
``dispatch_*``      44.8%    478 ps      478 ps      553 ps  560 ps, inside 655 ps
``cfg_*``           --       4 ns        4 ns        5.965   the same, on ``clk_cfg``
                                                     ns
all, ``shift``      --       4 ns        4 ns        5.965   the same
                                                     ns
==================  =======  ==========  ==========  ======  ======================

The register port and the shift mode keep their clocks and budgets. The
bounds of one core period on the scan ports, the reset pins and the register
port crossing (Section 8) become 1.066 ns. Their reasons stand as they are:
the crossing's bound only keeps the skew between bits well under a
synchronizer's settling time, and the scan and reset wires are bounded, not
timed against a capture edge. The grade has no multicycle path.

One source gives the functional constraints of both grades:
``constraints/func.sdc.in`` holds them with the period and the four port
budgets as fields, and ``constraints/grades.tsv`` holds each grade's row.
``scripts/gen_sdc.py`` writes ``constraints/spree_oc_func.sdc`` and
``constraints/spree_oc_938_func.sdc`` from them (``make sdc``), and
``make check-sdc`` shows both committed files equal to what the template and
table give, and the 800 MHz file's commands equal to release 1.0's.

18.3 Power and drop
-------------------

Each macro's power scales with the clock, from 3 mW at 800 MHz to 3.52 mW at
937.5 MHz. The static drop is judged at the workload's power at the grade's
period with 3.52 mW added for each macro, against the same 3% of the supply.

18.4 Kit
--------

The grade is built on the kit update of Section 15 from synthesis on, because
that update is the foundry's current release: synthesis, every layout stage
and sign-off read the update's Liberty, without its banned cells, and its wire
estimates and extraction rules with the raised capacitance of M2 to M5, all
written by ``make kit-update``. The banned-cell count of the grade's database
must be zero.

18.5 What is the same
---------------------

Everything else holds as in the 800 MHz grade: the RTL, ``COLLECTORS`` = 5,
the one-cycle budget check, issue to dispatch in 6 cycles and a sustained
rate of at least 0.7, the OCV derates, hold at SS and FF, SLVT on at most 35%
of the cells, the routing layers, the cell ceiling, the die area goal, and the
floorplan: die, core, macro places, pin places and pin order, and the power
grid. The floorplan is shared, not copied. The flow's settings serve both
grades, ``FLOW_GRADE`` selecting the SDC and the kit, and the grade's
floorplan stage takes every signal pin's layer and box from the pin order of
the 800 MHz grade's own floorplan, which make builds first. The grade is built
in ``build/flow_938`` by the Makefile's targets that end in ``-938``.

19. Compact outline
===================

19.1 Purpose
------------

The block is placed 48 times in the GPU, so its die area is paid 48 times.
The compact outline is the same block in a smaller die for the next GPU
floorplan: the same RTL, function, ports, clocks, modes and port budgets. It
is built on the kit update at the 937.5 MHz grade's period, so that one
layout serves both parts of the GPU, and its database is judged at the
800 MHz limits too. The level is named ``spree_oc_compact``. Its limits are
the specification's, with its sign-off configuration in
``signoff/spree_oc_compact.toml``, and ``signoff/spree_oc_compact_at_800.toml``
judges the same database against the 800 MHz grade's limits with the kit
update's corners. It is built in ``build/flow_compact`` by the Makefile's
targets that end in ``-compact``. The released grades keep their outline of
Section 12 and stay signed off.

The limits are those of the 937.5 MHz grade with two changes, listed below.

======================  ==========================  ==========================
Limit                   Compact outline             937.5 MHz grade
======================  ==========================  ==========================
Die area (goal)         at most 31,800 um2          at most 42,770 um2
Static drop, each rail  at most 1.5% of the supply  at most 3% of the supply
======================  ==========================  ==========================

The die of 31,722 um2 is 74.2% of the released 42,769 um2, which saves
11,047 um2 a block and 0.530 mm2 a GPU.

19.2 Outline
------------

The outline target replaces the 48% start of Section 12.1 for this level
alone, because die area is its purpose. The core is sized so that the scan
netlist and the macros fill 65% of it at the floorplan. The content was
measured at the first synthesis at 7,652 um2 of standard cells, counted at
their scan twins' area, and 12,449 um2 of macros. The width is rounded up to
whole sites and the height up to whole rows, and the core is then frozen in
the flow's settings. The die margin of 1.08 um stays.

The sizes at the chosen aspect are listed below.

============================  ========================
Quantity                      Value
============================  ========================
Core                          148.662 x 208.170 um
Die                           150.822 x 210.330 um
Aspect, height over width     1.40
Utilization at the floorplan  64.95%
Channel width                 82.2 um
Gap between a column's banks  20.8 um
============================  ========================

The aspect was chosen from the timing after the clock tree and global
routing and from the global routing usage, not at placement, because the
released flow lost 36 to 90 ps of setup between placement and routing. Three
aspects were built, each for a reason that the one before gave (run 18).
1.4 kept the best setup after the clock tree and after global routing, with
every class of path above 85 ps, and its usage lay between those of 1.5 and
1.3. At 1.5 the vertical layers across the channel were the busiest region,
and at 1.3 the narrow gap of the east column filled with the east pins'
wires. A denser outline than 65% is tried only once the 65% layout has
passed sign-off, and is taken only if it passes sign-off too.

19.3 Floorplan and pins
-----------------------

The floorplan keeps the structure of Section 12. The macros stand in two
columns against the west and east core edges, with their pin edges facing the
channel. Each bank is a mirrored pair with its seam, banks 0 and 2 stand
north and banks 1 and 3 south, and the seam blockages are the same. Macro
places, pins, seam blockages and the grid are found from the outline by the
same flow scripts.

Every signal pin keeps its side, its layer and its order along that side from
the 800 MHz grade's pin order, so that the wiring of the integration keeps
its topology. The positions change, and the derivative has a pin order of its
own. The pins of each side are placed as follows:

- East pins spread over the whole east edge, 2 um in from each core corner,
  at a fractional step of about 2.9 M6 tracks, each on its nearest track.
  A whole number of tracks per pin would pack them into the northern part of
  the edge.
- North and south pins keep their places relative to the channel's centre,
  scaled to the narrower channel, so that ``clk_core`` and ``rst_core_n`` stay
  at the north centre.
- West pins keep their places relative to the gap between banks 0 and 1,
  scaled to the narrower gap.

Neighbours on one side stand at least 2 tracks apart. ``scripts/check_pin_order.py``
compares the order along each side with the released database's, and fails on
a swapped pair, a moved side or layer, or an east edge spread over less than
95% of the die's height. Sign-off's frozen check keeps the ports and the pin
order of the 800 MHz ECO database.

19.4 Power grid
---------------

The grid keeps the layers, widths and pitches of Section 13 and is rebuilt for
the outline. The static drop of the block is held to 1.5% of the supply on each
rail, at the workload's power at 1.066 ns with 3.52 mW added for each macro,
because the drop rises with the power density and the chip's grid needs its
share fixed before its own design. The chip keeps the other 1.5%, from its
supply to the block's M7 pins. The released pitches over the channel were kept
because they meet the block's share with margin (run 19), and straps over the
channel take vertical tracks from its busiest region.

19.5 What is the same
---------------------

Everything else holds as in the 937.5 MHz grade of Section 18: the RTL,
``COLLECTORS`` = 5, the one-cycle budget check, issue to dispatch in 6 cycles
and a sustained rate of at least 0.7, the clocks and port budgets, the OCV
derates, hold at SS and FF, SLVT on at most 35% of the cells, the routing
layers, the cell ceiling, the kit update and its banned cells, the clock tree
and the hold repair after routing. The flow's settings serve every outline and
grade, ``FLOW_OUTLINE`` selecting the outline.

20. 32-warp derivative
======================

20.1 Purpose
------------

A shader core covers memory latency by switching among its resident warps, so
the register file's warp count sets how much latency the core can hide. The
32-warp derivative holds 32 warps of 32 registers, twice the registers of the
released block, in four ``fakeram7_256x256`` macros (33.25 x 84.0 um), one a
bank, which take 11,172 um2 against the 12,449 um2 of the eight 64x256
macros. Its units, pipeline, scoreboard, arbiters, crossbar, five collectors,
dispatch, resets, clocks, modes and port budgets are those of the released
block. It is built on the kit update at the 937.5 MHz grade's period, and the
same database is judged at the 800 MHz limits too.

The level is named ``spree_oc_w32``. Its sign-off configurations are
``signoff/spree_oc_w32.toml``, with the 937.5 MHz grade's limits, and
``signoff/spree_oc_w32_at_800.toml``, with the 800 MHz limits and the kit
update's corners. Both hold the die to at most 31,800 um2, the compact
outline's goal, and the static drop to 1.5% of the supply on each rail. It is
built in ``build/flow_w32`` by the Makefile's targets that end in ``-w32``.
The released levels are not changed.

20.2 What changes
-----------------

The differences from the released block are listed below.

=======================  ================================  ================================
Item                     Released block                    Derivative
=======================  ================================  ================================
Warps, registers         16, 512                           32, 1,024
Warp fields              4 bits                            5 bits
Signal pins              1,502                             1,506
Bank address             ``{warp[3:0], index[2:0]}``,      ``{warp[4:0], index[2:0]}``,
                         bit 6 selects the pair's macro    straight to the macro
Bank read path           macro, 2:1 pair mux, bank         macro, bank output register
                         output register
Macros                   8 x ``fakeram7_64x256``           4 x ``fakeram7_256x256``
Macro inputs             2,112                             1,064
Top module and views     ``spree_oc``                      ``spree_oc_w32``
=======================  ================================  ================================

Every internal warp field and register address widens with the ports, among
them the compares of pending writes against the sources on the grant path,
which gain one bit. The ports of the derivative are given in the interface
specification, Section 8.

The RTL of the released levels stays as it is, so that every released layout
rebuilds byte for byte. A warp-count parameter would need generate blocks,
which add a scope to every instance name inside them and so change every
released netlist. The derivative's RTL is therefore the frozen RTL with the
patch ``w32/rtl.patch``, which make applies to a copy in ``build/w32/rtl``
(``make w32-rtl``). The patch widens the warp fields and addresses, replaces
each bank's pair and its mux by one macro behind the wrapper ``rf_sram_256``
(``u_bank<N>.u_sram.u_macro``), and names the top ``spree_oc_w32``. The
testbench reaches 32 warps through the define ``SPREE_OC_W32``, and the
reference model through its warp-count setting. At 32 warps the ``hazards``
run also issues a read of each register's twin in warp w XOR 16 in the
handshake cycle of a write to warp w and in the cycle before, and requires
its exact latency: 7 cycles in the handshake cycle of an ALU result, whose
write takes the bank first, and 6 otherwise. A read held behind its twin's
write fails it, and ``signoff/spree_oc_w32.toml`` plants such a hold. CI compares the synthesized
netlist of each released level that it builds with its release's
(``make check-released-netlists``).

20.3 Outline
------------

The core is sized so that the scan netlist and the macros fill 65% of it at
the floorplan, as for the compact outline. The content was measured at the
first synthesis at 7,545 um2 of standard cells, counted at their scan twins'
area, and 11,172 um2 of macros. The width is rounded up to whole sites and
the height up to whole rows, and the core is then frozen in the flow's
settings.

The sizes at the chosen aspect are listed below.

=============================  ========================
Quantity                       Value
=============================  ========================
Core                           143.424 x 200.880 um
Die                            145.584 x 203.040 um
Die area                       29,559 um2
Aspect, height over width      1.40
Utilization at the floorplan   64.96%
Channel width                  76.9 um
Gap between a column's macros  32.856 um
=============================  ========================

The aspect was chosen from the timing after the clock tree and after global
routing and from the global routing usage (run 24). Three aspects were built,
each for a reason that the one before gave. 1.4, the compact outline's
aspect, came first. 1.5 followed, because the vertical layers over the west
gap peaked at full use at 1.4 and the gap grows with the height. It lost
8 ps of setup after the clock tree and 14 ps after global routing, its worst
path a south input to a clock gate, and the channel filled further. 1.3
followed, to see whether the shorter die gained what the taller one lost. It
matched 1.4 after global routing but lost 5 ps after the clock tree. 1.4 kept
the best setup after the clock tree and within 1 ps of the best after global
routing, with usage between the other two.

20.4 Floorplan and pins
-----------------------

The floorplan keeps the structure of Sections 12 and 19. The macros stand in
two columns against the west and east core edges, with their pin edges
facing the channel. Banks 0 and 1 stand west and 2 and 3 east, banks 0 and 2
north. The two macros of a column are mirrored about the gap between them,
with their read fields (the lowest 36.8 um of each macro's pin edge, on M4
at a 0.144 um step) facing it. The north macros are R0 (east) and MY (west),
the south ones MX (east) and R180 (west).

The macros' M4 pins lie 0.012 um off the 0.048 um M4 pitch, and 84.0 um is a
whole number of pitches, so the pins of both macros are on track only when
the gap is 0.024 um plus whole pitches. The south macros stand on the core's
south edge, whose 1.08 um margin is half a pitch off, and the north macros
on the whole pitch below the north edge, which they stand off by 0.024 um.
The gap is 32.856 um (0.024 um plus 684 pitches).

Each bank's output register is fenced in front of the middle of its read
field, 10 um deep and 36.8 um tall, starting at the macro's 3 um halo.
Without the fence the placer drew the registers of banks 0 and 2 toward the
gap, away from most of the field. Other cells may enter the fence. The fence
was kept in the base-layer revision of Section 21 because it measured better
than no fence there: the routed layout led by 34 ps of setup in the flow's
own timing and 44 ps after global routing, with 30% less read wire (run 30).

Every signal pin keeps its side, its layer and its order along that side from
the 800 MHz grade's pin order, as in Section 19.3, and each new warp bit
stands right after bit 3 of its field. The east pins spread over the whole
east edge. ``make check-pin-order-w32`` compares the order with the released
database's plus the four new pins, fails on a swapped pair, and counts the
1,506 signal pins from the port list of the synthesized netlist.

20.5 Power and drop
-------------------

The kit's Liberty gives the 256x256 macro exactly the 64x256's energy
(1.345 pJ a clock edge) and leakage, which a four times deeper array will
not match, and the 3 mW of the requirements is stated for the 64x256. Each
macro is therefore charged its bank's released figure of two macros, 6 mW at
800 MHz and 7.04 mW at 937.5 MHz, added to what its Liberty gives. That
keeps the macros' total and charges every bank at the full figure of its
former pair. Each macro then carries twice the current of a 64x256 over 1.8
times its area.

The grid keeps the layers, widths and pitches of Section 13 and is rebuilt
for the outline. The static drop of the block is held to 1.5% of the supply
on each rail, and the chip keeps the other 1.5%, from its supply to the
block's M7 pins.

20.6 What is the same
---------------------

Everything else holds as in the compact outline of Section 19 and the
937.5 MHz grade of Section 18: ``COLLECTORS`` = 5, the one-cycle budget
check, issue to dispatch in 6 cycles and a sustained rate of at least 0.7,
the clocks and port budgets, the OCV derates, hold at SS and FF, SLVT on at
most 35% of the cells, the routing layers, the cell ceiling, the kit update
and its banned cells, the clock tree with the macros' early tap, and the hold
repair after routing.

21. Spare cells
===============

21.1 Purpose
------------

The block is placed 48 times in each GPU, so a logic fix found after the base
layers are made must be possible with new metal and via masks alone. That
needs spare cells in the base layers within a short wire of any logic. The
32-warp derivative's base-layer revision holds islands of spare cells over
its whole standard-cell area. Its outline, pins, pin order, macros and grid
are those of Section 20. The 16-warp layouts have no spares and can take a
logic change only on every layer.

21.2 Mix
--------

Each island holds the same 17 cells, all LVT and none of the kit update's
banned classes. The mix covers the fixes that a metal change most often
needs, and is listed below.

==================  =====  ==========================================================
Cell                Count  Use
==================  =====  ==========================================================
``INVx2``           4      inversion, small buffer
``BUFx2``           2      buffer, delay for a hold fix
``NAND2x1``         2      gate term, decode
``NOR2x1``          2      gate term, decode
``AOI22x1``         1      two-term function
``OAI22x1``         1      two-term function
``AO22x1``          1      2:1 select with a decoded select
``XOR2x1``          1      compare, polarity
``SDFHx1``          1      register bit, already a clock-tree sink and a chain link
``TIELOx1``         1      ties the island's inputs, and a constant 0
``TIEHIx1``         1      constant 1
==================  =====  ==========================================================

The cells take 1.78 um2 of cell area. They are packed into three rows of at
most 42 sites, so an island is 2.268 x 0.810 um, with the tie cell in the
middle row.

21.3 Reach and grid
-------------------

A spare is useful only where the wire from it to the logic that it serves
costs little time. The wire that an island's x1 gate drives is held to 2% of
the 1.066 ns period at SS (21.3 ps). The table below gives each gate's delay
at SS against the length of M2/M3 wire that it drives, with a 20 ps input
slew and one 0.6 fF load at the far end (``scripts/spare_reach.py``, from the
kit update's Liberty and wire values).

=========  ======  =======  =======  =======  =======  =========
Gate       0 um    10 um    20 um    30 um    40 um    ps per um
=========  ======  =======  =======  =======  =======  =========
INVx2      8.7     15.1     21.5     28.5     36.2     0.64
BUFx2      23.4    28.8     34.4     40.6     48.2     0.55
NAND2x1    16.1    26.4     37.3     49.0     61.4     1.06
NOR2x1     13.3    23.3     33.8     45.1     57.1     1.02
XOR2x1     27.9    34.1     43.5     54.8     66.9     0.78
AOI22x1    15.3    25.2     35.7     46.9     58.8     1.02
OAI22x1    13.4    23.5     34.1     45.3     57.3     1.03
AO22x1     28.8    38.9     48.3     58.7     71.1     0.97
=========  ======  =======  =======  =======  =======  =========

The slowest x1 gate, ``NAND2x1``, adds 1.06 ps for each um of wire, so
20 um of wire costs 21.2 ps. The reach is therefore 20 um of wire, measured
in x plus y, from any point of the standard-cell rows to the nearest edge of
a whole island.

The core is cut into tiles of equal size, none over 20 um on a side: 8 x 11
tiles of 17.928 x 18.262 um. Because wire runs in x and y, an island in every
other tile, as on a checkerboard, already keeps every point within one tile
size of an island, which a full grid would need twice the islands for. The
checkerboard island of a tile stands as near the centre of the tile's rows as
it fits, on whole sites and rows. A tile whose rows are then still beyond the
reach, next to a macro or a keep-out, gets up to three more islands, each as
near its farthest point as fits. Islands keep clear of the macro halos, of the
output register fences, and by 8 um of wire of each pin's nearest point in
the rows, where its port buffer is placed.

The revision holds 43 islands, 28 on the checkerboard and 15 added near the
macros and the pins, with 731 cells and 76.5 um2 of cell area. That is 0.87%
of the standard-cell area and 0.27% of the core, so the 65% sizing and the
outline of Section 20.3 stand. The farthest point of the rows lies 18.28 um of
wire from an island (run 30).

21.4 Ties, clocks and scan
--------------------------

Every input of an island's spares is tied low by the island's ``TIELOx1``.
That is 29 inputs and 26.8 fF of pin load at SS, below the 46.08 fF that the
Liberty allows an x1 gate. The Liberty gives the tie cells no limit of their
own. Outputs stay open. A fix cuts only the short tie wire of each input that
it uses.

Each island's ``SDFHx1`` has its data input tied low and its scan enable on
``scan_en``. It is clocked from the root net of ``clk_core``, or of ``clk_cfg``
for the islands within 20 um of a register-port pin, so the tree builder
gives it a leaf of the tree around it. The scan stitch takes it into a chain
by location like any other register. The 43 spare registers (40 on
``clk_core``, 3 on ``clk_cfg``) make 13,015 register clock pins on
``clk_core`` and 35 on ``clk_cfg``, and the chains hold 1,626 or 1,627
registers on ``clk_core`` and 35 on ``clk_cfg``. A fix can therefore use a
spare register without adding a clock-tree sink or breaking a chain, and full
scan stays whole.

Every spare is placed, fixed and held from repair and resizing before global
placement, so the placer flows around it. The logic spares and the ties are
marked dont-touch. The spare registers are left free for the tree builder and
the scan stitch, and the floorplan check finds each still an ``SDFHx1`` and
fixed in its island.

21.5 Metal-only changes
-----------------------

A metal-only change may rewire any spare: cut its input ties, connect its
inputs and output, and use the tie cells as constants. It must keep every
cell, its place and orientation, the fill and the taps, which are the base
layers, and route on M2 to M7 only. A spare register keeps its clock and its
place in the chain, and its data input is taken off the tie. The change's own
sign-off configuration holds the base layers with a frozen table on this
revision's routed database. Section 22 gives the first such change, metal
revision 1.

22. Metal revision 1
====================

22.1 Purpose
------------

Software on the register port could not tell the 32-warp derivative from the
16-warp block, nor one metal revision from another. Metal revision 1 of the
32-warp derivative gives the reserved addresses 6 and 7 a meaning. ``IDENT``
reads 5, the log2 of the warp count, and ``REVISION`` reads 1 (the Spree-OC
interface specification, Section 9). Every other layout, the base revision
(revision 0) among them, reads 0 at both addresses.

Revision 1 is the first metal-only change of Section 21.5. It keeps every
cell, place, base layer, pin and clock-tree cell of the base 32-warp
database and changes metal and via masks alone, so that the base layers
serve both revisions. The top keeps its name ``spree_oc_w32``, its
ports and its pin order. The frozen RTL, the derivative's patch
``w32/rtl.patch`` and every released netlist stay as they are.

Revision 1's RTL is the derivative's RTL with the patch ``eco/rev1/rtl.patch``,
which ``make rev1-rtl`` applies to a copy. The patch adds the localparams
``IDENT`` = 5 and ``REVISION`` = 1 to ``cfg_registers.sv`` and replaces the
default of the read case, which read 0 at 6 and 7, by a case for each
address. The resynthesis of that RTL is revision 1's synthesized netlist,
against which equivalence proves the patched layout. The testbench and the
reference model take revision 1's values through patches of the same kind
(``eco/rev1/bench.patch`` and ``eco/rev1/model.patch``). The builds of the
revision are listed below.

=====================  =============================  =====================
Item                   Folder                         Target
=====================  =============================  =====================
RTL                    ``build/w32_rev1/rtl``         ``make rev1-rtl``
Synthesized netlist    ``build/flow_w32_rev1/synth``  ``make synth-rev1``
Patched layout         ``build/rev1``                 ``make rev1-layout``
=====================  =============================  =====================

``make rev1`` builds the last two.

22.2 Read path
--------------

``u_cfg_registers`` selects the read value in ``clk_core`` from the
registered address of the port (``u_cfg_port.address``, a qualified crossing
from ``clk_cfg``). It loads the value into ``u_cfg_registers.read_data`` only
when a read is performed (``perform && !write``). ``read_data`` has no reset,
and a scan flop has no enable pin, so synthesis builds the load enable into
the gates in front of D. In the netlist each bit of ``read_data`` loads
through one of the two forms listed below. In the base of run 44, bit 0 takes
the second and bit 2 the first.

=====================  ======================================================
Form                   Inputs
=====================  ======================================================
``OAI22``              A1 the inverted load enable, A2 the inverted read
                       value, B1 and B2 the register's own QN (through a
                       buffer on some bits) and the load enable
``OAI21`` and          A1 and A2 of the ``OAI21`` the register's QN and the
``NAND2``              load enable, B the ``NAND2`` of the load enable and
                       the read value
=====================  ======================================================

Bits 15:5 of ``u_cfg_registers.read_data`` and of ``cfg_rdata`` are
registers that always load 0, because synthesis keeps every register of the
RTL. The clock report counts 32 ``clk_cfg`` registers in the 16-warp level,
16 of them ``cfg_rdata``. ``IDENT`` and ``REVISION`` use bits 4:0 only,
to keep the patch to a few gates.

Of the two constants, only bit 0 at both addresses and bit 2 at address 6 are
1. The resynthesis of the patched RTL keeps exactly the enable multiplexer of
bits 0 and 2 and changes only the cone of the read value, so the patch
changes only the net at the read value's pin of those two bits. With ``en`` for
``perform && !write``, the patched bits load as follows.

.. code-block:: text

   read_data[0] next = en ? (read_value[0] | (address[2] & address[1]))               : read_data[0]
   read_data[2] next = en ? (read_value[2] | (address[2] & address[1] & !address[0])) : read_data[2]

The decode must stay behind the load enable. An OR at the D pin, outside the
enable, would load the decode in every core cycle of a write to 6 or 7, so the
address would reach ``read_data`` unqualified by the request, which sign-off's
crossing and equivalence checks reject.

22.3 Patch
----------

``make rev1-layout`` runs ``eco/rev1/patch.tcl`` in the router on the routed
32-warp base database (``build/flow_w32/final``). The stage finds everything that it connects by query:

* the two read multiplexers, as the drivers of the D pins of
  ``read_data[0]`` and ``read_data[2]``, each of which must be of one of the
  two forms of Section 22.2, hold the register's QN and load on the enable
  that the other bit loads on
* the inverted address bits, at the QN of the port's address registers
* the start of each bit's data leg, traced back from the read value's pin
  through repair buffers and inverter pairs to the gate that computes the
  read value
* for each new function, the nearest free spare of its type, by the sum of
  the Manhattan distances to the nearest cell of each net that it joins

A spare is free while every input is on its island's tie net and no output
drives a net. Only the chosen spares and their island's tie net lose their
dont-touch. The stage stops on a spare that is missing, of the wrong type or
already used. ``make rev1-patch-cases`` shows it stopping on planted inputs,
on the placed database, which CI builds: a missing name, an ``INVx2`` named
for a ``NOR2x1``, and, on the database that it has just patched, the spares
that it used there.

The read values are computed beside the window and budget registers, and
repair carried each to its multiplexer beside the port through buffers and
inverter pairs. The stage enters each bit's data leg at the gate's end,
between the gate and the first repair cell, so every repair wire stays as
routed and only the gate's own short net is cut.

The functions and the spares that they use are listed below. Each function
takes the nearest free spare of its type. The wire is the sum of the
Manhattan distances from the spare to the nearest cell of each net that it
reads and to the pin that it drives, by which each spare is chosen.
``REV1_SPARES`` can name a function's spare (``function=cell``) where the
nearest one cannot be routed. The build names none.

==========  ===========  ===========================  ================================================  =========
Function    Cell         Spare                        Output                                            Wire
==========  ===========  ===========================  ================================================  =========
decode      ``NOR2x1``   ``spare_c0_r06_nor2x1_1``    ``address[2] & address[1]``, from the two QN      14.28 um
bit0_in     ``NOR2x1``   ``spare_c0_r06_nor2x1_0``    ``!(read_value[0] | decode)``, from the gate      17.66 um
bit0_out    ``INVx2``    ``spare_c0_r06_invx2_0``     ``read_value[0] | decode``, to the ``NAND2`` of   17.06 um
                                                      bit 0
bit2_in     ``INVx2``    ``spare_c2_r09a_invx2_1``    ``read_value[2]``, from its gate                  5.26 um
bit2_out    ``AOI22x1``  ``spare_c2_r09a_aoi22x1_0``  ``!(decode & !address[0] | read_value[2])``, to   156.65 um
                                                      the first repair cell of bit 2
==========  ===========  ===========================  ================================================  =========

The port registers give only QN, so the decode is a ``NOR2x1`` of two QN. A
bit whose leg carries the inverted read value (the ``OAI22`` form) takes an
``INVx2`` and then the OR with an inverted output; a bit whose leg carries
the true value (the ``OAI21`` form) takes the OR with an inverted output and
then an ``INVx2``. Bit 2's three-term function fits one ``AOI22x1`` whose
second term takes ``read_value[2]`` on both inputs, so no ``TIEHIx1`` is
needed. The islands' spare registers are left unused, and no register,
clock-tree sink or chain element is added. The decode and the address bit 0
are the two nets that run from the port to the read logic, and the paths
through them lie off the worst paths of sign-off (Section 22.5).

Ten tie pins are cut. Twelve nets are routed again: the five new nets, the
three address QN nets, the two gate nets, now into the first function of
each bit, and the tie nets of the two islands. Island ``spare_c0_r06`` keeps
an ``AO22x1``, an ``AOI22x1``, an ``OAI22x1``, an ``XOR2x1``, two ``NAND2x1``,
three ``INVx2``, two ``BUFx2``, the ``SDFHx1`` and both ties free, and island
``spare_c2_r09a`` the same with two ``NOR2x1`` and no ``AOI22x1``.

22.4 Layout
-----------

The router moves neighbouring wires and clock trunks when it reroutes a routed
database. The clock wiring lies on M4 to M7, and the base revision keeps
9.4 ps of hold at SS and FF (run 44). The changed nets are therefore routed in a
scratch session (``eco/rev1/route.tcl``) read from the patched DEF, in which
the wiring of every other net is turned into special wiring, which the router
never moves. That is 64,779 nets and 1,486,751 shapes. The route tries the
top layers M3, M4 and so on up to M7, and stops at the first that leaves no
routing or antenna violation. An antenna is fixed by a higher top layer and
never by a diode, which would be a new cell. M3 left 0 violations and 0
antennas, so the changed nets lie on M2 and M3, with the vias down to the M1
pins (run 44). The two address nets that are routed again ran up to M6 in the
base, so removing their old wiring changes the masks up to M6 as well.

Only the changed nets' wiring is spliced into the patched DEF, and
``eco/rev1/splice.py`` checks that each spliced net joins the same pins. The
DEF, GDS, netlist and database of revision 1 lie in ``build/rev1``.

``scripts/compare_layers.py`` (``make check-layers-rev1``) compares the
revision with the base layer by layer. It lists the masks changed and checks
that the base layers are equal and that every clock net's wiring is
unchanged. A metal revision may change only the M1 to M9 and V0 to V9
drawings. ``make check-layers-cases`` passes a small base and a metal-only
revision, and fails a moved clock root wire, a moved leaf clock wire, a
shape on a base layer, a moved cell, a missing GDS and an unparsed DEF line.
Its results on revision 1 are listed below.

==============================  ======================================================
Item                            Revision 1 against the base revision (run 44)
==============================  ======================================================
Masks changed                   M2, V1, V2, M3, V3, M4, V4, M5, V5 and M6, ten in all
Layers under M2                 none changed
Cells                           0 added or removed
Base, pin and label layers      equal
Clock nets, wiring unchanged    1,064 of 1,064
Signal nets changed             12, 5 of them new
==============================  ======================================================

22.5 Sign-off and own checks
----------------------------

Revision 1 has two sign-off configurations of its own.
``signoff/spree_oc_w32_rev1.toml`` includes the locked limits of
``spree_oc_w32``, and ``signoff/spree_oc_w32_rev1_at_800.toml`` the locked
800 MHz limits of the derivative. The base revision's two configurations stay
as they are. The differences from the base revision's configurations are
listed below.

===================  ==========================================================
Entry                Setting
===================  ==========================================================
Files                revision 1's DEF and GDS, and the resynthesis of its RTL
Frozen               start at the base revision's routed DEF, keeping ports,
                     placement, base layers, clock tree, pins, pin order and
                     outline
Goals                at most 0 cells added, removed, resized and moved
Faults               in ``spree_oc_w32_rev1.toml``, three planted faults of
                     the revision's own, each of which must fail the bench
===================  ==========================================================

The frozen table gives its reason as "revision 1 changes metal and via masks
only, so that the 32-warp base layers serve both revisions". The goals
bound only figures that the run produces, so the masks changed, the clock
wiring and the spares used are measured by the project's own scripts.

The testbench reads addresses 6 and 7, all 16 bits, and writes ones to them
in every build, with that build's expected values. It checks in every build
that ``cfg_rdata`` after a write still holds the data of the last acknowledged
read. Sign-off's drawn mutants seldom land on two constants, so the
configuration plants three faults of its own, each of which must fail the
bench. They are listed below.

==================================  ===========================================
Fault                               Caught by
==================================  ===========================================
``IDENT`` read as 4                 the bench's read of address 6
``REVISION`` read as 0              the bench's read of address 7
``cfg_rdata`` loaded at a write's   the bench's check of ``cfg_rdata`` after a
acknowledge                         write that follows a read abandoned by a
                                    port reset
==================================  ===========================================

The whole runs at both limits gave the results below.

=========================  ===================================  ===================================
Figure                     937.5 MHz limits (run 44)            800 MHz limits (run 44)
=========================  ===================================  ===================================
Status                     SIGNOFF PASS                         SIGNOFF PASS
Setup at SS                +68.9 ps                             +163.5 ps
Hold at SS and FF          +9.4 ps                              +9.4 ps
Frozen check               passed                               passed
Goals                      cells added, removed, resized and    the same
                           moved 0
Planted faults             3 of 3 caught                        none listed
Equivalence check          passed                               passed
Power, workload at TT      56.81 mW                             48.58 mW
=========================  ===================================  ===================================

Setup at 937.5 MHz, hold and power equal the base revision's (run 44) to the
figures given, because the patch lies off the worst paths; at the 800 MHz
limits the setup slack is 0.6 ps above the base revision's +162.9 ps. Run
44's record does not keep the count of checks of each run, the items of the
frozen check or the equivalence check's time.

The project's own checks on revision 1 are listed below.

==========================  ============================================  ==================================
Check                       What it holds on revision 1                   Result (run 44)
==========================  ============================================  ==================================
Layer comparison            masks changed, base layers equal, every       10 masks, 1,064 clock nets equal
                            clock net's wiring unchanged
Scan shift simulation       a pattern through each of the nine chains     passed, 9 chains
                            of the revision's routed netlist
Clock report                13,015 ``clk_core`` and 35 ``clk_cfg``        both counts, skew 31.1 ps at SS
                            register clock pins
Pin-order check             1,506 signal pins in their sides, layers      1,506 pins kept
                            and order
Banned-cell check           no cell of the kit update's banned classes    0 banned cells
Floorplan check             the spares used counted, and the reach of     5 of 731 used, 41 islands whole
                            the islands still whole
View check and comparison   revision 1's views at SS, TT and FF, and      views pass, every arc within
                            their differences from the base revision's    1.47 ps of the base's
==========================  ============================================  ==================================

Near a used island the reach of Section 21.3 no longer holds, because the
island is no longer whole. The floorplan check therefore gives the reach of
the 41 islands that are still whole, 26.99 um at its farthest point (run 44).

22.6 Later revisions
--------------------

Each later metal change of the derivative adds 1 to ``REVISION``. Its RTL
patch sets ``REVISION`` to the next value. Its layout patch is derived
against the previous revision's resynthesis and routed database, which
becomes its frozen start, and uses spares that are still free. The two
islands used keep the cells listed in Section 22.3, and their neighbours are
whole. Each revision gets its own pair of sign-off configurations.

23. Low-power layout
====================

23.1 Purpose and target
-----------------------

Both parts of the GPU take the 16-warp block in the compact outline
(Section 19), 48 times each. The low-power layout, ``spree_oc_lp``, is a new
layout of that block for the next tape-out of both parts. It keeps the top
``spree_oc``, its ports and pin order, the compact outline and core, the macro
places and the cycle behaviour. Its target is the standard-cell power,
sign-off's ``power_mw`` less ``macro_power_mw``, on the workload at TT, as
listed below. The target stands as a goal in both sign-off configurations.

==========  ====================  =====================
Period      Compact layout        Target (85%)
==========  ====================  =====================
1.066 ns    19.36 mW (run 19)     at most 16.46 mW
1.25 ns     16.47 mW (run 20)     at most 14.00 mW
==========  ====================  =====================

Every limit of the compact outline at 1.066 ns and of the block at 800 MHz
stays in force. The dispatch rate (0.7516 and 0.7478) and the latency
(6 cycles) do not change, because no change may move a cycle. The total
power must fall by at least as much as the standard-cell power. The macros'
Liberty charges about 1.35 pJ on every clock edge, enabled or not, which no
change to the standard cells reaches. A gate in front of a macro's clock would
lower ``macro_power_mw``, largely in the model, and would not count toward the
target.

23.2 Breakdown
--------------

``scripts/power_breakdown.py`` rolls sign-off's ``power/instances.tsv`` up by
class and unit. A register's class is the kind of clock gate in front of it,
and a gate that has no name takes the unit of the registers that its fanout
reaches first. The script fails on an instance that it cannot classify, on a
report that it cannot read and on a sum that differs from sign-off's by more
than 0.5%. The project's own estimate (``make power-estimate``) reproduces
sign-off's standard-cell power on the compact layout within 0.24% at both
periods (run 38). The classes of the compact layout at 1.066 ns are listed
below. At 1.25 ns each is 14% to 15% lower.

=============================================  ======  ======
Class                                              mW   Share
=============================================  ======  ======
repair buffers                                  4.033   20.8%
other logic                                     2.636   13.6%
clock tree buffers                              2.269   11.7%
port buffers                                    1.958   10.1%
crossbar and collector selects                  1.564    8.1%
registers behind the dispatch output gate       1.306    6.7%
registers behind the bank output gates          1.144    5.9%
registers behind the collector slot gates       1.124    5.8%
registers behind the write queue entry gates    0.853    4.4%
ungated registers                               0.802    4.1%
all other classes                               1.677    8.7%
=============================================  ======  ======

Most of the power moves data over the wide buses. The testbench drives the
data ports with new random values in most cycles, so the port buffers and
the hold cells behind them toggle whatever the block does. Gated registers
that are not clocked still drew about 0.2 uW each, because their data inputs
followed the buses. Leakage is 1.11 mW, of which the macros hold 1.03 mW, so
threshold swaps gain nothing.

23.3 Changes
------------

The changes to the frozen RTL are a patch, ``lp/rtl.patch``, which make
applies to a copy (``make lp-rtl``). Each names its line of the breakdown as
its reason. Each was judged on a routed layout with hold repaired, by
sign-off's power check, because placement has ideal clocks and no hold
cells. The layouts of one RTL vary by about 0.3 mW from one build to the
next (the spare islands alone moved the compact layout's 19.37 mW to 19.66),
so a smaller difference was not taken as a gain. The changes that were kept
are listed below, with the gain of each against the layout with the frozen
RTL and the spare islands (run 39).

=====================================  ===========================  ===========================  ============
Change                                 Line attacked                Enable or select             Gain
=====================================  ===========================  ===========================  ============
A collector slot's input is held at    registers behind the slot    the slot's own write,        -1.14 mW
zero unless the slot is written        gates, selects               which opens its gate         together
A write queue entry sees the ALU bus   registers behind the entry   the bus register's valid
only when the bus writes to its bank   gates, repair buffers        bit and bank (registered)
Gate on the register values and        ungated registers            synchronized request, or     -0.09 mW on
``read_data``                                                       the core reset               its class
Gate on the window totals              ungated registers            ``window_update``            (registered)
=====================================  ===========================  ===========================  ============

The changes tried and not kept are listed below.

=====================================  ============================================================
Change                                 Result (run 39)
=====================================  ============================================================
Slot inputs held at zero except in     +0.22 mW. The collector that a grant would take changes in
the collector a grant would take       most cycles, so the slot inputs toggled more, not less.
Each macro's write data held at zero   No net gain: other logic -0.66 mW, repair buffers +0.52 and
unless a write would go to it          hold cells +0.10, with 4,776 more cells.
Clock tree leaves at 50 ps of slew     Clock tree -0.13 mW, but the registers' internal power rose
instead of 33 ps                       with the slower edges, +0.12 mW in all.
Placement and repair priced by the     +0.05 mW, within the spread of the layouts.
workload's port activity
Cells made smaller where setup         The flow's worst setup fell from +61.5 to +33.8 ps, which the
slack allowed                          timing classes could not spare, so it was not measured.
=====================================  ============================================================

No change moves a cycle: the bench, its coverage (100% of lines and
branches), its 30 mutants and the four-state reset simulation pass on the
patched RTL with the same dispatch rates and latency.

23.4 Gates and resets
---------------------

Both new gates go through ``clock_gate`` with ``scan_en`` as test enable, and
take their enables from registered state. The register values are reset by
``u_reset_core``, so their gate opens while that reset is asserted, and a
reset of the register port alone, which does not reset the values, needs no
opening. The acknowledge flop, ``window_update``, ``window_fix`` and every
synchronizer stay ungated (Section 9.1). The slot and entry inputs are not
gates: a slot's write is this cycle's bypass compare and bank fill, which may
select data but must not enable a gate, and the entry's select is the ALU bus
register's own valid bit and bank.

23.5 Layout
-----------

The layout is the compact outline's core of 148.662 x 208.170 um with the
released pins and pin order, the compact grid and the macro places, built by
the flow's ``lp`` outline (``make finish-lp``). The spare islands of
Section 21 are added by the same script, 40 islands of 17 cells with every
point of the rows within 20 um of one. Their 40 spare registers hang on
``clk_core``. The clock tree keeps the compact layout's settings, a 33 ps
leaf slew and the macros on their own tap, because the breakdown showed the
registers' internal power rising with slower leaves, and because a gate in
the macros' branch would make them later than the registers that drive them.
No macro clock gate was built. Hold is repaired at FF against the project's
12 ps target.

23.6 Results
------------

Both configurations pass every check but the standard-cell power goal, which
stands open in ``signoff/pending``. The figures of the delivered layouts
(run 44) are listed below against the compact layout's.

===================================  ===================  ===================
Figure                               Compact layout       Low-power layout
===================================  ===================  ===================
Standard-cell power at 1.066 ns      19.11 mW             18.64 mW (-2.5%)
Standard-cell power at 1.25 ns       16.25 mW             15.86 mW (-2.4%)
Total power at 1.066 and 1.25 ns     68.75 and 58.72 mW   68.27 and 58.32 mW
Setup at SS, 1.066 and 1.25 ns       +80.1 and +175.4 ps  +92.6 and +176.6 ps
Hold at SS and FF                    +10.7 ps             +10.5 ps
Static IR drop, 1.066 and 1.25 ns    0.59% and 0.50%      0.57% and 0.49%
Cells placed, after synthesis        62,491 and 50,159    64,297 and 50,850
===================================  ===================  ===================

The worst setup slack of each path class (``make margins-compact``,
``make margins-lp``) and the macro write hold at FF were not measured on
these layouts, so the rule that a power change keeps each class's margin is
not judged on them.

The target is missed by 2.18 mW at 1.066 ns and 1.86 mW at 1.25 ns, after
the three attempts of run 39: input isolation of the gated registers, the
gates on control state and a macro's write data, and the clock tree, power
pricing and sizing of the layout. What remains is data that the block must
move, the port buffers fed by the bench's random port data, and the clock
tree. Hold at SS and FF stays under the project's 12 ps repair target in
both layouts.
