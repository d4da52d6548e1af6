==========================
Spree-OC Design Review
==========================

1. Findings
===========

The architecture of Spree-OC was reviewed before design work against the
requirements alone, and a second review then worked further cases through the
corrected plan. The reference model and the Murphi models found further cases
in the design as built. Each finding below was shown with a concrete failing
case. The specification and the interface specification carry all fixes. A
bench run is named by its plusarg (``+test=NAME``), and ``make model`` runs
the Murphi models of the register port and of one bank. A covering test or run
listed here is the one that must show the case, and its result is recorded
with that run, not here.

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 9 24 18

   * - No.
     - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - 1
     - A collector freed at DS in cycle 5 could only be reused in cycle 6, so
       it turned over every 5 cycles. Four collectors peaked at 0.8, and the
       mixed workload came to an estimated 0.65 to 0.70.
     - high
     - fixed
     - DS decides from registered state through a 2-entry skid, and BC
       allocates the collector that DS empties in the same cycle. The
       collector count is chosen by the measured rate (default 5).
     - ``+test=uncontended``, ``+test=workload``, the reference model's
       table over ``COLLECTORS``
   * - 2
     - The budget window counted grants for W cycles after the grant, but the
       ALU write lands about 10 cycles after BC, so it was never counted. One
       bank could be asked for 14 accesses in 7 cycles within budget.
     - high
     - fixed
     - The window looks ahead on a per-bank timeline that holds the granted
       reads and reserves each ALU write at its write cycle (offsets 11 and
       13).
     - ``+test=conflicts``
   * - 3
     - A read issued in the cycle of an ALU bus handshake to its register
       reached the bank two cycles later, after the bus register had moved
       on, so the ALU bypass could only fire on an illegal issue.
     - medium
     - fixed
     - The sources are compared at BC with the ALU bus register and the load
       buffer head, and a full-mask match fills the slot at allocation.
     - ``+test=hazards``
   * - 4
     - A load return waiting behind reads was overtaken by a later ALU write
       to the same register, which then kept the older load data, or lost
       lanes with complementary partial masks.
     - high
     - fixed
     - Each write records the older writes to its register and waits for
       them. A write queue head held by an older load gives the load the
       cycle. A read-merge-write under way counts as a pending write.
     - ``make model`` (bank), ``+test=loads``
   * - 5
     - A core reset in mid-handshake cleared the core side of the register
       port while ``cfg_req`` was high. The request was performed twice, and
       every later acknowledge answered the request before it.
     - high
     - fixed
     - The core side of the handshake is reset by ``rst_cfg_n`` in the
       ``clk_core`` domain. No access is performed during a core reset, and an
       acknowledge falls only after the request falls.
     - ``make model`` (register port), ``+test=core_reset``, ``+test=cfg``
   * - 6
     - After a one-cycle core reset, results of instructions dispatched before
       it were written and returned credits that had never been taken, which
       overflowed the credit count or stopped issue.
     - high
     - fixed
     - ``alu_wb_valid`` is ignored during the core reset and for the 4 cycles
       after it.
     - ``+test=core_reset``
   * - 7
     - A write queue of 2 entries against 4 credits overflowed on three
       back-to-back partial writes to one bank, and the ALU bus cannot stall.
     - medium
     - fixed
     - The write queue has exactly Q = 4 entries, one for each credit.
     - ``+test=partial``, ``+test=backpressure``
   * - 8
     - A synchronous reset could not clear a valid bit behind a closed clock
       gate. ``dispatch_valid`` stayed high through a core reset under
       back-pressure, and gated valid bits could survive scan shift as phantom
       writes.
     - medium
     - fixed
     - Control state is never gated, only payload.
     - ``+test=core_reset`` under back-pressure, the scan shift simulation,
       the four-state reset simulation
   * - 9
     - The planned reset values W = 8 and B = 7 were estimated to stall about
       a third of instructions at their first try and to keep the workload
       under 0.7.
     - medium
     - fixed
     - The reset values are chosen with the reference model, W = 13 and
       B = 7, at which the model gives 0.749. ``dispatch_ipc`` is measured at
       them.
     - the reference model's sweep, ``+test=workload``
   * - 10
     - 46.8 um is exactly 975 M4 pitches, so a mirrored macro abutting an
       upright one has its pins half a pitch off track. The west column's
       orientation was also misnamed and left its pins against the core edge.
     - medium
     - fixed
     - The seam gap is 0.024 um plus whole pitches. The east column is R0 and
       MX, the west column MY and R180.
     - the CI floorplan check, pin access at global routing in the layout run
   * - 11
     - An allowance of 3% banned cells could use the whole 4% ECO limit,
       because 20 of the 28 AOI and OAI families have a single drive and each
       of their cells costs two or more changed instances.
     - medium
     - fixed
     - The frozen flow uses no SLVT sequential cell and no lowest-drive AOI or
       OAI cell, so the banned count is zero and the 4% is left for repair.
     - the banned-cell count in each layout run and in the ECO's sign-off
   * - 12
     - The 55 ps derated hold of 2,112 macro inputs, each driven from a nearby
       register on the same clock, would need about 4 delay buffers each at
       FF.
     - medium
     - fixed
     - The macro clock pins take an early tap about 60 ps ahead of the
       registers that drive them.
     - hold at FF and the hold-buffer count in the first routed layout run

The cases of the second review are listed below. All four held for the
architecture as corrected after the first review.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 9 24 18

   * - No.
     - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - 13
     - With W = 16, a load return to R waited in the load buffer on a busy
       bank. An ALU write to R, issued legally after the load's handshake,
       waited in the write queue behind it. A later read of R matched only the
       load buffer head at BC and was given the load's older value.
     - high
     - fixed
     - The bypass takes only the newest pending write to the register.
       Otherwise the slot waits and reads the bank after the last pending
       write has been performed.
     - ``+test=hazards``, ``make model`` (bank)
   * - 14
     - A load dispatched before a core reset returned after it and overwrote a
       register that a new instruction had written, and the partition cannot
       tell a stale load return from a new one.
     - high
     - fixed
     - Interface rule: the load/store unit cancels or drains every load
       dispatched before a core reset before issue resumes.
     - ``+test=core_reset`` with loads outstanding
   * - 15
     - An ALU instruction with an all-zero mask whose writeback the lanes
       suppressed never returned its write credit, and repeated cases left a
       bank without credits, which stopped issue.
     - high
     - fixed
     - Interface rule: exactly one ``alu_wb_valid`` for each ALU-destination
       instruction, zero mask included. A zero-mask write is retired without
       a bank access and returns its credit.
     - ``+test=partial`` with zero masks
   * - 16
     - A partial load return read its register, and an ALU write took the
       bank in the cycle of the merged write. The merged write moved to a
       later cycle, in which the bank output register could hold another
       register's word, and the load's lanes were merged into that word.
     - high
     - fixed
     - The merged write of any started read-merge-write has absolute
       priority two cycles after its read.
     - ``+test=loads``, ``make model`` (bank)

The findings of the model runs are listed below. A test named ``test_*`` is
a test of the reference model (``make model-test``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 9 24 18

   * - No.
     - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - 19
     - With split enabled, the reservations were placed whenever a credit and
       a collector were free, even when the destination bank failed. At
       W = 13 and B = 3, bank 1 was filled so that C[1] = 3, and an
       instruction with its source in bank 0 and a partial ALU destination in
       bank 1 was granted with both reservations. C[1] plus those two came to
       5 against a budget of 3, and C[1] was still 4 in the next cycle, after
       one read had been performed. At B = 7 the mixed workload brought C[b]
       to 8 and 9.
     - medium
     - fixed
     - With split enabled, a grant also needs room in the destination bank for
       the instruction's own reservations in the window (C[b] plus those
       reservations at most B[b], or C[b] = 0). Only reads are split off. The
       workload run gives a ``dispatch_ipc`` of 0.7478, and the model 0.750.
     - ``test_window_count_never_exceeds_budget[True]``, ``+test=conflicts``,
       ``+test=workload``
   * - 20
     - With W below 13, a reservation at offset 11 or 13 lies beyond the
       window at grant and enters C[b] later without a check. At W = 8 and
       B = 4 with split disabled, four instructions with a full-mask ALU
       destination in bank 0, issued one a cycle, followed by eight with two
       reads of bank 0 brought C[0] to 5 in cycle 6.
     - low
     - documented
     - The window count is bounded at every cycle only for W of 13 or more.
       Below 13 the bound is checked at grant only. W_RESET is 13.
     - ``test_budget_holds_at_grant``, the reference model's sweep, which
       counts the cycles with C[b] > B[b]
   * - 21
     - A register port reset pulse that the ``clk_cfg`` side saw and the
       ``clk_core`` side did not left the core's acknowledge of the old
       request standing. A new request after the release took that
       acknowledge and the old read data.
     - medium
     - fixed
     - Interface rule: each reset pin stays low for at least 3 rising edges of
       every clock that it is synchronized to.
     - ``make model`` (register port)
   * - 22
     - A requester that held ``cfg_req`` through a register port reset had
       its request performed a second time after the release. A requester
       that took ``cfg_ack`` in the two ``clk_cfg`` cycles after
       ``rst_cfg_n`` fell took it for a request that no longer existed.
     - low
     - fixed
     - Interface rule: the requester is reset by ``rst_cfg_n``, drops
       ``cfg_req`` and ignores ``cfg_ack`` while in reset. A request repeated
       by a requester that holds ``cfg_req`` is harmless here, because a write
       stores the same value and a read has no side effect.
     - ``make model`` (register port), ``+test=cfg_reset``

2. Noted and not shown
======================

Two points were raised without a failing case. They stay open until the run
named below has measured them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 9 24 18

   * - No.
     - Case
     - Severity
     - Status
     - Reason for no fix
     - Covered by
   * - 17
     - The static drop at the macros depends on the V4 cuts between each
       macro's M4 supply straps and the M5 straps over it, and the via
       resistance used by the IR check was not examined.
     - not shown
     - open
     - No failing case. The first power-grid run reports the drop at each
       macro.
     - static IR drop in the first layout run
   * - 18
     - Port registers whose clock gate enable comes straight from a port
       (the ALU bus register, the load buffer entries) may be clocked later
       than the mean arrival by the gate's delay.
     - not shown
     - open
     - No failing case. The port budgets count from the mean arrival, and the
       sign-off clock check bounds the skew of port registers from it.
     - the clock and port-skew checks of the layout run's sign-off

3. Compact outline
==================

The compact outline (specification Section 19) was reviewed against its
budgets before it was built. The outline, pins, routing tracks, drop and
timing were recomputed from the released layout's figures. Its findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 9 24 18

   * - No.
     - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - 23
     - The derivative starts at 65% utilization, but the floorplan check held
       every build to 48% and would fail a 64.95% layout.
     - high
     - fixed
     - The derivative is a level of its own whose outline target is stated in
       its specification. The released grades keep 48%. The floorplan check
       takes each build's targets from its own settings.
     - ``make check-floorplan-compact`` and ``make check-floorplan-cases``,
       whose compact good case fails the released targets
   * - 24
     - Choosing the densest outline whose placed timing keeps 5% of the
       period would route into a setup miss, because the released flow lost
       36 to 90 ps between placement and routing.
     - medium
     - fixed
     - 65% is the target, and the aspect is chosen from the timing after the
       clock tree and global routing. A denser outline is tried only after
       the 65% layout passes sign-off, and is taken only if it passes too.
     - run 18's record of each outline tried
   * - 25
     - The block's static drop was held to the whole 3% although the chip's
       grid drops too. Scaled to 0.74 of the die at the same power, the
       released 1.04% would reach 1.4 to 1.65%, and with the chip's 1.96% the
       sum would pass 3%.
     - medium
     - fixed
     - The block's share is 1.5% of the supply on each rail, set in its
       limits, and the chip keeps the other 1.5%.
     - sign-off's static drop on each rail of the compact layout, and the
       table of shares in the integration notes
   * - 26
     - Two routing figures were misstated: the released channel is 30% full
       of standard cells, not 35%, and the east pins cross only the 187.3 um
       of macros, about 2,460 free M6 tracks. A whole-track pin step would
       pack the east pins into the northern 140 um at aspects 1.3 and 1.4.
     - low
     - fixed
     - Figures restated, and the east pins are spread over the whole east
       edge at a fractional step.
     - the floorplan check's east spread (``bad_compact_spread``), the
       pin-order check's ``--east-spread``, and run 18's M6 usage across the
       east column

4. 32-warp derivative
=====================

The 32-warp derivative (specification Section 20) was reviewed against its
budgets before it was built. The outline, pins, routing tracks, macro pin
fields, timing paths, macro power and drop were recomputed from the plan and
from the kit's views of both macros. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 9 24 18

   * - No.
     - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - 27
     - A warp-count parameter in the RTL cannot keep the released netlists.
       Choosing the pair and its mux or the single macro takes generate
       blocks, which add a scope to every instance name inside them
       (``u_sram_hi/u_ram`` becomes ``g_pair.u_sram_hi/g_64.u_ram``), so the
       16-warp netlist, DEF and GDS would differ from every release, and the
       ECO built on the frozen database with them.
     - high
     - fixed
     - The frozen RTL and the released levels' results stay as they are. The
       derivative's RTL is the frozen RTL with ``w32/rtl.patch``, which make
       applies to a copy in ``build/w32/rtl``.
     - ``make check-released-netlists`` in CI, which compares each released
       level's synthesized netlist with its release's, and the release run's
       byte-for-byte rebuild of every released layout
   * - 28
     - The power charged to each macro rested on a false premise. The kit's
       Liberty gives the 256x256 macro exactly the 64x256's energy
       (1.345 pJ a clock edge) and leakage, which a four times deeper array
       will not match.
     - medium
     - fixed
     - The Liberty's equal figures are taken as a placeholder. Each macro
       carries its bank's released figure of two macros, 6 mW at 800 MHz and
       7.04 mW at 937.5 MHz, for the power and the drop.
     - sign-off's static drop at both grades with those figures, and the M6
       usage across the east column at global routing
   * - 29
     - The pin total was wrong. The port list gives 1,502 signal pins in the
       released block, so 1,506 in the derivative, not 1,538 (the released
       count of 1,534 includes the 32 M7 supply pins).
     - low
     - fixed
     - 1,506 signal pins.
     - ``make check-pin-order-w32``, which counts the pins from the port list
       of the synthesized netlist (``--netlist``), and its failing case
       ``ports_wider.v``
   * - 30
     - The gap between a column's mirrored macros breaks the on-track rule
       for most row counts. The 256x256's pins lie at 0.012 um modulo the
       0.048 um M4 pitch and 84.0 um is 1,750 pitches, so with both macros
       flush to the core edges the gap is on track for one row count in eight
       (at 745 rows the 33.15 um gap leaves one macro's 523 pins 0.006 um off
       track).
     - low
     - fixed
     - The gap is 0.024 um plus whole pitches, and the north macros stand off
       the core's north edge by the remainder.
     - the floorplan check of orientations, gaps and pin tracks, with its
       failing case ``bad_w32_gap``, and pin access at routing

5. Metal revision 1
===================

Metal revision 1 of the 32-warp derivative (specification Section 22) was
checked against release 1.4's synthesized netlist and routed database before
the patch was built. The patch function, the spares, the routing of the
changed nets and the sign-off configuration were worked through on them. The
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 9 24 18

   * - No.
     - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - 31
     - ``read_data`` loads only when a read is performed, through an enable
       multiplexer in front of each D pin. An OR of the address decode at the
       D pin would sit behind that enable and load the decode in every core
       cycle of a write to 6 or 7. ``cfg_rdata`` would then repeat the last
       read with bit 0 set after such a write, where the interface says that
       it repeats the last read, and the address would reach ``read_data``
       unqualified by the request.
     - medium
     - fixed
     - The patch function is stated with the load enable kept, and is built
       in front of the netlist's own enable multiplexer, by changing only the
       read value that reaches its A2 input. The bench checks ``cfg_rdata``
       after every write in every build.
     - sign-off's equiv and crossings checks on revision 1, the bench's
       check after writes, and the planted fault that loads ``read_data`` on
       writes
   * - 32
     - Rerouting the changed nets incrementally on the routed database moves
       neighbouring wires and clock trunks. The clock wiring lies on M4 to
       M7, and hold at FF has 10.4 ps of margin in the base revision. The
       chosen spares are also dont-touch, which stops their reconnection.
     - medium
     - fixed
     - Dont-touch is cleared on the chosen spares and their island's tie net
       only. The changed nets are routed in a scratch session with every
       other net held as special wiring, and only their wiring is spliced
       into the patched DEF.
     - the layer-by-layer GDS comparison, the clock-wiring check, and hold at
       FF near the patch in run 33
   * - 33
     - The register count was wrong. Bits 15:5 of ``read_data`` and
       ``cfg_rdata`` were taken to have no register, but synthesis keeps
       every RTL register. The clock report counted 31 ``clk_cfg``
       registers in the 16-warp level, 16 of them ``cfg_rdata`` (32 since
       ``taken_write``, finding 45).
     - low
     - fixed
     - Bits 15:5 are registers that always load 0.
     - the register map of the interface specification, Section 9, and the
       bench's 16-bit reads of addresses 6 and 7
   * - 34
     - Two of the change's own targets, the masks changed and the spares
       used, could not be judged by sign-off goals, which bound only figures
       that the run produces.
     - low
     - fixed
     - Goals of at most 0 cells added, removed, resized and moved, with the
       base layers kept in the frozen table. The masks, the clock wiring and
       the spares used are measured by the project's own scripts.
     - the frozen check and goals in both revision-1 runs, and the own
       scripts' output in runs 33 and 35
   * - 35
     - Sign-off's drawn mutants would seldom reach two constants, so its
       faults check would seldom test the bench's reads of addresses 6
       and 7.
     - low
     - fixed
     - Revision 1's configuration plants three faults of its own
       (``IDENT`` read as 4, ``REVISION`` read as 0, ``read_data`` loaded on
       writes), each of which must fail the bench.
     - sign-off's faults check on ``spree_oc_w32_rev1``

Two points were raised without a failing case, and the runs named below
recorded them.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 9 24 18

   * - No.
     - Case
     - Severity
     - Status
     - Reason for no fix
     - Covered by
   * - 36
     - A rerouted net may break an antenna rule, and a diode to repair it
       would be a new cell.
     - not shown
     - recorded
     - No failing case. An antenna is fixed only by the router's change to a
       higher top layer, and the route on M3 reported none (run 33).
     - the router's antenna count for the changed nets in run 33
   * - 37
     - The time of the equivalence check on a hand-patched layout against a
       fresh resynthesis was not known.
     - not shown
     - recorded
     - No failing case. The equiv check took 442 s and 492 s in the whole
       runs, within the time-out, so ``patience`` stayed at 3.
     - the equiv time of the whole runs in run 35 (442 and 492 s)

6. Low-power layout
===================

The low-power layout of the 16-warp part (specification Section 23) was
reviewed against its budgets before any change was made: the power figures
and their split, the timing classes that new gates would touch, hold at the
macros, the reset domains, the drop, the outline and the run time of twelve
sign-off configurations. The power arithmetic, the baseline, the target's
formula and leaving a macro clock gate's saving out of the target were found
sound. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 9 24 18

   * - No.
     - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - 38
     - Only a macro clock gate had an enable rule. A gate on the window
       counters or other control state moves the end of the grant path to a
       gate's enable pin, whose clock comes about 166 ps before its
       registers', so the register class (+135.2 ps at SS) would fall to
       between about +70 and -40 ps.
     - high
     - fixed
     - Every new gate takes its enable from registered state, or from a
       superset computed a cycle earlier, never from this cycle's grant,
       bank pass, bypass compare or a port input. A change is taken only
       when the margins by class keep the enable and register classes.
     - margins by class of the low-power layout at both limits, and its
       whole sign-off runs (run 40)
   * - 39
     - A power estimate at placement has ideal clocks and no tree or hold
       cells, so a tree or gating change shows no gain, and one that makes
       registers early shows a gain that hold repair pays back. The estimate
       had never been held to sign-off.
     - medium
     - fixed
     - The project's own estimate first reproduces sign-off's 19.36 and
       16.47 mW on the compact database within 2%. Each change is judged on
       a routed database with hold repaired, by sign-off's power check, and
       the set by whole runs.
     - the calibration in run 38 and the trial table of run 39
   * - 40
     - The macros' lead was planned against the mean register, but hold at
       their inputs is set by the earliest register that drives them: a load
       buffer entry clocked 11.6 ps before its macro left +8.4 ps at FF. A
       gate in the macros' branch would turn it negative, and delay cells on
       the 2,112 macro inputs would toggle on every write.
     - medium
     - fixed
     - The macros keep their own ungated tap, and hold at their pins is
       repaired to the project's 12 ps target. Delay cells on macro inputs
       are a line of the power breakdown.
     - the clock report and hold at the macro pins at FF (run 41), and that
       line of the breakdown (run 40)
   * - 41
     - A core-clock gate opened only by the core reset stays shut during a
       reset of the register port alone, and a gated synchronizer stage is
       no longer the structure that the crossing check expects.
     - medium
     - fixed
     - Each gate on control state is forced open by the synchronized reset
       of its own registers' domain, and synchronizer and reset-synchronizer
       flops stay ungated.
     - the bench's reset-alone runs on the patched RTL, sign-off's crossings
       check, and the four-state reset simulation (run 40)

7. Register port and scan shift
===============================

Two faults of the RTL showed in legal modes after the layouts were built, and
the rebuilt 32-warp base then showed one of revision 1's patch stage. Each is
listed below with what covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 9 24 18

   * - No.
     - Failing case
     - Severity
     - Status
     - Fix
     - Covered by
   * - 42
     - The checks of every unit were armed by the first reset and stayed
       armed in scan shift, where ``scan_en`` holds every clock gate open and
       the payload registers load in every cycle. An RTL simulation of the
       legal shift mode stopped at the scoreboard's check that a performed
       read was counted, within five shift cycles of four reads waiting on
       one bank.
     - low
     - fixed
     - The checks stand down while ``scan_en`` is high and until the next
       reset of their domain, as at power-up. They are not synthesized, so
       the netlists stay as they were.
     - the bench's ``scan_shift`` run on the RTL and on both netlists, and
       the released netlists compared byte for byte with the check change
       alone (run 43)
   * - 43
     - ``cfg_rdata`` was loaded at every acknowledge. A read that the core
       side performed before a register port reset abandoned it left its
       data in ``read_data``, and the next write's acknowledge copied it out,
       where the interface specification, Section 3.3, has a write repeat the
       last acknowledged read. The bench stopped comparing a write's data
       after an abandoned read, so it did not see this.
     - low
     - fixed
     - ``cfg_rdata`` is loaded at the acknowledge of a read alone. The bench
       compares every write's data with the last acknowledged read, with a
       directed case of reads abandoned 1 to 4 cycles after their request.
       The planted fault of ``read_data`` loaded on writes shows at no output
       once a write's acknowledge loads nothing, so the fault of
       ``cfg_rdata`` loaded at a write's acknowledge takes its place.
     - the ``cfg_reset`` run, and the planted fault in the 16-warp and
       revision 1 configurations (run 43)
   * - 44
     - Revision 1's patch stage takes the nearest free spare of each type by
       wire length and does not look at pin access. On the rebuilt 32-warp
       base the nearest inverter and NOR2 for bit 0, in the lower row of
       island c2_r06, had their pins under held wiring, and the changed nets
       kept 7 routing violations with every layer up to M7.
     - medium
     - fixed
     - ``REV1_SPARES`` names a function's spare where the nearest one
       cannot be routed. On the base of run 44 the nearest spares route the
       12 changed nets up to M3 with no violation, so the build names none.
       ``eco/rev1/spares.txt`` holds the names for the base of commit
       ``9b826c6`` and is not read by the build.
     - the route stage's violation count and revision 1's whole runs
       (runs 43 and 44)
   * - 45
     - ``cfg_rdata`` still took the data of a read that was never
       acknowledged, in two cases at a register port reset. A pin that falls
       less than about 2.5 ns before a ``clk_cfg`` edge lets the acknowledge
       synchronizer take the core's acknowledge before the core side's own
       reset clears it, and the load at the edge that begins cycle A was not
       qualified by the port's reset. The field register ``write`` followed
       ``cfg_write`` at every edge, so once the requester's reset dropped the
       fields, a write acknowledged in A-1 was taken for a read.
     - low
     - fixed
     - ``cfg_port`` holds its field registers while its request register is
       high, keeps the kind of the last request taken, and loads
       ``cfg_rdata`` exactly when ``cfg_ack`` rises for a read. The
       testbench's requester is reset by the pin, which can fall at a chosen
       time inside a cycle, and a watch checks every cycle that ``cfg_rdata``
       changes only at a read's acknowledge.
     - two directed cases of the ``cfg_reset`` run, which fail on the RTL
       before the fix, the per-cycle watch, and the planted fault in the
       16-warp and revision 1 configurations (run 44)
   * - 46
     - Revision 1's patch stage accepted only an ``OAI22`` as the read
       multiplexer of ``read_data``. Synthesis of the mended 32-warp base
       built bit 0's as an ``OAI21`` with a ``NAND2`` of the enable and the
       true read value, and the stage stopped.
     - medium
     - fixed
     - The stage recognises both forms, checks that both bits load on one
       enable, and builds each bit's OR in the polarity of its form.
     - the patch stage's failing cases and revision 1's whole runs (run 44)
