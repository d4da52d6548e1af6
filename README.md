# Spree-OC

Spree-OC is the register-file and operand-collector partition of a mobile GPU
shader core. It holds 16 warps of 32 registers (8 lanes of 32 bits each) in
four banks of two 64x256 SRAM macros, takes one decoded instruction per cycle
from the scheduler, reads up to three source registers under a per-bank
access budget, gathers them in five operand collectors and dispatches
3 x 256 bits to the lanes. ALU results and load returns are written back into
the banks. The block is one hardened level, `spree_oc`, on ASAP7, and is
placed 48 times in the GPU. It comes in two speed grades of one outline: 800 MHz,
and 937.5 MHz for the GPU's faster part, whose `clk_core` is locked 1:1 to
the command clock of a 7500 MT/s LPDDR5X interface. A compact outline of the
same block, 25.8% smaller, serves both parts of the next GPU floorplan and
saves 0.530 mm2 of die area in each GPU. A 32-warp derivative,
`spree_oc_w32`, holds twice the registers in four 256x256 macros in a die of
29,559 um2, smaller still, and serves both parts too.

<img src="runs/spree_oc_routed.png" alt="Routed Spree-OC: macro columns west and east, logic channel between, east pins crossing the east column on M6" width="260">

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the
design review in `doc/design_review.rst`. The tools that run each step, and
their versions, are listed in `tools/README.rst`.

## Targets and results

Six databases are signed off, by eight whole sign-off runs with
`SIGNOFF PASS`:

- the frozen database, the routed layout that `make finish` builds from the
  RTL at 800 MHz (run 9, `runs/09_hold_repair.rst`, layout of commit
  `a4f482f`);
- the ECO database, the frozen one after the foundry's kit update, applied by
  `make eco` (run 11, `runs/11_eco.rst`), handed off for the 800 MHz part;
- the 937.5 MHz grade's database, built by `make finish-938` on the kit
  update from synthesis on, at 1.066 ns, in the same outline and with the
  same pins (run 14, `runs/14_grade_938.rst`, layout of commit `4b0636b`,
  whose RTL is release 1.0's);
- the same 937.5 MHz database judged against the 800 MHz limits (run 15,
  `runs/15_grade_938_at_800.rst`), so that one layout serves both parts;
- the compact database, built by `make finish-compact` on the kit update at
  1.066 ns in a die of 31,722 um2 with the ports and pin order of the
  released outline (run 19, `runs/19_compact_signoff.rst`, layout of commit
  `71c2f45`, whose RTL is release 1.0's), judged at its own limits and at the
  800 MHz limits (run 20, `runs/20_compact_at_800.rst`);
- the 32-warp database, built by `make finish-w32` from the frozen RTL with
  `w32/rtl.patch`, on the kit update at 1.066 ns, in a die of 29,559 um2
  with the released pin order and four new warp bits (run 26,
  `runs/26_w32_signoff.rst`, layout of commit `8766966`), judged at its own
  limits and at the 800 MHz limits (run 27, `runs/27_w32_at_800.rst`).

The ECO, grade and compact figures are timed with the update's Liberty and its
10% higher capacitance of M2 to M5. The limits are the specification's: the
800 MHz grade's below, and for the 937.5 MHz grade a period of 1.066 ns, port
budgets at the same share of the period (issue 427, ALU writeback 533, load
return 580 and dispatch 478 ps) and 3.52 mW for each macro, all else the same.
The compact outline has the 937.5 MHz grade's limits with a die-area goal of
at most 31,800 um2 and a static drop of at most 1.5% per rail, the block's
share of the 3% limit. The 32-warp derivative has the compact outline's
limits, with 7.04 mW for each 256x256 macro (6 mW at 800 MHz), its bank's
figure of two 64x256 macros.
Timing that touches the macros rests on their typical-only Liberty and is an
estimate.

| Target | Limit (800 MHz) | Frozen (run 9) | ECO (run 11) | 937.5 MHz grade (run 14) | Compact outline (runs 19, 20) | 32-warp derivative (runs 26, 27) |
|---|---|---|---|---|---|---|
| Core clock period | 1.25 ns; 1.066 ns for the grade, the compact outline and the 32-warp derivative | 1.25 ns | 1.25 ns | 1.066 ns | 1.066 ns (also 1.25 ns, run 20) | 1.066 ns (also 1.25 ns, run 27) |
| Sustained dispatch rate (mixed workload) | >= 0.7 per cycle | 0.7478 | 0.7478 | 0.7516 | 0.7516 (0.7478 at 1.25 ns) | 0.7474 (0.7508 at 1.25 ns) |
| Issue to dispatch, uncontended | <= 6 cycles | 6 | 6 | 6 | 6 | 6 |
| Setup at SS, 5% OCV, 35 ps uncertainty, both modes | >= 0 | +152.9 ps | +151.2 ps | +103.2 ps (+187.2 ps at 1.25 ns, run 15) | +97.5 ps (+181.5 ps at 1.25 ns) | +74.2 ps (+158.2 ps at 1.25 ns) |
| Hold at SS and FF, 10 ps uncertainty, both modes | >= 0 | +10.2 ps | +10.4 ps | +10.3 ps | +8.4 ps | +10.2 ps |
| Port budgets from the mean clock arrival | as specified | met, port registers within 16.7 ps | met, within 17.0 ps | met, within 11.9 ps | met, within 13.0 ps | met, within 8.5 ps |
| SLVT share of cells | <= 35% | 0.32% | 0.32% | 0.48% (own count as well) | 0.51% (own count as well) | 0.64% (own count as well) |
| Outline aspect, height over width | 1.3 to 1.6 | 1.50 (core 167.076 x 250.56 um) | unchanged (frozen check) | the ECO database's (frozen and outline checks) | 1.40 (core 148.662 x 208.170 um), chosen after global routing (run 18) | 1.40 (core 143.424 x 200.880 um), chosen after global routing (run 24) |
| Die area (outline goal) | <= 42,770 um2; <= 31,800 um2 compact and 32-warp | 42,769 um2 | 42,769 um2 | 42,769 um2 | 31,722 um2 (goal <= 31,800 um2), 0.530 mm2 less in each GPU | 29,559 um2 (goal <= 31,800 um2) |
| Starting utilization | 48%; 65% compact and 32-warp | 48.00% | not applicable | 48.02% | 64.95% (target 65%) | 64.96% (target 65%) |
| Pin sides | issue N, dispatch and ALU E, load S, register port W | as required | every pin in place (pin order check) | every pin where the ECO database has it (frozen check, outline and view checks) | every pin on its side and in its order (frozen and pin-order checks) | every pin on its side and in its order, new warp bits after bit 3 (pin-order check) |
| Signal layers | M1 to M7, nothing on M8 or M9 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| Static IR drop per rail | <= 3%; <= 1.5% compact and 32-warp | 0.85% (3 mW per macro) | 0.86% | 1.04% (3.52 mW per macro); 0.88% at 800 MHz | 0.61% (limit 1.5%); 0.52% at 800 MHz | 0.58% (limit 1.5%, 7.04 mW per macro); 0.50% at 800 MHz |
| Power, workload at TT | reported | 58.6 mW | 59.0 mW, 1.10 mW leakage | 69.8 mW, 1.11 mW leakage; 59.6 mW at 800 MHz | 69.0 mW, 1.11 mW leakage; 58.9 mW at 800 MHz | 56.9 mW, 0.59 mW leakage; 48.7 mW at 800 MHz |
| Cells (estimate) | about 50,000 | 61,752 placed, 50,190 logic after synthesis | 61,752 | 63,089 placed, 50,340 after synthesis | 63,017 placed, 50,340 after synthesis | 62,203 placed, 48,584 after synthesis |
| Banned cells of the kit update | 0 after the ECO, and in the grade | 0 | 0 (own check) | 0 (own check) | 0 (own check) | 0 (own check) |
| Instances changed by the ECO | <= 4% | not applicable | 0 (0.00%) | not applicable | not applicable | not applicable |
| Power grid | the ECO keeps it; the grade shares it | not applicable | all 92,429 kept (own check) | equal to the ECO database's, wire for wire (own check) | the released grid's layers and pitches, rebuilt for the outline | the released grid's layers and pitches, rebuilt for the outline |
| Clock skew at SS | reported | 30.1 ps (sign-off), 32.8 ps over all registers and 13.9 ps over the macros (clock report) | 30.4 ps (sign-off) | 25.1 ps (sign-off), 27.4 ps over all registers and 13.5 ps over the macros (clock report) | 31.5 ps (sign-off), 31.5 ps over all registers and 10.5 ps over the macros (clock report) | 23.5 ps (sign-off), 23.6 ps over all registers and 4.1 ps over the macros (clock report) |

The cell count is above the specification's estimate. Five collectors are the only
count that reaches the rate with margin (four top out near 0.70 in the
reference model), and nothing was added or removed to move the count
(`runs/01_trial_synthesis.rst`). The margins of every path class, and what
limits each, are in `runs/10_margins.rst` for 800 MHz and
`runs/16_grade_938_checks.rst` for the 937.5 MHz grade. The released ECO
database missed the grade's constraints by 24.7 ps on 11 endpoints
(`runs/13_baseline_938.rst`); built anew at 1.066 ns with the flow unchanged,
the grade met them with 103 ps to spare, with no layout means or RTL change
needed.

The compact outline was sized at 65% of the content measured at its first
synthesis. Its aspect was chosen from three outlines (1.5, 1.4 and 1.3) by the
timing after the clock tree and global routing and by the global routing usage
in the channel, over the east column and at the seams
(`runs/18_compact_outline.rst`). At 1.4 it keeps within 6 ps of the
937.5 MHz grade's setup with the standard cells 1.4 times as dense, and its
static drop of 0.61% uses 41% of the block's 1.5% share. Its own checks,
views and margins are in `runs/21_compact_checks.rst`, and the integration
notes give its pins, clocks, port timing, power and drop (Section 12).

The 32-warp derivative is the frozen RTL with a patch that widens the warp
fields to 5 bits and puts each bank in one 256x256 macro, so the released
levels and their netlists stay as they are (CI compares each released level's
synthesized netlist with release 1.2's). It was sized at 65% of its content
and its aspect chosen from three outlines (1.4, 1.5 and 1.3), and each bank's
output register is fenced in front of its macro's read field
(`runs/24_w32_outline.rst`). Its testbench is the released one with the
define `SPREE_OC_W32`, and catches every mutant at both warp counts and both
periods (`runs/25_w32_bench.rst`). The macros' total power is the released
block's, charged at 7.04 mW a macro, and the static drop of 0.58% uses 39% of
the block's share. Its own checks, views and margins are in
`runs/28_w32_checks.rst`, and the integration notes give its ports, pins,
clocks, port timing, power and drop (Section 13).

<img src="runs/spree_oc_938_routed.png" alt="Routed 937.5 MHz grade: the same macro columns and pins, logic channel between" width="260"> <img src="runs/spree_oc_compact_routed.png" alt="Routed compact outline: the same macro columns in a smaller die, with a narrower channel" width="226"> <img src="runs/spree_oc_w32_routed.png" alt="Routed 32-warp derivative: one macro a bank, two to a column with a gap between them, output register fences in front of the read fields" width="218">

## Release

Release 1.3 is commit `85a9776`, tagged `v1.3` (`runs/29_release_1_3.rst`).
It adds the 32-warp derivative. `make signoff SIGNOFF_FLAGS=--release` was
started on a fresh clone of that commit and, after its first two runs, its
remaining steps ran by their own make targets with the 32-warp derivative
first, one whole run at a time: every database was rebuilt from the RTL, and
all eight configurations passed `signoff run --release` (`spree_oc`: 29
checks, `spree_oc_eco`: 30, `spree_oc_938`: 30, `spree_oc_938_at_800`: 29,
`spree_oc_compact`: 30, `spree_oc_compact_at_800`: 29, `spree_oc_w32`: 29,
`spree_oc_w32_at_800`: 29, every recorded figure within 2%), with the lock
check passing in each, in 309 minutes. All 26 of the project's own checks
passed. Every figure in the table above came out the same. The frozen, ECO,
grade and compact DEFs equal a rebuild of release 1.2 byte for byte; the
32-warp DEFs equal CI's through placement, and its routed DEF was not
compared byte for byte with run 26's, which was not kept. The protocol models
and CI passed on the release commit.

Release 1.2 is commit `89c85b5`, tagged `v1.2` (`runs/22_release_1_2.rst`).
It adds the compact outline. `make signoff SIGNOFF_FLAGS=--release` ran once
on a fresh clone of that commit: it rebuilt every database from the RTL in
139 minutes, and all six configurations passed `signoff run --release`
(`spree_oc`: 29 checks, `spree_oc_eco`: 30, `spree_oc_938`: 30,
`spree_oc_938_at_800`: 29, `spree_oc_compact`: 30,
`spree_oc_compact_at_800`: 29, every recorded figure within 2%), with the
lock check passing in each. All 19 of the project's own checks passed. Every
figure in the table above came out the same, and every rebuilt DEF equals the
working folder's byte for byte. Releases 1.0 and 1.1 stay buildable and
signed off: their layouts rebuild unchanged from the release commit.

Release 1.1 is commit `9d14317`, tagged `v1.1` (`runs/17_release_1_1.rst`).
It adds the 937.5 MHz grade. `make signoff SIGNOFF_FLAGS=--release` ran once
on a fresh clone of that commit: it rebuilt every database from the RTL in
98 minutes, and all four configurations passed `signoff run --release`
(`spree_oc`: 29 checks, `spree_oc_eco`: 30, `spree_oc_938`: 30,
`spree_oc_938_at_800`: 29, every recorded figure within 2%), with the lock
check passing in each. All 13 of the project's own checks passed. Every
figure in the table above came out the same, and every rebuilt DEF equals the
working folder's byte for byte. Release 1.0 stays buildable and signed off:
the rebuilt frozen DEF also equals release 1.0's. The protocol models
(`make model`) passed on the release's model files. CI passed on a clean
clone of the release commit and on this README's commit.

Release 1.0 is commit `b862cb8`, tagged `v1.0` (`runs/12_release.rst`).
On it, `signoff run --release` passed for both configurations
(`signoff/spree_oc.toml`: 29 checks, `signoff/spree_oc_eco.toml`: 30 checks,
every recorded figure within 2%). `make signoff` then ran on a fresh clone of
that commit. It rebuilt both databases from the RTL in 57 minutes, both whole
runs gave `SIGNOFF PASS`, and all seven of the project's own checks passed.
Every figure in the table above came out the same, and the rebuilt frozen DEF
equals the signed-off one byte for byte. The lock check had nothing to judge
in the clone, which lies apart from the locked files. The protocol models
(`make model`) were not run for that release. CI passed on commit `8b8e39a`
before it and on commit `24494f1`, which recorded it.

## State

RTL freeze is at commit `2fa62ce`, with a die of 169.236 x 252.72 um and a
core of 167.076 x 250.56 um, which the flow's settings fix.

Closed:

- RTL of every unit at full size, the testbench of ten runs (100% of lines
  and branches, 30 of 30 mutants and 20 of 20 in control logic caught), the
  reference model and the two protocol models.
- Constraints for the `func` and `shift` modes, the flow from synthesis to a
  routed layout with hold repaired on the extracted wires, and the whole
  sign-off of the frozen database with `SIGNOFF PASS`.
- The kit update built by script, the ECO on the frozen routed database and
  the whole sign-off of the ECO database with `SIGNOFF PASS`.
- Hand-off views from the ECO database: GDS, LEF abstract, Liberty and SPEF
  for SS, TT and FF, netlists, SDC for each mode and the pin order.
- The project's own checks: floorplan and scan targets, placed-design gates,
  four-state reset simulation, scan shift through every chain of the routed
  netlist, clock report, hand-off view and pin-order check, banned-cell count
  and power grid of the ECO, each with a case it fails on.
- The 937.5 MHz grade: its limits, its chapter of the specification
  (Section 18), the functional SDC of both grades from one template and one
  table (the 800 MHz file's commands equal release 1.0's), its layout on the
  kit update in the 800 MHz outline and pins, its whole sign-off at its own
  limits (run 14) and at the 800 MHz limits (run 15), and its own checks,
  views, margins and port timing (run 16, integration notes Section 11).
- Release 1.1 (`v1.1`): all four configurations pass `signoff run --release`
  on a fresh clone rebuilt from the RTL (run 17).
- The compact outline: its limits, its chapter of the specification
  (Section 19), one flow and one set of settings for every outline and grade
  (the released layouts rebuild byte for byte), the outline trial at three
  aspects (run 18), its whole sign-off at its own limits (run 19) and at the
  800 MHz limits (run 20), and its own checks, views, margins and port timing
  (run 21, integration notes Section 12).
- Release 1.2 (`v1.2`): all six configurations pass `signoff run --release`
  on a fresh clone rebuilt from the RTL (run 22).
- The 32-warp derivative: its limits, its chapter of the specification
  (Section 20) and of the interface (Section 8), its RTL as a patch of the
  frozen RTL with the released netlists compared in CI, the testbench at 32
  warps through a define, the reference model's warp count, the outline trial
  at three aspects and the output register fence (run 24), its whole sign-off
  at its own limits (run 26) and at the 800 MHz limits (run 27), and its own
  checks, views, margins and port timing (run 28, integration notes
  Section 13).
- Mutant 5 of the default draw (the ALU bus's ignore window stuck open) is
  traced: the bench's ignore-window case compared no lane, and the catch at
  1.25 ns came from random traffic. The rewritten case catches it at both
  periods and both warp counts (run 25).
- Every reset pulse of the testbench lasts at least the interface's three
  edges, and a shorter one fails the run (specification, Section 16.1).
- Release 1.3 (`v1.3`): all eight configurations pass `signoff run --release`
  on a fresh clone rebuilt from the RTL, and the released layouts equal a
  rebuild of release 1.2 byte for byte (run 29).

Open:

- The ECO changed nothing, because the frozen flow already kept the banned
  cells out and the raised capacitance left every target met. Its
  replacement of banned cells was seen to work only on planted copies of the
  layout (`runs/11_eco.rst`).
- Hold at FF is +10.2 ps on a scan-in link (+10.3 ps in the 937.5 MHz
  grade), with 1.8 ps between the router's timing and sign-off's on such
  links. In the compact outline it is +8.4 ps on a macro's write data input,
  which the router's timing read at +11.9 ps, just under the 12 ps target of
  the hold repair after routing (`runs/19_compact_signoff.rst`).
- With legal reset pulses, results of dropped instructions reach cycles A-1
  to R+1 of the ignore window, not R+2 and R+3 (run 25). The twin-warp case
  of the 32-warp bench catches a wrong bypass, not a wrong hold on the twin
  register, which would only add latency.
- In the 32-warp database the delay from `clk_core` to `dispatch_valid` in
  the views is 542.3 ps at SS, against 399.6 ps in the compact one, because
  timing repair left the register's fanout unbuffered once the budget was met;
  the dispatch outputs keep +203.4 ps of their budget (integration notes,
  Section 13.7). A top that wants the shorter delay must ask for it as a
  budget.
- The 32-warp configurations have no frozen table, because sign-off's frozen
  check reads the released start database under the derivative's top name;
  the project's pin-order check holds the pin order instead (run 24).
- A denser compact outline, at 70% (die 29,487 um2, 0.107 mm2 less a GPU),
  was tried after release 1.2 was cut. It passed every check of the compact
  level at 937.5 MHz but record, which failed only on the smaller die and
  core (run 23, `runs/23_compact_denser.rst`). It was not taken into the
  release, not judged at the 800 MHz limits, and its own checks and views
  were not run.
- Release 1.3's `make signoff` did not run as one command: it was stopped
  after its first two runs, and its remaining steps ran by their own make
  targets in another order, because a whole sign-off run took 32 to 39
  minutes on this machine (run 29). The 32-warp routed DEF was compared with
  run 26's by its figures only.
- The router's timer reads port paths with a reference pin 16 to 17 ps below
  sign-off at FF, so the margins re-timing stays in openroad
  (`tools/README.rst`, Section 3).

## Use

The test command is `bash .ci/run`, which installs what the checks need and
runs `make ci`: the model's tests, the bench, coverage and mutants checks of
sign-off, the four-state reset simulation, the flow through placement with
the placed-design and floorplan checks and their failing cases, sign-off's
early checks on the placed layout, the equivalence proof of the placed
netlist and the scan shift simulation, the failing cases of the view,
banned-cell and power-grid checks, and the kit update with its failing case,
the SDC check of both grades with its failing cases, the failing cases of the
outline and SLVT checks, the 937.5 MHz grade through placement with its
floorplan check, the failing cases of the pin-order and routing-usage checks,
the compact outline through placement with its floorplan and pin-order
checks and sign-off's early checks, the comparison of each released level's
synthesized netlist with release 1.2's and its failing case, the 32-warp
patch's failing cases, and the 32-warp derivative's bench, coverage and
mutants checks, four-state reset simulation, placement with its floorplan
and pin-order checks, sign-off's early checks and the equivalence proof of its
placed netlist: 41 steps, 29 minutes on a clean clone of commit `247ea0f` on this machine (12 on the one before it), above the 20-minute aim.
It ends with a count of passed and failed steps.

Other targets:

| Command | What it does |
|---|---|
| `make finish` | flow from RTL to the routed DEF and GDS in `build/flow/final` |
| `make finish-938` | the same for the 937.5 MHz grade, on the kit update, in `build/flow_938/final` (every flow target takes `-938`) |
| `make finish-compact` | the compact outline, at 937.5 MHz on the kit update, in `build/flow_compact/final` (every flow target takes `-compact`; `FLOW_ASPECT` and `COMPACT_BUILD` build a trial outline) |
| `make usage-compact` | global routing usage by layer in the channel, over the east column and at the seams, with a congestion picture |
| `make finish-w32` | the 32-warp derivative from the patched RTL (`make w32-rtl`), at 937.5 MHz on the kit update, in `build/flow_w32/final` (every flow target takes `-w32`; `FLOW_ASPECT` and `W32_BUILD` build a trial outline) |
| `make bench-w32`, `make coverage-w32`, `make mutants-w32` | sign-off's bench, coverage and mutants checks of the 32-warp derivative |
| `make views-w32` | hand-off views of the 32-warp derivative in `build/views/w32`, checked by `make check-views-w32` |
| `make check-released-netlists` | each released level's synthesized netlist against release 1.2's sums in `tests/releases/netlists.sha256` |
| `make views-compact` | hand-off views of the compact outline in `build/views/compact`, checked by `make check-views-compact` |
| `make sdc`, `make check-sdc` | write both grades' functional SDC from `constraints/func.sdc.in` and `constraints/grades.tsv`, or check them |
| `make baseline-938` | the 800 MHz ECO database timed at the grade's constraints, with its margins by class |
| `make views-938` | hand-off views of the grade in `build/views/938`, checked by `make check-views-938` |
| `make views` | hand-off views (GDS, LEF, Liberty and SPEF per corner, netlists, SDC, pin order) in `build/views/eco`, or of the frozen database with `VIEWS_SOURCE=frozen` |
| `make eco` | the kit update in `build/kit` and the ECO database in `build/eco` |
| `make signoff` | every database from the RTL and the whole sign-off of each configuration, one at a time, then the project's own checks on all (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make margins`, `make margins-938`, `make margins-compact`, `make margins-w32` | worst setup and hold of each path class from a whole sign-off run |
| `make port-timing`, `make port-timing-938`, `make port-timing-compact`, `make port-timing-w32` | worst setup and hold of each port group from a whole sign-off run |
| `make model` | the two protocol models (needs Debian's `rumur` package) |
| `make xcheck` | four-state reset simulation of the RTL |
| `make scan-shift-routed` | scan shift through every chain of the routed netlist |

Sign-off is the installed `signoff` command, configured in
`signoff/spree_oc.toml` for the frozen database, in
`signoff/spree_oc_eco.toml` for the ECO database, in
`signoff/spree_oc_938.toml` for the 937.5 MHz grade (with its design file
`designs/spree_oc_938.json` and the limits in
`signoff/spree_oc_938.limits.toml`) and in
`signoff/spree_oc_938_at_800.toml` for the grade's database at the 800 MHz
limits, and in `signoff/spree_oc_compact.toml` (limits in
`signoff/spree_oc_compact.limits.toml`) and
`signoff/spree_oc_compact_at_800.toml` for the compact database, and in
`signoff/spree_oc_w32.toml` and `signoff/spree_oc_w32_at_800.toml` for the
32-warp database (design files `designs/spree_oc_w32.json` and
`designs/spree_oc_w32_at_800.json`, limits in the two files of the same names);
the 800 MHz limits are in `signoff/spree_oc.limits.toml`. The project needs it and does not copy or
wrap it. `build/` holds every result and is never committed; one make command
rebuilds it from the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | one SystemVerilog module per file |
| `sim/` | behavioural models of the 64x256 and 256x256 macros and the clock gate |
| `w32/` | the patch that makes the 32-warp derivative's RTL from `rtl/`, and its make include |
| `tb/` | top-level testbench and the reset and scan benches |
| `model/` | reference model, rate sweep and protocol models |
| `constraints/` | SDC for the `func` and `shift` modes, and the template and table of both grades |
| `designs/` | design files of the 937.5 MHz grade and of the 32-warp derivative |
| `flow/` | layout stages and their settings |
| `eco/` | the kit-update ECO stage |
| `scripts/` | the project's own checks |
| `tools/` | tool command lines, synthesis script, versions |
| `signoff/` | sign-off configuration and limits |
| `doc/` | specification, interface, integration notes, kit-update ECO, design review |
| `runs/` | table of runs, run records, pictures, sign-off figures |
| `tests/cases/` | inputs that the project's checks are seen to fail on |
| `tests/releases/` | sums of the released levels' synthesized netlists |
