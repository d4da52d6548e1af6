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

The routed layout of commit `51c8200` passes the whole sign-off
(`SIGNOFF PASS`, run 7 in `runs/07_signoff.rst`) and the project's own checks.
`make signoff` on a fresh clone of commit `69ce65b` rebuilt it from the RTL
and passed again, with every figure within 2% of `runs/signoff.csv`.
The table gives each target of the specification against the measured figure
and the run that produced it. Timing that touches the macros rests on their
typical-only Liberty and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained dispatch rate (mixed workload) | >= 0.7 per cycle | 0.7478 | bench `+test=workload`, run 7 |
| Issue to dispatch, uncontended | <= 6 cycles | 6 | bench `+test=uncontended`, run 7 |
| Setup at SS, 5% OCV, 35 ps uncertainty, both modes | >= 0 | +152.5 ps | sign-off slack, run 7 |
| Hold at SS and FF, 10 ps uncertainty, both modes | >= 0 | +5.5 ps | sign-off slack, run 7 |
| Port budgets from the mean clock arrival | as specified | met, port registers within 16.7 ps | sign-off sdc and clocks, run 7 |
| SLVT share of cells | <= 35% | 0.32% | flow report, run 7 |
| Outline aspect, height over width | 1.3 to 1.6 | 1.50 (core 167.076 x 250.56 um) | floorplan check, run 7 |
| Starting utilization | 48% | 48.00% | floorplan check, run 7 |
| Pin sides | issue N, dispatch and ALU E, load S, register port W | as required | floorplan check, run 7 |
| Signal layers | M1 to M7, nothing on M8 or M9 | M2 to M7 | sign-off routing, run 7 |
| Static IR drop per rail, 3 mW per macro | <= 3% | 0.85% | sign-off ir, run 7 |
| Cells (estimate) | about 50,000 | 61,178 placed, 50,190 logic after synthesis | run 7 |
| Kit-update banned cells in the frozen flow | 0 | 0 | flow report, run 7 |
| Clock skew over all sinks, SS | reported | 32.8 ps registers, 14.0 ps macros | clock report, run 7 |

The cell count is above the specification's estimate. Five collectors are the only
count that reaches the rate with margin (four top out near 0.70 in the
reference model), and nothing was added or removed to move the count
(`runs/01_trial_synthesis.rst`).

## State

RTL freeze is at commit `2fa62ce`, with a die of 169.236 x 252.72 um and a
core of 167.076 x 250.56 um, which the flow's settings now fix.

Closed:

- RTL of every unit at full size, the testbench of ten runs (100% of lines
  and branches, 29 of 30 mutants caught), the reference model and the two
  protocol models.
- Constraints for the `func` and `shift` modes, the flow from synthesis to a
  routed layout, GDS and hand-off views, and the whole sign-off with
  `SIGNOFF PASS`.
- The project's own checks: floorplan and scan targets, placed-design gates,
  four-state reset simulation, scan shift through every chain of the routed
  netlist, clock report, and the hand-off view check.

Open:

- The kit-update ECO has not been started.
- Hold at FF has 5.5 ps of slack, on input port paths.
- Two mutants of the default draw survive (the clk_cfg side of the register
  port without reset), because the ports show no latency that the interface
  fixes.

## Use

The test command is `bash .ci/run`, which installs what the checks need and
runs `make ci`: the model's tests, the bench, coverage and mutants checks of
sign-off, the four-state reset simulation, the flow through placement with
the placed-design and floorplan checks and their failing cases, sign-off's
early checks on the placed layout, the equivalence proof of the placed
netlist and the scan shift simulation. It ends with a count of passed and
failed steps.

Other targets:

| Command | What it does |
|---|---|
| `make finish` | flow from RTL to the routed DEF and GDS in `build/flow/final` |
| `make views` | hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC) in `build/flow/views` |
| `make signoff` | the whole sign-off of the routed layout, then the clock report, floorplan check and simulations |
| `make model` | the two protocol models (needs Debian's `rumur` package) |
| `make xcheck` | four-state reset simulation of the RTL |
| `make scan-shift-routed` | scan shift through every chain of the routed netlist |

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
| `signoff/` | sign-off configuration and limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records, pictures, sign-off figures |
| `tests/cases/` | inputs that the project's checks are seen to fail on |
