# Spree-OC

Spree-OC is the register-file and operand-collector partition of a mobile GPU
shader core. It holds 16 warps of 32 registers (8 lanes of 32 bits each) in
four banks of two 64x256 SRAM macros, takes one decoded instruction per cycle
from the scheduler, reads up to three source registers under a per-bank
access budget, gathers them in five operand collectors and dispatches
3 x 256 bits to the lanes. ALU results and load returns are written back into
the banks. The block is one hardened level, `spree_oc`, on ASAP7, and is
placed 48 times in the GPU. It comes in two speed grades of one outline:
800 MHz, and 937.5 MHz for the GPU's faster part, whose `clk_core` is locked
1:1 to the command clock of a 7500 MT/s LPDDR5X interface. A compact outline,
25.8% smaller, saves 0.530 mm2 of die area in each GPU. The 32-warp
derivative, `spree_oc_w32`, holds twice the registers in four 256x256 macros
in a die smaller still. The 937.5 MHz, compact and 32-warp layouts also meet
the 800 MHz limits, so each serves both parts of the GPU. Metal revision 1 of
the 32-warp derivative reads `IDENT` = 5 and `REVISION` = 1 at the register
port's addresses 6 and 7, which read 0 in every other layout, and is built
from the base revision's spare cells on four new metal and via masks.

<img src="runs/spree_oc_w32_spares_routed.png" alt="Routed 32-warp derivative with spare cell islands: one macro a bank, two to a column with a gap between them, output register fences in front of the read fields" width="218">

*Routed 32-warp derivative with its spare cell islands (run 31), one macro a bank and the output registers fenced in front of the read fields.*

The specification, interface, integration notes, kit-update ECO and design
review are in `doc/`. The table of runs is `runs/runs.rst`, and each run has
its record beside it.

## Targets and results

The frozen database is the routed layout that `make finish` builds from the
RTL at 800 MHz. The ECO database is that layout after the foundry's kit
update, applied by `make eco`, and is handed off for the 800 MHz part. The
937.5 MHz grade (`make finish-938`, in the released outline and pins), the
compact outline (`make finish-compact`, with the released ports and pin
order) and the 32-warp derivative (`make finish-w32`, the frozen RTL with
`w32/rtl.patch`, with the released pin order and four new warp bits) are
built on the kit update at 1.066 ns. Each of these three is judged at its own
limits and at the 800 MHz limits. Metal revision 1 (`make rev1`) patches the
32-warp routed layout from its spare cells, and is judged at both limits with
a frozen table on release 1.4's database. All ten whole sign-off runs ended
with `SIGNOFF PASS`. Each column below names its runs and the commit of the layout
that they judged, and release 1.5's run of all ten on a fresh clone of `e8f9689`
gave the same figures (run 37).

The limits are the specification's (`doc/spec.rst`, with the grade, the
compact outline and the 32-warp derivative in Sections 18 to 20). Every
database but the frozen one is timed with the kit update's Liberty and its
10% higher capacitance of M2 to M5. Timing that touches the macros rests on
their typical-only Liberty and is an estimate.

### 16-warp databases

| Target | Limit (800 MHz) | Frozen (run 9, `a4f482f`) | ECO (run 11, on `a4f482f`) | 937.5 MHz grade (run 14, `4b0636b`) | Compact outline (runs 19, 20, `71c2f45`) |
|---|---|---|---|---|---|
| Core clock period | 1.25 ns, or 1.066 ns for the grade, the compact outline and the 32-warp derivative | 1.25 ns | 1.25 ns | 1.066 ns | 1.066 ns (also 1.25 ns, run 20) |
| Sustained dispatch rate (mixed workload) | >= 0.7 per cycle | 0.7478 | 0.7478 | 0.7516 | 0.7516 (0.7478 at 1.25 ns) |
| Issue to dispatch, uncontended | <= 6 cycles | 6 | 6 | 6 | 6 |
| Setup at SS, 5% OCV, 35 ps uncertainty, both modes | >= 0 | +152.9 ps | +151.2 ps | +103.2 ps (+187.2 ps at 1.25 ns, run 15) | +97.5 ps (+181.5 ps at 1.25 ns) |
| Hold at SS and FF, 10 ps uncertainty, both modes | >= 0 | +10.2 ps | +10.4 ps | +10.3 ps | +8.4 ps |
| Port budgets from the mean clock arrival | as specified | met, port registers within 16.7 ps | met, within 17.0 ps | met, within 11.9 ps | met, within 13.0 ps |
| SLVT share of cells | <= 35% | 0.32% | 0.32% | 0.48% (own count as well) | 0.51% (own count as well) |
| Outline aspect, height over width | 1.3 to 1.6 | 1.50 (core 167.076 x 250.56 um) | unchanged (frozen check) | the ECO database's (frozen and outline checks) | 1.40 (core 148.662 x 208.170 um), chosen after global routing (run 18) |
| Die area (outline goal) | <= 42,770 um2, or <= 31,800 um2 compact and 32-warp | 42,769 um2 | 42,769 um2 | 42,769 um2 | 31,722 um2 (goal <= 31,800 um2), 0.530 mm2 less in each GPU |
| Starting utilization | 48%, or 65% compact and 32-warp | 48.00% | not applicable | 48.02% | 64.95% (target 65%) |
| Pin sides | issue N, dispatch and ALU E, load S, register port W | as required | every pin in place (pin order check) | every pin where the ECO database has it (frozen, outline and view checks) | every pin on its side and in its order (frozen and pin-order checks) |
| Signal layers | M1 to M7, nothing on M8 or M9 | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 |
| Static IR drop per rail | <= 3%, or <= 1.5% compact and 32-warp | 0.85% (3 mW per macro) | 0.86% | 1.04% (3.52 mW per macro), 0.88% at 800 MHz | 0.61% (limit 1.5%), 0.52% at 800 MHz |
| Power, workload at TT | reported | 58.6 mW | 59.0 mW (1.10 mW leakage) | 69.8 mW (1.11 mW leakage), 59.6 mW at 800 MHz | 69.0 mW (1.11 mW leakage), 58.9 mW at 800 MHz |
| Cells (estimate) | about 50,000 | 61,752 placed, 50,190 logic after synthesis | 61,752 | 63,089 placed, 50,340 after synthesis | 63,017 placed, 50,340 after synthesis |
| Banned cells of the kit update | 0 after the ECO, and in the grade | 0 | 0 (own check) | 0 (own check) | 0 (own check) |
| Instances changed by the ECO | <= 4% | not applicable | 0 (0.00%) | not applicable | not applicable |
| Power grid | kept by the ECO, shared by the grade | not applicable | all 92,429 kept (own check) | equal to the ECO database's, wire for wire (own check) | the released grid's layers and pitches, rebuilt for the outline |
| Clock skew at SS | reported | 30.1 ps (sign-off), 32.8 ps over all registers and 13.9 ps over the macros (clock report) | 30.4 ps (sign-off) | 25.1 ps (sign-off), 27.4 ps over all registers and 13.5 ps over the macros (clock report) | 31.5 ps (sign-off), 31.5 ps over all registers and 10.5 ps over the macros (clock report) |

### 32-warp databases

| Target | Limit (800 MHz) | 32-warp derivative with spare cells (run 31, layout of `ef0b55b`) | Metal revision 1 (runs 33 and 35, layout of `335f501`) |
|---|---|---|---|
| Core clock period | 1.25 ns, or 1.066 ns for the grade, the compact outline and the 32-warp derivative | 1.066 ns (also 1.25 ns) | 1.066 ns (also 1.25 ns) |
| Sustained dispatch rate (mixed workload) | >= 0.7 per cycle | 0.7474 (0.7508 at 1.25 ns) | 0.7474 (0.7508 at 1.25 ns) |
| Issue to dispatch, uncontended | <= 6 cycles | 6 | 6 |
| Setup at SS, 5% OCV, 35 ps uncertainty, both modes | >= 0 | +98.3 ps (+182.3 ps at 1.25 ns) | +98.3 ps (+182.3 ps at 1.25 ns) |
| Hold at SS and FF, 10 ps uncertainty, both modes | >= 0 | +10.4 ps | +10.4 ps |
| Port budgets from the mean clock arrival | as specified | met, within 11.8 ps | met, within 11.8 ps |
| SLVT share of cells | <= 35% | 0.60% (own count as well) | 0.60%, the base revision's cells (frozen check) |
| Outline aspect, height over width | 1.3 to 1.6 | 1.40 (core 143.424 x 200.880 um), chosen after global routing (run 24) | unchanged (frozen check) |
| Die area (outline goal) | <= 42,770 um2, or <= 31,800 um2 compact and 32-warp | 29,559 um2 (goal <= 31,800 um2) | 29,559 um2 (frozen check) |
| Starting utilization | 48%, or 65% compact and 32-warp | 64.96% (target 65%) | not applicable |
| Pin sides | issue N, dispatch and ALU E, load S, register port W | every pin on its side and in its order, new warp bits after bit 3 (pin-order check) | every pin kept (frozen and pin-order checks) |
| Signal layers | M1 to M7, nothing on M8 or M9 | M2 to M7 | M2 to M7, the changed nets on M2 and M3, masks V1 to M3 changed |
| Static IR drop per rail | <= 3%, or <= 1.5% compact and 32-warp | 0.63% (limit 1.5%, 7.04 mW per macro), 0.54% at 800 MHz | 0.63%, 0.54% at 800 MHz |
| Power, workload at TT | reported | 57.0 mW (0.59 mW leakage), 48.7 mW at 800 MHz | 57.0 mW, 48.7 mW at 800 MHz |
| Cells (estimate) | about 50,000 | 61,927 placed (731 spares among them), 48,584 after synthesis | 61,927 placed, 0 added, removed, resized or moved |
| Spare cells in the base layers | every point of the rows within 20 um of wire of an island | 43 islands of 17 cells, farthest point 18.28 um (floorplan check) | 5 used in 2 islands, 41 islands whole, farthest point 26.61 um from one |
| Banned cells of the kit update | 0 after the ECO, and in the grade | 0 (own check) | 0 (own check) |
| Instances changed by the ECO | <= 4% | not applicable | not applicable |
| Power grid | kept by the ECO, shared by the grade | the released grid's layers and pitches, rebuilt for the outline | the base revision's (frozen check) |
| Clock skew at SS | reported | 30.2 ps (sign-off), 30.8 ps over all registers and 2.9 ps over the macros (clock report) | 30.2 ps (sign-off), 30.8 ps over all registers and 2.9 ps over the macros (clock report), every clock net's wiring unchanged |

Release 1.3's 32-warp database, without spares, gave +74.2 ps of setup, 0.58%
of drop and 56.9 mW (runs 26 and 27) and stays buildable from its tag.

The cell count is above the specification's estimate, because only five
collectors reach the rate with margin, and nothing was added or removed to
move it (run 1). The compact and 32-warp outlines were sized at 65% of their
content, with the aspect chosen from three outlines by timing and routing
usage (runs 18 and 24). The margins of every path class, and what limits
each, are in runs 10, 16, 21, 28 and 31.

## State

RTL freeze is at commit `2fa62ce`, with a die of 169.236 x 252.72 um and a
core of 167.076 x 250.56 um, which the flow's settings fix.

Closed:

- RTL of every unit at full size, the testbench of ten runs (100% of lines and
  branches, 30 of 30 mutants and 20 of 20 in control logic caught), the
  reference model and the two protocol models.
- Constraints of the `func` and `shift` modes, the flow to a routed layout
  with hold repaired on the extracted wires, and sign-off of the frozen database.
- The kit update by script, the ECO and sign-off of the ECO database, and the
  hand-off views (GDS, LEF, Liberty and SPEF per corner, netlists, SDC, pin order).
- The project's own checks, each with a case that it fails on.
- The 937.5 MHz grade, with one SDC template for both grades, signed off at both
  limits, with its own checks, views, margins and port timing (runs 14 to 16).
- The compact outline, with one flow for every outline and grade, signed off at
  both limits, with its trial, own checks, views, margins and port timing (runs 18 to 21).
- The 32-warp derivative as a patch of the frozen RTL (released netlists compared in
  CI), signed off at both limits, with its bench, trial, own checks and views (runs 24 to 28).
- Its base-layer revision with 43 spare cell islands within 20 um of wire of every
  row, signed off at both limits with its own checks, margins and views, and the
  output register fence kept because it measured better (runs 30 and 31).
- Mutant 5 is traced and now caught at both periods and warp counts, and every
  reset pulse of the bench lasts at least three edges (run 25).
- Metal revision 1 of the 32-warp derivative, the identification registers at
  addresses 6 and 7 built from five spare cells by a scripted patch stage and a
  route of the changed nets alone: masks V1 to M3 changed, base layers, cells and
  every clock net's wiring equal, signed off at both limits with a frozen table on
  release 1.4's database, with its own checks, margins and views (runs 33 and 35).
- Every register write is checked to return the last read, the twin-warp case
  catches a hold on the twin register, and no legal reset reaches cycles R+2 and
  R+3 of the ignore window, which the specification now shows (run 34).
- Releases 1.1, 1.2 and 1.3 each passed `signoff run --release` in every
  configuration on a fresh clone rebuilt from the RTL (runs 17, 22 and 29).
- Release 1.4 passed `make signoff SIGNOFF_FLAGS=--release` as one command on a fresh
  clone in 178 minutes: eight SIGNOFF PASS and 26 own checks, with the 16-warp layouts
  equal to release 1.3's byte for byte (run 32).
- Release 1.5 passed `make signoff SIGNOFF_FLAGS=--release` as one command on a fresh
  clone in 89 minutes at up to 31.7 GiB: ten SIGNOFF PASS and 34 own checks, with every
  DEF and netlist of release 1.4 rebuilt byte for byte (run 37).

Open:

- The ECO changed nothing, so its replacement of banned cells was seen to work only
  on planted copies of the layout (run 11).
- Hold at FF is +10.2 ps on a scan-in link, and +8.4 ps in the compact outline on a
  macro's write data, which the repair read at +11.9 ps, under its 12 ps target (run 19).
- The 16-warp layouts have no spare cells, so a logic change to them needs every
  layer (specification, Section 21).
- `clk_core` to `dispatch_valid` is 464.0 ps at SS in the 32-warp views (399.6 ps compact),
  within budget. A top that wants less must ask for it (integration notes, Section 13.7).
- The base 32-warp configurations have no frozen table, and the project's pin-order
  check holds their pin order instead (run 24). Revision 1's configurations have one.
- Revision 1's layout was rebuilt and signed off in run 37 but not compared byte for
  byte with that of runs 33 and 35, whose build the machine's restart took away.
- Revision 1 reroutes the address nets whole, because the router routes a net that
  gains a pin whole. The decode and one address net run about 90 um on M2 and M3 to
  the read logic, with +513.4 ps of setup at SS (run 35).
- A compact outline at 70% (29,487 um2) passed every check but record at 937.5 MHz. It
  was not taken into release 1.2, judged at 800 MHz or given its own checks (run 23).
- The router's timer reads port paths with a reference pin 16 to 17 ps below sign-off
  at FF, so the margins re-timing stays in sign-off's timer (`tools/README.rst`, Section 3).

## Use

| Command | What it does |
|---|---|
| `make finish` | the frozen flow from RTL to the routed DEF and GDS in `build/flow/final` |
| `make eco` | the kit update in `build/kit` and the ECO database in `build/eco` |
| `make finish-938`, `make finish-compact`, `make finish-w32` | the grade, the compact outline and the 32-warp derivative (from `make w32-rtl`) on the kit update, in `build/flow_938`, `build/flow_compact` and `build/flow_w32` (every flow target takes the suffix, and `FLOW_ASPECT` with `COMPACT_BUILD` or `W32_BUILD` builds a trial outline) |
| `make views`, `make views-938`, `make views-compact`, `make views-w32`, `make views-rev1` | hand-off views in `build/views/`, each checked by its `check-views` target |
| `make rev1` | revision 1's resynthesis and its patched layout in `build/rev1`, from the 32-warp routed layout |
| `make signoff` | every database from the RTL and the whole sign-off of each configuration, two runs at a time (`SIGNOFF_PARALLEL`, `SIGNOFF_JOBS`), each measured into `build/signoff/NAME.usage`, and the project's own checks after what they read (`SIGNOFF_FLAGS=--release` for the release bars); it needs `SIGNOFF_DISK_GIB` (40) GiB free under `build/` |
| `make margins`, `make port-timing` | worst setup and hold of each path class or port group from a whole sign-off run (each also with `-938`, `-compact`, `-w32` and `-rev1`) |
| `make bench-w32`, `make coverage-w32`, `make mutants-w32` | sign-off's bench, coverage and mutants checks of the 32-warp derivative (also `-rev1`) |
| `make xcheck`, `make scan-shift-routed` | four-state reset simulation of the RTL, and scan shift through every chain of the routed netlist |
| `make check-released-netlists` | each released level's synthesized netlist against the sums in `tests/releases/netlists.sha256` |
| `make sdc`, `make check-sdc` | write or check both grades' functional SDC from `constraints/func.sdc.in` and `constraints/grades.tsv` |
| `make usage-compact`, `make baseline-938` | global routing usage with a congestion picture, and the ECO database timed at the grade's constraints |
| `make model` | the two protocol models |

CI runs `bash .ci/run`, which installs what the checks need and runs
`make ci`. It runs the model's tests, the bench, coverage and mutants checks
and the four-state reset simulation at both warp counts and for revision 1,
each level's flow through placement with its floorplan check, sign-off's early
checks, the pin-order checks, the equivalence proof and the scan shift on the
placed layouts, the comparison of the released netlists with release 1.5's
(revision 1's resynthesis among them), and the failing cases of the checks,
the patch stage's among them (`CI_STEPS` in the Makefile lists every step).
The 51 steps run in six lanes side by side within 15 pinned threads, each
logged in `build/ci`, and CI ends with a count of passed and failed steps.
They took 5.7 minutes on a clean clone of commit `ba7c2c2` with an empty home
on this machine after its restart (run 37), and 15.3 minutes for 50 of them
before it (run 35), within the 20-minute aim.

Sign-off is the machine's installed `signoff` command, which the project
needs and does not copy or wrap. Its configurations are in `signoff/`, one
`.toml` file for each of the ten configurations with the limits in the
`.limits.toml` files, and the design files of the grade, the 32-warp
derivative and its revision 1 are in `designs/`. The tools of synthesis, layout, simulation and
equivalence checking, with their versions, are listed in `tools/README.rst`.
`make model` needs the model checker that `model/model.mk` names. `build/`
holds every result and is never committed, and one make command rebuilds it
from the repository.

## Releases

- Release 1.0, tag `v1.0` on commit `b862cb8`, the frozen and ECO databases (`runs/12_release.rst`).
- Release 1.1, tag `v1.1` on commit `9d14317`, adds the 937.5 MHz grade (`runs/17_release_1_1.rst`).
- Release 1.2, tag `v1.2` on commit `89c85b5`, adds the compact outline (`runs/22_release_1_2.rst`).
- Release 1.3, tag `v1.3` on commit `85a9776`, adds the 32-warp derivative (`runs/29_release_1_3.rst`).
- Release 1.4, tag `v1.4` on commit `7523bc3`, gives the 32-warp derivative spare cells in its base layers (`runs/32_release_1_4.rst`).
- Release 1.5, tag `v1.5` on commit `e8f9689`, metal revision 1 of the 32-warp derivative (`runs/37_release_1_5.rst`).
