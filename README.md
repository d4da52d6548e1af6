# Spree-OC

Spree-OC is the register-file and operand-collector partition of a mobile GPU
shader core: 16 warps of 32 registers in four banks of two 64x256 SRAM macros,
up to three source registers read per instruction under a per-bank access
budget, five operand collectors and 3 x 256 bits dispatched to the lanes. It is
one hardened level, `spree_oc`, on ASAP7, placed 48 times in the GPU, at 800 MHz
and 937.5 MHz. A compact outline, 25.8% smaller, saves 0.530 mm2 in each GPU.
The 32-warp derivative, `spree_oc_w32`, holds twice the registers, and its metal
revision 1 reads `IDENT` = 5 and `REVISION` = 1 at the register port's
addresses 6 and 7, built from spare cells on new metal and via masks alone.

<img src="runs/spree_oc_lp_routed.png" alt="Routed low-power layout in the compact outline: two macro columns at the west and east edges, logic between them" width="218">

*Routed low-power layout in the compact outline (run 43), the macros of banks 0 and 1 in the west column and of banks 2 and 3 in the east.*

The specification, interface, integration notes, kit-update ECO and design
review are in `doc/`, each run's record in `runs/`, every full table and the
history in `doc/results.rst`.

## Targets and results

The limit column gives the 800 MHz part's limits, with those of the grade, the
compact outline and the 32-warp derivative. The low-power layout `spree_oc_lp`
is the compact outline with 16 warps. Timing that touches the macros rests on
their typical-only Liberty and is an estimate. The figures come from run 44,
which rebuilt every layout from the RTL of commit `3fb9b21` and judged it with
the twelve whole sign-off runs and the project's own checks. The 937.5 MHz
grade and the base 32-warp derivative are in `doc/results.rst`.

| Target | Limit (800 MHz) | ECO | Compact layout | Low-power layout | Metal revision 1 |
|---|---|---|---|---|---|
| Core clock period | 1.25 ns, or 1.066 ns for the grade, compact and 32-warp | 1.25 ns | 1.066 ns (also 1.25 ns) | 1.066 ns (also 1.25 ns) | 1.066 ns (also 1.25 ns) |
| Sustained dispatch rate (mixed workload) | >= 0.7 per cycle | 0.7478 | 0.7516 (0.7478 at 1.25 ns) | 0.7516 (0.7478 at 1.25 ns) | 0.7474 (0.7508 at 1.25 ns) |
| Issue to dispatch, uncontended | <= 6 cycles | 6 | 6 | 6 | 6 |
| Setup at SS, 5% OCV, 35 ps uncertainty | >= 0 | +148.1 ps | +80.1 ps (+175.4 ps at 1.25 ns) | +92.6 ps (+176.6 ps at 1.25 ns) | +68.9 ps (+163.5 ps at 1.25 ns) |
| Hold at SS and FF, 10 ps uncertainty | >= 0 | +10.6 ps | +10.7 ps | +10.5 ps | +9.4 ps |
| Port budgets from the mean clock arrival | as specified | met, port skew 14.0 ps in sign-off's report | met, 13.4 ps | met, 15.0 ps | met, 11.0 ps |
| SLVT share of cells | <= 35% | 0.24% | 0.27% | 0.65% | 0.48%, the base's cells |
| Outline aspect, height over width | 1.3 to 1.6 | 1.50 | 1.40 | 1.40, the compact core | 1.40 |
| Die area | <= 42,770 um2, or <= 31,800 um2 compact and 32-warp | 42,769 um2 | 31,722 um2 | 31,722 um2 | 29,559 um2 |
| Static IR drop per rail | <= 3%, or <= 1.5% compact and 32-warp | 0.82% | 0.59%, 0.50% at 800 MHz | 0.57%, 0.49% at 800 MHz | 0.51%, 0.44% at 800 MHz |
| Power, workload at TT | reported | 59.2 mW (1.10 mW leakage) | 68.7 mW (1.10 mW leakage), 58.7 mW at 800 MHz | 68.3 mW (1.11 mW leakage), 58.3 mW at 800 MHz | 56.8 mW (0.59 mW leakage), 48.6 mW at 800 MHz |
| Standard-cell power at TT (power less macros) | <= 85% of release 1.6's compact layout: 16.46 mW at 1.066 ns, 14.00 mW at 1.25 ns (low-power layout only); reported for the others | 16.74 mW | 19.11 mW, 16.25 mW at 1.25 ns | **18.64 mW, 15.86 mW at 1.25 ns, missed, pending** | 17.81 mW, 15.26 mW at 1.25 ns |
| Cells (estimate) | about 50,000 | 61,408 placed, 50,047 after synthesis | 62,491 placed, 50,159 after synthesis | 64,297 placed (680 spares), 50,850 after synthesis | the base's 63,633 placed, 0 added, removed, resized or moved |
| Banned cells of the kit update | 0 after the ECO, and in the grade | 0 | 0 | 0 | 0 |
| Spare cells in the base layers | every point of the rows within 20 um of wire of an island | none | none | 40 islands of 17 cells, farthest point 18.06 um | 5 used in 2 islands, 41 islands whole, farthest point 26.99 um from one |
| Clock skew at SS | reported | 31.5 ps in sign-off's report | 27.8 ps, 12.0 ps over the macros | 31.8 ps, 11.1 ps over the macros | 31.1 ps, 1.9 ps over the macros, clock wiring unchanged |

## State

RTL freeze is at commit `2fa62ce`, with the register port mend and the checks' scan-shift stand-down of commit `ade7ffa` and the register port's reset mend of commit `814651b` after it. Closed (in full in `doc/results.rst`):

- RTL of every unit, the bench of eleven runs (100% of lines and branches, 30 of 30 mutants), the reference model and the two protocol models.
- Constraints of the `func` and `shift` modes, the flow to a routed layout, and sign-off of the frozen database.
- The kit update by script, the ECO and its sign-off, and the hand-off views.
- The project's own checks, each with a case that it fails on.
- The 937.5 MHz grade, signed off at both limits (runs 14 to 16).
- The compact outline, one flow for every outline and grade, signed off at both limits (runs 18 to 21).
- The 32-warp derivative as a patch of the frozen RTL, signed off at both limits (runs 24 to 28).
- Its base layers with 43 spare cell islands, signed off at both limits (runs 30 and 31).
- Mutant 5 caught at both periods and warp counts, reset pulses of at least three edges (run 25).
- Metal revision 1 from five spare cells, signed off at both limits on release 1.4's base (runs 33 and 35) and on the rebuilt bases (runs 43 and 44).
- Every register write checked to return the last read, the twin-warp hold caught, the reset ignore window shown (run 34).
- Releases 1.1, 1.2 and 1.3 passed the release sign-off on a fresh clone (runs 17, 22 and 29).
- Release 1.4 passed the release sign-off as one command in 178 minutes, 16-warp layouts equal byte for byte (run 32).
- Release 1.5 passed the release sign-off as one command in 89 minutes, release 1.4 rebuilt byte for byte (run 37).
- Release 1.6's release sign-off, one command in 124 minutes at 33.8 GiB: the ten released configurations pass, the two low-power ones fail only their power goal (run 42).
- The power breakdown by class and unit, and the project's power estimate within 0.24% of sign-off (run 38).
- The low-power layout `spree_oc_lp`: RTL patch, spare islands, every limit met at both periods, own checks and views (runs 39 to 41).
- `cfg_rdata` loaded at read acknowledges alone, so a write after a read abandoned by a port reset returns the last acknowledged read, and the unit checks stand down in scan shift; the bench checks both, and every layout was rebuilt and judged: ten SIGNOFF PASS, the two low-power runs open on their power goal alone, and the 44 own checks passed, the view comparison once it matched tables at their common breakpoints (run 43).
- `cfg_rdata` loads exactly when `cfg_ack` rises for a read, and the port keeps each request's fields and kind until its acknowledge, so neither a pin that falls late in a `clk_cfg` cycle nor a write acknowledged in A-1 loads it; the bench resets its requester with the pin, which can fall inside a cycle, and watches `cfg_rdata` in every cycle. Every delivered layout (800 MHz, ECO, grade, compact, 32-warp, revision 1, low-power) was rebuilt from this RTL (run 44).
- CI holds every flow through placement to its early sign-off, equivalence, scan shift, floorplan and pin order, and every RTL to its bench, coverage, mutants and four-state reset run.

Open:

- Run 44's twelve whole runs finished (ten SIGNOFF PASS, the two low-power runs SIGNOFF OPEN on their power goal alone), and all 44 own checks passed.
- The documents give run 44's figures as its record and `runs/signoff.csv` keep them. The clock arrival at TT and FF and on the grade, compact and low-power layouts, the ECO database's own clock report, the port timing by group, the margins by class and the grade's and compact views' `clk_core` to `dispatch_valid` delay were not kept or not run on run 44's layouts, whose databases this machine no longer holds; each document says so where the figure would stand and names the script that measures it.
- The 32-warp base and revision 1 have 28.2 ps less setup at SS than the layouts of run 43 (+68.9 ps, passing); not traced.
- The bench's second case of a register port reset rests on the core side performing the abandoned read, which the bench cannot observe inside the block; it is shown only by the RTL before the mend failing (run 44).
- The layouts of run 44 have passed no release run on a fresh clone, so no release holds them yet; release 1.6 (`v1.6`) holds the layouts before both mends.
- The ECO changed nothing, so its replacement of banned cells was seen to work only on planted copies (run 11).
- Hold at SS and FF is +9.4 to +10.7 ps in the layouts of run 44, under the repair's 12 ps target.
- The released 16-warp layouts have no spare cells, so a logic change needs every layer (Spree-OC Specification, Section 21).
- `clk_core` to `dispatch_valid` is 472.2 ps at SS in the ECO database's views and 450.1 ps at 32 warps and in revision 1's (run 44), within budget. A top that wants less must ask (Spree-OC Integration Notes, Section 13.7). The 800 MHz layout's clock report gives a mean register latency of 303.1 ps at SS (run 44), so a top balanced or timed against release 1.6 must balance and time again (Section 4 of the notes).
- The base 32-warp configurations have no frozen table; the pin-order check holds their pin order (run 24). Revision 1's have one.
- Revision 1 reroutes the address nets whole, because the router routes a net that gains a pin whole. On the rebuilt bases those nets ran up to M6, so the revision changes masks V1 to M6 (ten), against V1 to M3 on release 1.4's base (runs 35, 43 and 44).
- Revision 1's patch stage does not weigh pin access. On the base of run 44 the nearest spares route cleanly, so the build names none; `eco/rev1/spares.txt`, which named bit 0's two spares on the base of run 43, stays in the tree outside the build and CI, and runs at commit `9b826c6`.
- The planted fault of `read_data` loaded on writes shows at no output once a write's acknowledge loads nothing, which rests on reasoning and the bench, not on a proof (run 43).
- A compact outline at 70% (29,487 um2) passed every check but record at 937.5 MHz, and went no further (run 23).
- The router's timer reads port paths 16 to 17 ps below sign-off at FF, so margins stay in sign-off's timer (Tools of the Spree-OC implementation flow, Section 3).
- The low-power layout misses its standard-cell power target, 18.64 mW against 16.46 at 1.066 ns and 15.86 against 14.00 at 1.25 ns (run 44), after three attempts; the goal rows stand in `signoff/pending`, and what remains is data moved on wide buses, port buffers and the clock tree (runs 39, 40, 43 and 44).
- In the low-power layout the enable class has +69.9 ps at SS against the compact layout's +75.0 (`load_valid` into a load buffer gate, reached later by the spare islands' deeper tree), and the register class +105.7 against +104.8 (run 43), so the enable class falls short of the rule that a change keeps each class; the classes of run 44's layouts were not measured.
- Sign-off's equivalence check settles 16 of 41,892 compare points of the low-power layout, the gated window totals, on 20,000 random cycles, not by proof (run 44).

## Use

| Command | What it does |
|---|---|
| `make finish` | the frozen flow to the routed DEF and GDS in `build/flow/final` |
| `make eco` | the kit update in `build/kit` and the ECO database in `build/eco` |
| `make finish-938`, `make finish-compact`, `make finish-w32` | the grade, compact outline and 32-warp derivative (from `make w32-rtl`) in `build/flow_938`, `build/flow_compact`, `build/flow_w32`; `FLOW_ASPECT` with `COMPACT_BUILD` or `W32_BUILD` builds a trial outline |
| `make finish-lp`, `make signoff-lp-run` | the low-power layout in `build/flow_lp` (from `make lp-rtl`) and its whole sign-off; also `signoff-lp-800-run`, `bench-lp`, `coverage-lp`, `mutants-lp`, `breakdown-lp`, `views-lp` |
| `make views`, `make views-938`, `make views-compact`, `make views-w32`, `make views-rev1` | hand-off views in `build/views/`, each checked by its `check-views` target |
| `make rev1` | revision 1's resynthesis and patched layout in `build/rev1` |
| `make signoff` | every database and its whole sign-off, two at a time (`SIGNOFF_PARALLEL`, `SIGNOFF_JOBS`), usage in `build/signoff/NAME.usage`, then the own checks; `SIGNOFF_FLAGS=--release` for the release bars; needs `SIGNOFF_DISK_GIB` (40) GiB free |
| `make margins`, `make port-timing` | worst setup and hold per path class or port group (also `-938`, `-compact`, `-w32`, `-rev1`) |
| `make bench-w32`, `make coverage-w32`, `make mutants-w32` | the 32-warp bench, coverage and mutants checks (also `-rev1`) |
| `make xcheck`, `make scan-shift-routed` | four-state reset simulation, and scan shift through the routed netlist |
| `make check-released-netlists` | released netlists against `tests/releases/netlists.sha256` |
| `make sdc`, `make check-sdc` | both grades' SDC from `constraints/func.sdc.in` and `constraints/grades.tsv` |
| `make usage-compact`, `make baseline-938` | routing usage with a congestion picture, and the ECO database at the grade's constraints |
| `make model` | the two protocol models |

CI runs `bash .ci/run`, which installs what the checks need and runs
`make ci` (`CI_STEPS` in the Makefile). Every RTL, those of the 16-warp part,
the 32-warp derivative, revision 1 and the low-power layout, gets its bench,
coverage, mutants and four-state reset run, and the 16-warp part and revision
1 their protocol model tests. Each flow runs through placement, and the checks
below judge the placed layout.

| Flow through placement | Early sign-off | Equivalence | Scan shift | Floorplan | Pin order |
|---|---|---|---|---|---|
| 800 MHz (`place`) | yes | yes | yes | yes | the reference of the others |
| 937.5 MHz grade (`place-938`) | yes | yes | yes | yes | yes |
| Compact outline (`place-compact`) | yes | yes | yes | yes | yes |
| 32-warp derivative (`place-w32`) | yes | yes | yes | yes | yes |
| Low-power layout (`place-lp`) | yes | yes | yes | yes | yes |

Revision 1 has no flow of its own. CI compares its resynthesized netlist and
the other released synthesized netlists with those of run 44, and runs the
failing cases of its patch stage and layer comparison. The kit update and the
failing cases of every own check, the power breakdown's among them, complete
the list. The 71 steps run in seven lanes within 15 pinned threads, logged in
`build/ci`, and took 9.0 minutes on a clean clone of `5855c3b` with an empty
home, within the 20-minute aim.

Sign-off is the machine's installed `signoff` command, which the project needs
and does not copy or wrap; its twelve configurations and limits are in `signoff/`,
the design files in `designs/`. The tools of synthesis, layout, simulation and
equivalence checking are listed in `tools/README.rst`; `make model` needs the
model checker that `model/model.mk` names. `build/` holds every result and is
never committed, and one make command rebuilds it from the repository.

## Releases

- Release 1.0, tag `v1.0` on `b862cb8`: the frozen and ECO databases (run 12).
- Release 1.1, tag `v1.1` on `9d14317`: the 937.5 MHz grade (run 17).
- Release 1.2, tag `v1.2` on `89c85b5`: the compact outline (run 22).
- Release 1.3, tag `v1.3` on `85a9776`: the 32-warp derivative (run 29).
- Release 1.4, tag `v1.4` on `7523bc3`: spare cells in the 32-warp base layers (run 32).
- Release 1.5, tag `v1.5` on `e8f9689`: metal revision 1 of the 32-warp derivative (run 37).
- Release 1.6, tag `v1.6` on `823bd58`: the low-power layout of the 16-warp part, every limit met, its power target open (run 42).
