.. ============================================================================
.. results.rst
.. Targets against results of every Spree-OC database, and the project's history
.. ============================================================================

=============================
Spree-OC results and history
=============================

1. Design
=========

Spree-OC is the register-file and operand-collector partition of a mobile GPU
shader core. It holds 16 warps of 32 registers (8 lanes of 32 bits each) in
four banks of two 64x256 SRAM macros, takes one decoded instruction per cycle
from the scheduler, reads up to three source registers under a per-bank
access budget, gathers them in five operand collectors and dispatches
3 x 256 bits to the lanes. ALU results and load returns are written back into
the banks. The block is one hardened level, ``spree_oc``, on ASAP7, and is
placed 48 times in the GPU. It comes in two speed grades of one outline:
800 MHz, and 937.5 MHz for the GPU's faster part, whose ``clk_core`` is locked
1:1 to the command clock of a 7500 MT/s LPDDR5X interface. A compact outline,
25.8% smaller, saves 0.530 mm2 of die area in each GPU. The 32-warp
derivative, ``spree_oc_w32``, holds twice the registers in four 256x256 macros
in a die smaller still. The 937.5 MHz, compact and 32-warp layouts also meet
the 800 MHz limits, so each serves both parts of the GPU. Metal revision 1 of
the 32-warp derivative reads ``IDENT`` = 5 and ``REVISION`` = 1 at the register
port's addresses 6 and 7, which read 0 in every other layout, and is built
from the base revision's spare cells on ten new metal and via masks, V1 to
M6.

2. Databases
============

The frozen database is the routed layout that ``make finish`` builds from the
RTL at 800 MHz. The ECO database is that layout after the foundry's kit
update, applied by ``make eco``, and is handed off for the 800 MHz part. The
937.5 MHz grade (``make finish-938``, in the released outline and pins), the
compact outline (``make finish-compact``, with the released ports and pin
order) and the 32-warp derivative (``make finish-w32``, the frozen RTL with
``w32/rtl.patch``, with the released pin order and four new warp bits) are
built on the kit update at 1.066 ns. Each of these three is judged at its own
limits and at the 800 MHz limits. Metal revision 1 (``make rev1``) patches the
32-warp routed layout from its spare cells, and is judged at both limits with
a frozen table on the base 32-warp database. The low-power layout
(``make finish-lp``) is the compact outline with ``lp/rtl.patch``.

Every database is built from the RTL of commit ``3fb9b21`` and was judged by
the twelve whole runs of run 44, listed below. Setup and hold are ps, power
and standard-cell power (Std) mW at TT on the workload, and the drop is
sign-off's figure, the worse rail. Sections 3 and 4 give the databases of
earlier RTL, each column with its runs and the commit of the layout that
they judged.

============================  ========  ========  ======  ======  ======  ======  ========  ========
Configuration                 Verdict   Setup SS  Hold    Power   Std     Drop    Placed    Synth.
============================  ========  ========  ======  ======  ======  ======  ========  ========
``spree_oc``                  PASS      +150.7    +9.7    58.87   16.41   0.81%   61,408    50,047
``spree_oc_eco``              PASS      +148.1    +10.6   59.21   16.74   0.82%   61,408    50,047
``spree_oc_938``              PASS      +99.4     +10.3   69.38   19.74   0.96%   --        50,159
``spree_oc_938_at_800``       PASS      +183.4    +10.3   59.26   16.80   0.81%   --        50,159
``spree_oc_compact``          PASS      +80.1     +10.7   68.75   19.11   0.59%   62,491    50,159
``spree_oc_compact_at_800``   PASS      +175.4    +10.7   58.72   16.25   0.50%   62,491    50,159
``spree_oc_w32``              PASS      +68.9     +9.4    56.81   17.81   0.51%   63,633    49,450
``spree_oc_w32_at_800``       PASS      +162.9    +9.4    48.58   15.26   0.44%   63,633    49,450
``spree_oc_w32_rev1``         PASS      +68.9     +9.4    56.81   17.81   0.51%   63,633    49,328
``spree_oc_w32_rev1_at_800``  PASS      +163.5    +9.4    48.58   15.26   0.44%   63,633    49,328
``spree_oc_lp``               OPEN      +92.6     +10.5   68.27   18.64   0.57%   64,297    50,850
``spree_oc_lp_at_800``        OPEN      +176.6    +10.5   58.32   15.86   0.49%   64,297    50,850
============================  ========  ========  ======  ======  ======  ======  ========  ========

The two low-power runs are open on their standard-cell power goal alone.
Placed is the count of placed cells and Synth. the cells after synthesis
(of the resynthesized RTL for revision 1, whose layout keeps the base's
cells). The ECO changed no instance, so the frozen layout has the ECO's
placed cells; the grade's placed count was not kept in run 44's record.
Sign-off's clock skew at SS is 31.5 ps in the ECO database; the clock
reports give 33.9 ps over the registers of the 800 MHz layout, 27.8 ps
(12.0 ps over the macros) in the compact layout, 31.1 ps (1.9 ps) at 32 warps
and 31.8 ps (11.1 ps) in the low-power layout. The dispatch rates are 0.7478
at 800 MHz and 0.7516 at 1.066 ns for 16 warps, 0.7508 and 0.7474 at 32
warps, and the uncontended latency is 6 cycles in every run.

The limits are the specification's (the Spree-OC specification, with the
grade, the compact outline and the 32-warp derivative in Sections 18 to 20).
Every database but the frozen one is timed with the kit update's Liberty and
its 10% higher capacitance of M2 to M5. Timing that touches the macros rests
on their typical-only Liberty and is an estimate.

3. 16-warp databases
====================

.. list-table:: 16-warp databases
   :header-rows: 1
   :widths: 14 14 14 14 14 14

   * - Target
     - Limit (800 MHz)
     - Frozen (run 9, ``a4f482f``)
     - ECO (run 11, on ``a4f482f``)
     - 937.5 MHz grade (run 14, ``4b0636b``)
     - Compact outline (runs 19, 20, ``71c2f45``)
   * - Core clock period
     - 1.25 ns, or 1.066 ns for the grade, the compact outline and the 32-warp derivative
     - 1.25 ns
     - 1.25 ns
     - 1.066 ns
     - 1.066 ns (also 1.25 ns, run 20)
   * - Sustained dispatch rate (mixed workload)
     - >= 0.7 per cycle
     - 0.7478
     - 0.7478
     - 0.7516
     - 0.7516 (0.7478 at 1.25 ns)
   * - Issue to dispatch, uncontended
     - <= 6 cycles
     - 6
     - 6
     - 6
     - 6
   * - Setup at SS, 5% OCV, 35 ps uncertainty, both modes
     - >= 0
     - +152.9 ps
     - +151.2 ps
     - +103.2 ps (+187.2 ps at 1.25 ns, run 15)
     - +97.5 ps (+181.5 ps at 1.25 ns)
   * - Hold at SS and FF, 10 ps uncertainty, both modes
     - >= 0
     - +10.2 ps
     - +10.4 ps
     - +10.3 ps
     - +8.4 ps
   * - Port budgets from the mean clock arrival
     - as specified
     - met, port registers within 16.7 ps
     - met, within 17.0 ps
     - met, within 11.9 ps
     - met, within 13.0 ps
   * - SLVT share of cells
     - <= 35%
     - 0.32%
     - 0.32%
     - 0.48% (own count as well)
     - 0.51% (own count as well)
   * - Outline aspect, height over width
     - 1.3 to 1.6
     - 1.50 (core 167.076 x 250.56 um)
     - unchanged (frozen check)
     - the ECO database's (frozen and outline checks)
     - 1.40 (core 148.662 x 208.170 um), chosen after global routing (run 18)
   * - Die area (outline goal)
     - <= 42,770 um2, or <= 31,800 um2 compact and 32-warp
     - 42,769 um2
     - 42,769 um2
     - 42,769 um2
     - 31,722 um2 (goal <= 31,800 um2), 0.530 mm2 less in each GPU
   * - Starting utilization
     - 48%, or 65% compact and 32-warp
     - 48.00%
     - not applicable
     - 48.02%
     - 64.95% (target 65%)
   * - Pin sides
     - issue N, dispatch and ALU E, load S, register port W
     - as required
     - every pin in place (pin order check)
     - every pin where the ECO database has it (frozen, outline and view checks)
     - every pin on its side and in its order (frozen and pin-order checks)
   * - Signal layers
     - M1 to M7, nothing on M8 or M9
     - M2 to M7
     - M2 to M7
     - M2 to M7
     - M2 to M7
   * - Static IR drop per rail
     - <= 3%, or <= 1.5% compact and 32-warp
     - 0.85% (3 mW per macro)
     - 0.86%
     - 1.04% (3.52 mW per macro), 0.88% at 800 MHz
     - 0.61% (limit 1.5%), 0.52% at 800 MHz
   * - Power, workload at TT
     - reported
     - 58.6 mW
     - 59.0 mW (1.10 mW leakage)
     - 69.8 mW (1.11 mW leakage), 59.6 mW at 800 MHz
     - 69.0 mW (1.11 mW leakage), 58.9 mW at 800 MHz
   * - Cells (estimate)
     - about 50,000
     - 61,752 placed, 50,190 logic after synthesis
     - 61,752
     - 63,089 placed, 50,340 after synthesis
     - 63,017 placed, 50,340 after synthesis
   * - Banned cells of the kit update
     - 0 after the ECO, and in the grade
     - 0
     - 0 (own check)
     - 0 (own check)
     - 0 (own check)
   * - Instances changed by the ECO
     - <= 4%
     - not applicable
     - 0 (0.00%)
     - not applicable
     - not applicable
   * - Power grid
     - kept by the ECO, shared by the grade
     - not applicable
     - all 92,429 kept (own check)
     - equal to the ECO database's, wire for wire (own check)
     - the released grid's layers and pitches, rebuilt for the outline
   * - Clock skew at SS
     - reported
     - 30.1 ps (sign-off), 32.8 ps over all registers and 13.9 ps over the macros (clock report)
     - 30.4 ps (sign-off)
     - 25.1 ps (sign-off), 27.4 ps over all registers and 13.5 ps over the macros (clock report)
     - 31.5 ps (sign-off), 31.5 ps over all registers and 10.5 ps over the macros (clock report)

4. 32-warp databases
====================

.. list-table:: 32-warp databases
   :header-rows: 1
   :widths: 18 18 32 32

   * - Target
     - Limit (800 MHz)
     - 32-warp derivative with spare cells (run 31, layout of ``ef0b55b``)
     - Metal revision 1 (runs 33 and 35, layout of ``335f501``)
   * - Core clock period
     - 1.25 ns, or 1.066 ns for the grade, the compact outline and the 32-warp derivative
     - 1.066 ns (also 1.25 ns)
     - 1.066 ns (also 1.25 ns)
   * - Sustained dispatch rate (mixed workload)
     - >= 0.7 per cycle
     - 0.7474 (0.7508 at 1.25 ns)
     - 0.7474 (0.7508 at 1.25 ns)
   * - Issue to dispatch, uncontended
     - <= 6 cycles
     - 6
     - 6
   * - Setup at SS, 5% OCV, 35 ps uncertainty, both modes
     - >= 0
     - +98.3 ps (+182.3 ps at 1.25 ns)
     - +98.3 ps (+182.3 ps at 1.25 ns)
   * - Hold at SS and FF, 10 ps uncertainty, both modes
     - >= 0
     - +10.4 ps
     - +10.4 ps
   * - Port budgets from the mean clock arrival
     - as specified
     - met, within 11.8 ps
     - met, within 11.8 ps
   * - SLVT share of cells
     - <= 35%
     - 0.60% (own count as well)
     - 0.60%, the base revision's cells (frozen check)
   * - Outline aspect, height over width
     - 1.3 to 1.6
     - 1.40 (core 143.424 x 200.880 um), chosen after global routing (run 24)
     - unchanged (frozen check)
   * - Die area (outline goal)
     - <= 42,770 um2, or <= 31,800 um2 compact and 32-warp
     - 29,559 um2 (goal <= 31,800 um2)
     - 29,559 um2 (frozen check)
   * - Starting utilization
     - 48%, or 65% compact and 32-warp
     - 64.96% (target 65%)
     - not applicable
   * - Pin sides
     - issue N, dispatch and ALU E, load S, register port W
     - every pin on its side and in its order, new warp bits after bit 3 (pin-order check)
     - every pin kept (frozen and pin-order checks)
   * - Signal layers
     - M1 to M7, nothing on M8 or M9
     - M2 to M7
     - M2 to M7, the changed nets on M2 and M3, masks V1 to M3 changed
   * - Static IR drop per rail
     - <= 3%, or <= 1.5% compact and 32-warp
     - 0.63% (limit 1.5%, 7.04 mW per macro), 0.54% at 800 MHz
     - 0.63%, 0.54% at 800 MHz
   * - Power, workload at TT
     - reported
     - 57.0 mW (0.59 mW leakage), 48.7 mW at 800 MHz
     - 57.0 mW, 48.7 mW at 800 MHz
   * - Cells (estimate)
     - about 50,000
     - 61,927 placed (731 spares among them), 48,584 after synthesis
     - 61,927 placed, 0 added, removed, resized or moved
   * - Spare cells in the base layers
     - every point of the rows within 20 um of wire of an island
     - 43 islands of 17 cells, farthest point 18.28 um (floorplan check)
     - 5 used in 2 islands, 41 islands whole, farthest point 26.61 um from one
   * - Banned cells of the kit update
     - 0 after the ECO, and in the grade
     - 0 (own check)
     - 0 (own check)
   * - Instances changed by the ECO
     - <= 4%
     - not applicable
     - not applicable
   * - Power grid
     - kept by the ECO, shared by the grade
     - the released grid's layers and pitches, rebuilt for the outline
     - the base revision's (frozen check)
   * - Clock skew at SS
     - reported
     - 30.2 ps (sign-off), 30.8 ps over all registers and 2.9 ps over the macros (clock report)
     - 30.2 ps (sign-off), 30.8 ps over all registers and 2.9 ps over the macros (clock report), every clock net's wiring unchanged

Release 1.3's 32-warp database, without spares, gave +74.2 ps of setup, 0.58%
of drop and 56.9 mW (runs 26 and 27) and stays buildable from its tag.

The cell count is above the specification's estimate, because only five
collectors reach the rate with margin, and nothing was added or removed to
move it (run 1). The compact and 32-warp outlines were sized at 65% of their
content, with the aspect chosen from three outlines by timing and routing
usage (runs 18 and 24). The margins of every path class, and what limits
each, are in runs 10, 16, 21, 28 and 31.

5. State
========

RTL freeze is at commit ``2fa62ce``, with a die of 169.236 x 252.72 um and a
core of 167.076 x 250.56 um, which the flow's settings fix. The register port
mend and the checks' stand-down in scan shift of commit ``ade7ffa`` and the
register port's reset mend of commit ``814651b`` followed it, and every
layout was rebuilt on them (run 44).

Closed:

- RTL of every unit at full size, the testbench of eleven runs (100% of lines and
  branches, 30 of 30 mutants and 20 of 20 in control logic caught), the
  reference model and the two protocol models.
- Constraints of the ``func`` and ``shift`` modes, the flow to a routed layout
  with hold repaired on the extracted wires, and sign-off of the frozen
  database.
- The kit update by script, the ECO and sign-off of the ECO database, and the
  hand-off views (GDS, LEF, Liberty and SPEF per corner, netlists, SDC, pin
  order).
- The project's own checks, each with a case that it fails on.
- The 937.5 MHz grade, with one SDC template for both grades, signed off at
  both limits, with its own checks, views, margins and port timing (runs 14 to
  16).
- The compact outline, with one flow for every outline and grade, signed off
  at both limits, with its trial, own checks, views, margins and port timing
  (runs 18 to 21).
- The 32-warp derivative as a patch of the frozen RTL (released netlists
  compared in CI), signed off at both limits, with its bench, trial, own checks
  and views (runs 24 to 28).
- Its base-layer revision with 43 spare cell islands within 20 um of wire of
  every row, signed off at both limits with its own checks, margins and views,
  and the output register fence kept because it measured better (runs 30 and
  31).
- Mutant 5 is traced and now caught at both periods and warp counts, and every
  reset pulse of the bench lasts at least three edges (run 25).
- Metal revision 1 of the 32-warp derivative, the identification registers at
  addresses 6 and 7 built from five spare cells by a scripted patch stage and a
  route of the changed nets alone: masks V1 to M3 changed, base layers, cells
  and every clock net's wiring equal, signed off at both limits with a frozen
  table on release 1.4's database, with its own checks, margins and views (runs
  33 and 35).
- Every register write is checked to return the last read, the twin-warp case
  catches a hold on the twin register, and no legal reset reaches cycles R+2
  and R+3 of the ignore window, which the specification now shows (run 34).
- Releases 1.1, 1.2 and 1.3 each passed ``signoff run --release`` in every
  configuration on a fresh clone rebuilt from the RTL (runs 17, 22 and 29).
- Release 1.4 passed ``make signoff SIGNOFF_FLAGS=--release`` as one command on
  a fresh clone in 178 minutes: eight SIGNOFF PASS and 26 own checks, with the
  16-warp layouts equal to release 1.3's byte for byte (run 32).
- Release 1.5 passed ``make signoff SIGNOFF_FLAGS=--release`` as one command on
  a fresh clone in 89 minutes at up to 31.7 GiB: ten SIGNOFF PASS and 34 own
  checks, with every DEF and netlist of release 1.4 rebuilt byte for byte (run
  37).

- ``cfg_rdata`` is loaded at the acknowledge of a read alone, and the unit
  checks stand down from ``scan_en`` to the next reset of their domain. The
  bench compares a write's data after an abandoned read and runs a scan
  shift. Every layout was rebuilt and judged: ten SIGNOFF PASS, the two
  low-power runs open on their power goal alone, 44 own checks passed, the
  view comparison after it matched tables at their common breakpoints, and
  revision 1 names bit 0's two spares (run 43).
- ``cfg_rdata`` loads exactly when ``cfg_ack`` rises for a read, and the port
  keeps each request's fields and kind until its acknowledge. The bench
  resets its requester with the pin, which can fall inside a ``clk_cfg``
  cycle, and watches ``cfg_rdata`` in every cycle. Every layout was rebuilt
  from this RTL and judged: ten SIGNOFF PASS, the two low-power runs open on
  their power goal alone, and all 44 own checks passed (run 44).
- CI holds every flow through placement to its early sign-off, equivalence,
  scan shift, floorplan and pin order, and every RTL to its bench, coverage,
  mutants and four-state reset run.

Open:

- No release run on a fresh clone has judged the layouts of run 44, so no
  release holds them; release 1.6 holds the layouts before both register
  port mends.
- Run 44's record keeps the figures of Section 2, the clock reports' mean
  register latency at SS of the 800 MHz layout (303.1 ps) and at 32 warps
  (292.0 ps), their skews, and the views' ``clk_core`` to ``dispatch_valid``
  delay at SS of the ECO database (472.2 ps) and at 32 warps and for revision
  1 (450.1 ps). The clock arrival at TT and FF and on the other layouts, the
  port timing by group, the margins by class and the other views' delays were
  not kept or not run on the delivered layouts, and the documents say so
  where each would stand.
- The 32-warp base and revision 1 have 28.2 ps less setup at SS than the
  layouts of run 43 (+68.9 ps, passing); not traced.
- Revision 1 on the rebuilt base changes masks V1 to M6 (ten), because the
  address nets that it reroutes whole run up to M6 there. Its patch stage
  does not weigh pin access; on the base of run 44 the nearest spares route
  cleanly, so the build names none.
- The bench's second case of a register port reset rests on the core side
  performing the abandoned read, which the bench cannot observe inside the
  block; it is shown only by the RTL before the mend failing (run 44).
- The fault of ``read_data`` loaded on writes shows at no output after the
  mend, which rests on reasoning and the bench, not on a proof (run 43).
- The ECO changed nothing, so its replacement of banned cells was seen to work
  only on planted copies of the layout (run 11).
- Hold at SS and FF is +9.4 to +10.7 ps in the layouts of run 44, under the
  repair's 12 ps target.
- The 16-warp layouts have no spare cells, so a logic change to them needs
  every layer (Spree-OC Specification, Section 21).
- The base 32-warp configurations have no frozen table, and the project's
  pin-order check holds their pin order instead (run 24). Revision 1's
  configurations have one.
- The low-power layout misses its standard-cell power target, 18.64 mW
  against 16.46 mW at 1.066 ns and 15.86 mW against 14.00 mW at 1.25 ns
  (run 44), after three attempts (run 39); the goal rows stand in
  ``signoff/pending``.
- The rule that a power change keeps each path class's margin is not judged
  on run 44's layouts, whose classes were not measured. On run 43's, the
  low-power layout's enable class fell short of the compact layout's
  (run 43).
- Sign-off's equivalence check settles 16 of 41,892 compare points of the
  low-power layout, the gated window totals, on 20,000 random cycles, not by
  proof (run 44).
- A compact outline at 70% (29,487 um2) passed every check but record at
  937.5 MHz. It was not taken into release 1.2, judged at 800 MHz or given its
  own checks (run 23).
- The router's timer reads port paths with a reference pin 16 to 17 ps below
  sign-off at FF, so the margins re-timing stays in sign-off's timer (Tools of
  the Spree-OC implementation flow, Section 3).

6. Releases
===========

- Release 1.0, tag ``v1.0`` on commit ``b862cb8``, hands off the frozen and ECO
  databases. Its record is run 12.
- Release 1.1, tag ``v1.1`` on commit ``9d14317``, adds the 937.5 MHz grade. It
  passed ``signoff run --release`` in every configuration on a fresh clone
  rebuilt from the RTL (run 17).
- Release 1.2, tag ``v1.2`` on commit ``89c85b5``, adds the compact outline. It
  passed ``signoff run --release`` in every configuration on a fresh clone
  rebuilt from the RTL (run 22).
- Release 1.3, tag ``v1.3`` on commit ``85a9776``, adds the 32-warp derivative.
  It passed ``signoff run --release`` in every configuration on a fresh clone
  rebuilt from the RTL (run 29). Its 32-warp database, without spares, stays
  buildable from its tag.
- Release 1.4, tag ``v1.4`` on commit ``7523bc3``, gives the 32-warp derivative
  spare cells in its base layers. It passed
  ``make signoff SIGNOFF_FLAGS=--release`` as one command on a fresh clone in
  178 minutes, with eight SIGNOFF PASS and 26 own checks (run 32).
- Release 1.5, tag ``v1.5`` on commit ``e8f9689``, adds metal revision 1 of the
  32-warp derivative. It passed ``make signoff SIGNOFF_FLAGS=--release`` as one
  command on a fresh clone in 89 minutes at up to 31.7 GiB, with ten SIGNOFF
  PASS and 34 own checks, and gave the same figures as the runs in the tables
  above (run 37).
- Release 1.6, tag `v1.6`: the low-power layout `spree_oc_lp` of the 16-warp part, every limit met and its standard-cell power target open (runs 38 to 42).
