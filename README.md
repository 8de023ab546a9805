# Lyssa-LPD

Lyssa-LPD is the headlamp and taillight pair detector of an automatic
high-beam camera SoC. It classifies every pixel of the ISP's 1920x1280, 30 fps
stream, joins bright pixels into blobs in a single pass, tracks the blobs
from frame to frame, pairs them and scores each pair with 64 boosted trees in
LANES parallel lanes. Accepted pairs leave as 64-bit AXI4-Stream records, and
an AXI4-Lite port sets the frame size and thresholds and loads the trees. It
is hardened as one flat block, `lyssa_lpd`, in IHP SG13G2 at a 120 MHz core
clock with 15 SRAM macros.

![Layout after the clock tree of the second pass, run full-2b](runs/full_pass_2.png)

Status: not signed off. The RTL is frozen (the RTL of commit 5146dcd) and
the outline is fixed at 3,869.76 by 1,288.98 um of core for 52% utilization
at placement. The first full pass (`runs/full_pass_1.rst`) took the design
through scan, the clock trees, global and detailed routing to a filled GDS,
but 6,809 detailed-routing violations were left over the tree-store macros,
and the sign-off run on it fails in several checks (every miss stands in
`signoff/pending`). The second pass (`runs/full_pass_2.rst`) changes the
tree-store column so that it can route: fences keep other logic out of its
channels, the channels between the macro pairs are 120 um instead of 60, and
global routing now stops on any overflow. It has reached global routing; see
the open list below for where it stands.

## Targets and results

Figures name their run in `runs/runs.rst`. `ci-place` is the clean-clone CI
run of commit 38717a9; `full-1` is the first full pass, run on the working
trees of commits d94a813 to dcde819 with the frozen RTL (see
`runs/full_pass_1.rst` for what each stage ran with); `full-2a` to `full-2c`
are the second pass (commit 4ac9519 and the working tree of the commit that
records them in `runs/full_pass_2.rst`).

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 120 MHz at slow, 1.08 V, 125 C with OCV | +0.15 ns after placement without fences (ideal clocks); -1.22 ns, 30 endpoints, TNS -14.1 ns in sign-off on full-1's routed database (no ECO); with fences -3.15 ns at placement and -0.90 ns, TNS -27.1 ns after the clock tree and repair (estimated parasitics) | ci-place, full-1, full-2b | open |
| Hold at the fast corner | -0.14 ns at fast and -0.21 ns at slow in func, on scan inputs in the tree store; -2.66 ns in shift on the pixel FIFO, whose D inputs shift mode now leaves unchecked (not yet through sign-off) | full-1 | open |
| Uncertainty 250 ps setup, 50 ps hold | in the constraints of all three modes | ci-place | closed for the constraints |
| Port budgets (pixels 5.0 ns in, AXI4-Lite 8.0 ns, results 3.75 ns) | sdc, constrained and exceptions pass on the routed database | full-1 | closed for the constraints; the port paths' slack is part of the timing row |
| Utilization 52%, outline fixed at RTL freeze | 52.0% at placement on a core of 3,869.76 by 1,288.98 um (die 3,910.08 by 1,334.34 um); 56.2% after the clock tree, repair, spares and decap | ci-place, full-1 | closed at placement |
| About 32,000 placed cells | 44,925 at placement with LANES = 4, the lowest accepted; 56,133 after the clock tree and repair | ci-place, full-1 | open: above the plan, see `runs/trial.rst` |
| Tail under 156,000 core cycles | 85,787 | testbench `workload`, ci-place | closed |
| Scoring within 5% of 262,144 / LANES | 65,557 (ratio 1.0003) | testbench `workload`, ci-place | closed |
| Decap at least 5% of standard-cell area | full-1: 5.00% by the flow's count, 4.75% by `make check-targets`, which counts tie cells too. The flow now counts tie cells and aims at 5.1%; not yet run to the decap step | full-1 | open |
| Spare cells at least 1%, within 150 um | full-1: 37 of 180 groups scattered by legalization, 279 um to the farthest cell. Groups are now packed and fixed: 179 complete groups, 1,432 cells, farthest cell 140.6 um (`make check-targets` on full-2a's database before global routing) | full-1, full-2a | open until a routed database |
| Static IR drop 1.6% at measured peak | sign-off's ir check had not finished on full-1 | full-1 | open |
| Zero antenna violations, DRC and LVS clean with fill | 153 antenna nets and 5,599 Metal4 shorts in sign-off on full-1; the flow now inserts diodes after global routing; drc and lvs not finished | full-1 | open |
| Fill density | full-1 had metal fill only; the finishing stage now adds Activ and GatPoly fill, which gives 36.8% Activ and 24.5% GatPoly on full-1's GDS (not yet in a sign-off run) | full-1 | open |
| SRAM clocks about 0.9 ns ahead of the registers | 13 of 15 within 0.9 +- 0.2 ns at slow after the clock tree (estimated); DS0 (0.16 ns) and RL0 (0.24 ns), at the west end, are not | full-2b | open |
| Testbench passes on RTL | 12 of 12 cases, 17 of 17 items | ci-place | closed |
| Mutants | 27 of 30 overall, 17 of 20 in control logic | ci-place | closed |
| Coverage 90% lines and branches | 98.8% lines, 96.0% branches | ci-place | closed |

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
self-test. It took 13.7 minutes on a clean clone (commit 5f37e34).

The full flow and sign-off:

    make signoff

It builds every stage from synthesis to the filled GDS (`make synth floorplan
pdn global-place place scan cts global-route detail-route eco final`,
outputs in `build/flow/`), runs `signoff run signoff/lyssa_lpd.toml` with
`--record`, and then the own checks and their self-tests (`make checks
checks-selftest`): scan shift through all eight chains, the four-state reset
simulation, BIST entered in mid-frame, and the targets that sign-off does not
measure (cell count, decap, spares, the SRAM clock offset) together with the
floorplan check at placement. It takes hours. A stage runs again only when the
content of its inputs changes. `LANES`, `THREADS`, `ROUTE_THREADS` and the
core size are make variables.

There is one flat level, so the flat-timing script that a hierarchy needs
does not apply.

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the RTL of every unit, frozen at the
RTL of commit 5146dcd, the reference model and twelve testbench cases, which
all pass on the RTL, mutants, coverage, the constraints of the three modes,
the fixed outline with 52% utilization at placement, and scan stitching with
test_mode-gated scan outputs (scan shift, four-state reset and BIST pass on
full-1's routed netlist).

Open, with every sign-off miss in `signoff/pending`:

- Routing: the second pass has not reached detailed routing. Global routing
  (run full-2c) ends with 519 overflow counts, against 6,727 with 60 um
  channels (full-2a) and about 5,500 in full-1: the channels are nearly
  clear, and 38 nets still cross tree-store macros instead of going round
  them. The stage stops on overflow, so `make signoff` stops there too.
- Timing, clocks and electrical: sign-off on full-1's routed database gives
  setup -1.22 ns, hold -0.21 ns in func and -2.66 ns in shift, 823 ps of
  clock slew on tree-store registers, and up to 903 fF on the tree write
  data. With the fences, setup at placement is -3.15 ns (BIST collar of TR4,
  spread along its channel by the placement pass that ignores timing, and the
  BIST hold gate's reset fan-out) and -0.90 ns after the clock tree and repair
  (full-2b). The ECO stage has not run on a routed database.
- Antennas: 153 nets on full-1; diodes are inserted from the second pass on,
  not yet routed.
- The SRAM clock offset of DS0 and RL0: the core_clk trunk enters from the
  east edge and no tap is early enough near the west end.
- Decap and spares: fixed in the flow (see the table), not yet measured on a
  routed database.
- No sign-off run has been recorded (`runs/signoff.csv` does not exist):
  full-1's run did not finish its drc, lvs, ir, rtl, goals and record checks,
  and the second pass has not reached a GDS. `make signoff` has not been run
  end to end from a clean checkout.
- The gate-level `axireset` run failed on full-1's netlists because inferred
  clock gates opened with test_mode; `flow/synth.tcl` is fixed (scan_en
  alone), not yet through a sign-off run.
- The placed cell count (44,925 without fences, 45,155 with them) is above
  the planned 32,000 at the lowest accepted LANES.
