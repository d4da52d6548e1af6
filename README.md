# Spree-OC

Spree-OC is the register-file and operand-collector partition of a mobile GPU
shader core. It holds 16 warps of 32 registers (8 lanes of 32 bits each) in
four banks of two 64x256 SRAM macros, takes one decoded instruction per cycle
from the scheduler, reads up to three source registers under a per-bank
access budget, gathers them in five operand collectors and dispatches
3 x 256 bits to the lanes. ALU results and load returns are written back into
the banks. The block is one hardened level, `spree_oc`, on ASAP7 at 800 MHz,
and is placed 48 times in the GPU.

<img src="runs/spree_oc_place.png" alt="Placed Spree-OC: macro columns west and east, logic channel between" width="240">

The specification is in `doc/spec.rst`, the ports and registers in
`doc/interface.rst`, the integration notes in `doc/integration.rst` and the
design review in `doc/design_review.rst`. The tools that run each step, and
their versions, are listed in `tools/README.rst`.

## Targets and results

The table gives each target of the specification against the measured figure,
with the run that produced it. All figures are from commit `COMMIT` unless
the run says otherwise. Timing that touches the macros rests on their
typical-only Liberty and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained dispatch rate (mixed workload) | >= 0.7 per cycle | 0.7478 | bench `+test=workload` |
| Issue to dispatch, uncontended | <= 6 cycles | 6 | bench `+test=uncontended` |
| Setup at SS, 5% OCV, 35 ps uncertainty | >= 0 | +202 ps | sign-off, routed layout (run 5) |
| Hold at SS and FF, 10 ps uncertainty | >= 0 | +4.3 ps | sign-off, routed layout (run 5) |
| Port budgets from the mean clock arrival | as specified | met | sign-off sdc, slack |
| SLVT share of cells | <= 35% | 0.34% | layout report (run 5) |
| Outline aspect, height over width | 1.3 to 1.6 | 1.50 (166.9 x 250.3 um core) | floorplan check |
| Starting utilization | 48% | 47.95% | floorplan (run 5) |
| Signal layers | M1 to M7 | M2 to M7 | flow settings, sign-off routing |
| Static IR drop per rail, 3 mW per macro | <= 3% | see open items | sign-off ir |
| Cells (estimate) | about 50,000 | 60,357 without taps | layout report (run 5) |
| Kit-update banned cells in the frozen flow | 0 | 0 | layout report (run 5) |

## State

Closed:

- RTL of every unit at full size, with `COLLECTORS` = 5 (the only count that
  reaches the rate with margin, see `runs/01_trial_synthesis.rst`).
- Testbench of ten runs, passing on the RTL, 100% line and branch coverage,
  29 of 30 mutants caught.
- Reference model and the two protocol models (`make model`).
- Constraints for the `func` and `shift` modes, and a flow from synthesis to a
  routed layout and GDS with no router violation.
- The placed netlist is proved equal to the RTL in CI.

Open items are listed in `signoff/pending` with their figures. The block is
not signed off yet.

## Use

The test command is `bash .ci/run`, which installs what the checks need and
runs `make ci`: the model's tests, the bench, design and mutants checks of
sign-off, the flow through placement, the floorplan check and its failing
case, sign-off's early checks on the placed layout, and the equivalence
proof of the placed netlist.

Other targets:

| Command | What it does |
|---|---|
| `make finish` | flow from RTL to routed DEF and GDS in `build/flow/final` |
| `make signoff` | the whole sign-off of the routed layout and the project's own checks |
| `make model` | the two protocol models (needs the `rumur` package) |
| `make xcheck` | four-state reset simulation of the RTL |
| `make scan-shift` | scan shift simulation through every chain of the placed netlist |

Sign-off is the installed `signoff` command, configured in
`signoff/spree_oc.toml` with the specification's limits in
`signoff/spree_oc.limits.toml`. The project needs it and does not copy or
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
| `scripts/` | the project's own checks |
| `tools/` | tool command lines, synthesis script, versions |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records and pictures |
| `tests/cases/` | inputs that the project's checks are seen to fail on |
