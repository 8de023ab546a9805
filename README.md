# Lyssa-LPD

Lyssa-LPD is the headlamp and taillight pair detector of an automatic
high-beam camera SoC. It classifies every pixel of the ISP's 1920x1280, 30 fps
stream, joins bright pixels into blobs in a single pass, tracks the blobs
from frame to frame, pairs them and scores each pair with 64 boosted trees in
LANES parallel lanes. Accepted pairs leave as 64-bit AXI4-Stream records, and
an AXI4-Lite port sets the frame size and thresholds and loads the trees. It
is hardened as one flat block, `lyssa_lpd`, in IHP SG13G2 at a 120 MHz core
clock with 15 SRAM macros.

![Trial placement, CI run of commit 5146dcd](runs/trial_place.png)

Status: trial netlist placed at full size, and a first back-end run through
scan stitching and the clock tree. Not signed off. Routing, GDS and the full
sign-off run have not been done yet.

## Targets and results

Figures come from the CI run of commit 5146dcd on a clean clone
(`runs/runs.rst`, run `ci-place`) unless the row says otherwise.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 120 MHz at slow, 1.08 V, 125 C with OCV | WNS -0.35 ns, TNS -3.3 ns after placement, ideal clocks | ci-place | open: no clock tree, routing or extraction yet |
| Hold at the fast corner | not run | | open |
| Uncertainty 250 ps setup, 50 ps hold | in the constraints of all three modes | early sign-off, ci-place | closed for the constraints |
| Port budgets (pixels 5.0 ns in, AXI4-Lite 8.0 ns, results 3.75 ns) | sdc, constrained and exceptions pass in `signoff --early` | ci-place | open until routed timing |
| Utilization 52% | 57.6% on the trial outline (58.9% with tie cells) | ci-place | open: outline is fixed at RTL freeze |
| About 32,000 placed cells | 45,105 at LANES = 4 | ci-place | LANES = 4 is nearest; see `runs/trial.rst` |
| Tail under 156,000 core cycles | 85,787 | testbench `workload`, commit 5146dcd | closed |
| Scoring within 5% of 262,144 / LANES | 65,557 (ratio 1.0003) | testbench `workload`, commit 5146dcd | closed |
| Static IR drop 1.6% at measured peak | not run | | open |
| Zero antenna violations, DRC and LVS clean with fill | not run | | open |
| Fill density | not run | | open |
| Decap at least 5% of standard-cell area | not placed yet | | open |
| Spare cells at least 1%, within 150 um | 1.02% in 140 groups, no cell beyond 150 um, on an unrouted LANES = 6 working tree | backend-first | open: not yet on the routed design |
| SRAM clocks about 0.9 ns ahead of the registers (hold at the macros) | 0.90 to 1.14 ns at slow, 0.31 to 0.56 ns at fast, 4,767 hold buffers | backend-first | open: repaired slack not recorded |
| Testbench passes on RTL | 12 of 12 cases, 17 of 17 items | signoff bench, commit 5146dcd | closed |
| Mutants | 27 of 30 overall, 17 of 20 in control logic | signoff mutants, commit 5146dcd | closed |
| Coverage 90% lines and branches | 98.8% lines, 96.0% branches | signoff coverage, commit 5146dcd | closed, now in CI |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `lyssa_lpd` |
| `tb/` | The self-checking top-level testbench |
| `model/` | Bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | Test cases written by the model (generated, do not edit) |
| `constraints/` | SDC by clock and interface, one file per mode |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage, settings by stage |
| `scripts/` | The floorplan check, own sign-off checks, the layout picture |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Design plan, interface, design review, integration notes |
| `runs/` | Run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (its verdict is the
project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test and a fresh generation of the cases, then
`signoff run signoff/lyssa_lpd.toml --only lock,design,bench,mutants,coverage`, the
flow through detailed placement with a check of every mode's constraints,
`signoff run --early` on the placed database, and the floorplan check with its
self-test. It took about 15 minutes on a clean clone (commit 3445941).

Stages run one at a time with `make synth`, `make floorplan`, `make pdn`,
`make global-place` and `make place` (outputs in `build/flow/`). A stage runs
again only when the content of its inputs changes. `LANES`, `THREADS` and the
core size are make variables.

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the RTL of every unit, the reference
model and twelve testbench cases, which all pass, mutants, coverage, the constraints of
the three modes, and the flow to detailed placement with timing within 5% of
the period.

Open: the back-end stages (`make scan cts global-route detail-route eco
final`) exist and scan stitching, the clock tree with the macros' early taps,
timing repair and spares have run once (`runs/backend_first.rst`), but
global routing did not finish, and decap, detailed routing, fill, GDS and the
full sign-off run were not reached. The stitched scan outputs are not yet
gated by test_mode. The own checks (`make check-reset check-scan check-bist
check-targets`) run: reset and BIST pass on the synthesized netlist, scan
shift passes on a stitched development netlist, and the targets fail until
decap, spares and the routed design exist. The
flat-timing script that a hierarchy needs does not apply, since there is one
flat level.
