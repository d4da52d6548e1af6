# Spree-OC

Spree-OC is the register-file and operand-collector partition of a mobile GPU
shader core. It holds 16 warps of 32 registers (8 lanes of 32 bits each) in
four banks of two 64x256 SRAM macros, takes one decoded instruction per cycle
from the scheduler, reads up to three source registers under a per-bank
access budget, gathers them in five operand collectors and dispatches
3 x 256 bits to the lanes. ALU results and load returns are written back into
the banks. The block is one hardened level, `spree_oc`, on ASAP7 at 800 MHz,
and is placed 48 times in the GPU.

<img src="runs/spree_oc_routed.png" alt="Routed Spree-OC: macro columns west and east, logic channel between, east pins crossing the east column on M6" width="260">

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the
design review in `doc/design_review.rst`. The tools that run each step, and
their versions, are listed in `tools/README.rst`.

## Targets and results

Two databases are signed off. The frozen database is the routed layout that
`make finish` builds from the RTL. The ECO database is the frozen one after
the foundry's kit update, applied by `make eco`, and is the one handed off.
Each was judged by a whole sign-off run, with `SIGNOFF PASS`: the frozen one
in run 9 (`runs/09_hold_repair.rst`), the ECO one in run 11
(`runs/11_eco.rst`), both on the layout of commit `a4f482f`. The ECO run
uses the update's Liberty and its 10% higher capacitance of M2 to M5. The
table gives each target of the specification against both. Timing that
touches the macros rests on their typical-only Liberty and is an estimate.

| Target | Limit | Frozen (run 9) | ECO (run 11) |
|---|---|---|---|
| Sustained dispatch rate (mixed workload) | >= 0.7 per cycle | 0.7478 | 0.7478 |
| Issue to dispatch, uncontended | <= 6 cycles | 6 | 6 |
| Setup at SS, 5% OCV, 35 ps uncertainty, both modes | >= 0 | +152.9 ps | +151.2 ps |
| Hold at SS and FF, 10 ps uncertainty, both modes | >= 0 | +10.2 ps | +10.4 ps |
| Port budgets from the mean clock arrival | as specified | met, port registers within 16.7 ps | met, within 17.0 ps |
| SLVT share of cells | <= 35% | 0.32% | 0.32% |
| Outline aspect, height over width | 1.3 to 1.6 | 1.50 (core 167.076 x 250.56 um) | unchanged (frozen check) |
| Die area (outline goal) | <= 42,770 um2 | 42,769 um2 | 42,769 um2 |
| Starting utilization | 48% | 48.00% | not applicable |
| Pin sides | issue N, dispatch and ALU E, load S, register port W | as required | every pin in place (pin order check) |
| Signal layers | M1 to M7, nothing on M8 or M9 | M2 to M7 | M2 to M7 |
| Static IR drop per rail, 3 mW per macro | <= 3% | 0.85% | 0.86% |
| Cells (estimate) | about 50,000 | 61,752 placed, 50,190 logic after synthesis | 61,752 |
| Banned cells of the kit update | 0 after the ECO | 0 | 0 (own check) |
| Instances changed by the ECO | <= 4% | not applicable | 0 (0.00%) |
| Power grid kept by the ECO | every wire and via | not applicable | all 92,429 kept (own check) |
| Clock skew at SS | reported | 30.1 ps (sign-off), 32.8 ps over all registers and 13.9 ps over the macros (clock report) | 30.4 ps (sign-off) |

The cell count is above the specification's estimate. Five collectors are the only
count that reaches the rate with margin (four top out near 0.70 in the
reference model), and nothing was added or removed to move the count
(`runs/01_trial_synthesis.rst`). The margins of every path class, and what
limits each, are in `runs/10_margins.rst`.

## Release

Release 1.0 is commit `b862cb8`, tagged `v1.0` (`runs/12_release.rst`).
On it, `signoff run --release` passed for both configurations
(`signoff/spree_oc.toml`: 29 checks, `signoff/spree_oc_eco.toml`: 30 checks,
every recorded figure within 2%). `make signoff` then ran on a fresh clone of
that commit. It rebuilt both databases from the RTL in 57 minutes, both whole
runs gave `SIGNOFF PASS`, and all seven of the project's own checks passed.
Every figure in the table above came out the same, and the rebuilt frozen DEF
equals the signed-off one byte for byte. The lock check had nothing to judge
in the clone, which lies apart from the locked files. The protocol models
(`make model`) were not run for the release. CI last passed on commit
`8b8e39a` before the release and on this README's commit after it.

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

Open:

- The ECO changed nothing, because the frozen flow already kept the banned
  cells out and the raised capacitance left every target met. Its
  replacement of banned cells was seen to work only on planted copies of the
  layout (`runs/11_eco.rst`).
- Hold at FF is +10.2 ps on a scan-in link, with 1.8 ps between the router's
  timing and sign-off's on such links.
- The testbench also applies reset pulses of one and two cycles, shorter than
  the interface's three edges, as an extra case (specification, Section 16.1).

## Use

The test command is `bash .ci/run`, which installs what the checks need and
runs `make ci`: the model's tests, the bench, coverage and mutants checks of
sign-off, the four-state reset simulation, the flow through placement with
the placed-design and floorplan checks and their failing cases, sign-off's
early checks on the placed layout, the equivalence proof of the placed
netlist and the scan shift simulation, the failing cases of the view,
banned-cell and power-grid checks, and the kit update with its failing case.
It ends with a count of passed and failed steps.

Other targets:

| Command | What it does |
|---|---|
| `make finish` | flow from RTL to the routed DEF and GDS in `build/flow/final` |
| `make views` | hand-off views (GDS, LEF, Liberty and SPEF per corner, netlists, SDC, pin order) in `build/views/eco`, or of the frozen database with `VIEWS_SOURCE=frozen` |
| `make eco` | the kit update in `build/kit` and the ECO database in `build/eco` |
| `make signoff` | both databases from the RTL, the whole sign-off of each, then the project's own checks on both |
| `make margins` | worst setup and hold of each path class from the whole sign-off run |
| `make model` | the two protocol models (needs Debian's `rumur` package) |
| `make xcheck` | four-state reset simulation of the RTL |
| `make scan-shift-routed` | scan shift through every chain of the routed netlist |

Sign-off is the installed `signoff` command, configured in
`signoff/spree_oc.toml` for the frozen database and in
`signoff/spree_oc_eco.toml` for the ECO database, both with the
specification's limits in `signoff/spree_oc.limits.toml`. The project needs it and does not copy or
wrap it. `build/` holds every result and is never committed; one make command
rebuilds it from the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | one SystemVerilog module per file |
| `sim/` | behavioural models of the 64x256 macro and the clock gate |
| `tb/` | top-level testbench and the reset and scan benches |
| `model/` | reference model, rate sweep and protocol models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout stages and their settings |
| `eco/` | the kit-update ECO stage |
| `scripts/` | the project's own checks |
| `tools/` | tool command lines, synthesis script, versions |
| `signoff/` | sign-off configuration and limits |
| `doc/` | specification, interface, integration notes, kit-update ECO, design review |
| `runs/` | table of runs, run records, pictures, sign-off figures |
| `tests/cases/` | inputs that the project's checks are seen to fail on |
