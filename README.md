# Lyssa-LPD

Lyssa-LPD is the headlamp and taillight pair detector of an automatic
high-beam camera SoC. It classifies every pixel of the ISP's 1920x1280, 30 fps
stream, joins bright pixels into blobs in a single pass, tracks the blobs
from frame to frame, pairs them and scores each pair with 64 boosted trees in
LANES parallel lanes. Accepted pairs leave as 64-bit AXI4-Stream records, and
an AXI4-Lite port sets the frame size and thresholds and loads the trees. It
is hardened as one flat block, `lyssa_lpd`, in IHP SG13G2 at a 120 MHz core
clock with 15 SRAM macros.

![Layout after global routing of the third pass, run full-3](runs/full_pass_3.png)

Latest run (full-4, `make signoff` from an empty build folder, commits df44180 to
c78267f for the stages to the ECO, and an earlier state of `flow/fill_metal.py` for
the finishing stage): SIGNOFF FAIL, 23 checks passed (recorded in
`runs/signoff.csv`). LVS and antennas are now clean (their pending rows are
gone), DRC is down to 8 markers in 3 of 7 items (M2 window
density, two fill spacings, NW.b1), setup -0.81 ns on 23 endpoints, hold
-0.055 ns at fast, recovery -0.19 ns, clock slew 379 ps at typical, and SRAM
pin slew on the tree store. On its final netlist the reset simulation, the scan shift through all eight
chains and BIST with a fault in each of the 15 macros pass. The targets check's
log was overwritten by its self-test, which writes the same file, so its
result on the finished database is not known; that is a fault of
scripts/checks.mk still to fix. Details in `signoff/pending`; the run record of
full-4 is not yet written.

Status: not signed off. The RTL is frozen (the RTL of commit 5146dcd) and
the outline is fixed at 3,869.76 by 1,288.98 um of core for 52% utilization
at placement. The third full pass (`runs/full_pass_3.rst`, run full-3) is the
first to route cleanly: global routing ends with no overflow and detailed
routing with no violations, and `signoff run` went through every mode and
check on its routed database and filled GDS (recorded in `runs/signoff.csv`: SIGNOFF FAIL, 23 checks passed, drc and lvs failed, antenna, slack, clocks and electrical open). That run
judges the database before the ECO stage, which did not finish in time for
it (see the open list); its misses stand in `signoff/pending`. The first two passes
(`runs/full_pass_1.rst`, `runs/full_pass_2.rst`) changed the tree-store
column so that it can route.

## Targets and results

Figures name their run in `runs/runs.rst`. `ci-place` is the clean-clone CI
run of commit 38717a9; `full-1` is the first full pass, run on the working
trees of commits d94a813 to dcde819 with the frozen RTL (see
`runs/full_pass_1.rst` for what each stage ran with); `full-2a` to `full-2c`
are the second pass (commit 4ac9519 and the working tree of the commit that
records them in `runs/full_pass_2.rst`); `full-3` is the third pass, commit
83879f8 to detailed routing and aa8d467's finishing stage and constraints for
the GDS and the sign-off run (`runs/full_pass_3.rst`). Own checks on full-3
ran on its finished database before the ECO.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 120 MHz at slow, 1.08 V, 125 C with OCV | -0.93 ns, 41 endpoints, TNS -9.18 ns in sign-off on full-3's routed database before the ECO (AXI read data from the core status, the labeler's lookup); -2.50 ns at placement; after the ECO, which now routes everything again, -1.19 ns on 84 endpoints in a partial sign-off run (open list) | full-3 | open |
| Hold at the fast corner | -0.10 ns at fast, -0.12 ns at typical and -0.34 ns at slow in func and mbist, and -0.34 ns in shift, on scan inputs of the register file's tree write data and tracker records, in sign-off on full-3 before the ECO; after it, met at slow and -0.13 ns at fast on 4 endpoints (TR4's address) in a partial run | full-3 | open |
| Uncertainty 250 ps setup, 50 ps hold | in the constraints of all three modes | ci-place | closed for the constraints |
| Port budgets (pixels 5.0 ns in, AXI4-Lite 8.0 ns, results 3.75 ns) | sdc, constrained and exceptions pass on the routed database | full-1 | closed for the constraints; the port paths' slack is part of the timing row |
| Utilization 52%, outline fixed at RTL freeze | 51.0% at placement on a core of 3,869.76 by 1,288.98 um (die 3,910.08 by 1,334.34 um); 57.5% on the finished database (cells without fill and decap, plus macros, over core) | full-3 | closed at placement |
| About 32,000 placed cells | 45,155 at placement with LANES = 4, the lowest accepted; 55,837 after the clock tree, repair and diodes | full-3 | open: above the plan, see `runs/trial.rst` |
| Tail under 156,000 core cycles | 85,787 | testbench `workload`, ci-place | closed |
| Scoring within 5% of 262,144 / LANES | 65,557 (ratio 1.0003) | testbench `workload`, ci-place | closed |
| Decap at least 5% of standard-cell area | 5.10% (68,113 um2), placed beside the SRAMs before detailed routing | full-3 | closed |
| Spare cells at least 1%, within 150 um | 1,400 cells in 175 complete groups, 2.51% of instances, farthest cell 139.6 um | full-3 | closed |
| Static IR drop 1.6% at measured peak | sign-off's ir check passes (static, the five taps per rail on the centreline) | full-3 | closed before the ECO |
| Zero antenna violations, DRC and LVS clean with fill | 38 antenna nets, worst ratio 333.3, left by detailed routing (the ECO's diodes are not in the run); LVS 14 of 15 (two faults where a wire touches TR1's and TR3's inner Metal1 at their lower edges); DRC 3 of 19 items: 1,554 M1.b and 774 M1.e along the tree-store macros' edges, global Metal1 to Metal4 density under 35% and 800 um windows under 25%, 3 NW.b1, 4 NW.d and 12 pSD markers at macro edges (`runs/full_pass_3.rst`) | full-3 | open |
| Fill density | 36.8% Activ and 24.5% GatPoly from the finishing stage's fill, on full-3's GDS; sign-off's drc: no Activ or GatPoly density item fails; Metal1 to Metal4 miss their global density of 35% and 25% in some 800 um windows, since the finishing stage's metal fill leaves them short | full-3 | open |
| SRAM clocks about 0.9 ns ahead of the registers | 7 of 15 within 0.9 +- 0.2 ns at slow with extracted parasitics on full-3's finished database (DS0 0.22, RL0 0.13, DS1 to DS3, MT, RL1 and TS about 0.5 ns); 13 of 15 by the clock-tree stage's estimate from placement | full-3 | open |
| Testbench passes on RTL | 12 of 12 cases, 17 of 17 items | ci-place, full-3 | closed |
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
self-test. It took 17.0 minutes on a clean clone of commit 1ddeb76, beside
other runs (13.7 minutes on 5f37e34 alone).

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
the fixed outline with 52% utilization at placement, scan stitching with
test_mode-gated scan outputs, global and detailed routing without overflow or
violations (full-3), decap and spares (full-3), and the gate-level runs
(sign-off's gatesim on full-3). On full-3's finished database before the ECO,
the four-state reset simulation and the scan shift through all eight chains
pass (`make check-reset-netlist check-scan` with that netlist), as does
BIST entered in mid-frame (5,133 core cycles, the stuck-at cell in TH found),
and each check's self-test fails on its broken input.

Open, with every sign-off miss in `signoff/pending`:

- The ECO stage: the router misread the routed database's wires when asked
  to route only the change (non-orthogonal wires at SRAM and port pins, then
  589,785 violations in its first iteration), so the stage now takes up
  every wire after the repair and routes the design again from global
  routing (commit 1ddeb76). On full-3 that took 43 minutes and ended with no
  routing violations and 39 antenna nets, too late for the recorded sign-off
  run, which judges the routed database without the ECO. A partial sign-off
  run on the ECO's database is in `runs/full_pass_3.rst`. Antenna repair
  after detailed routing would need the router to read its own wires, so the
  stage has none.
- Timing: setup -0.93 ns at slow (41 endpoints) and hold -0.34 ns at slow and
  -0.10 ns at fast in sign-off before the ECO. The clock tree is the main
  cause: core_clk's register arrivals at slow spread over 3.2 ns (5% to 95%
  over 0.69 ns) with 3,211 clock buffers, and on the worst paths the
  launching register's branch is up to 0.9 ns later than the capturing one's
  (gated against free branches). The tree builder's level balancing, delay
  buffer derate, clustering levels and obstruction awareness each left the
  tree unchanged in a scratch run.
- Clocks: 301.8 ps of clock slew at typical on 104 clock pins (limit 150 ps),
  and port skew in shift 1.23 ns against 1.2 ns on 16 tree-store registers.
- Electrical: slew and capacitance on the tree-store address, write data and
  read registers (4.19 ns against 2.51 ns at slow); the ECO's repair_design
  is not in the judged database.
- Antennas: 38 nets after detailed routing; the diodes that global routing
  inserted covered 331 nets.
- The SRAM clock offset: 7 of 15 SRAMs within 0.9 +- 0.2 ns at slow with
  extracted parasitics on the finished database (`make check-targets`), all
  the misses too small (0.13 to 0.59 ns). The clock-tree stage picks the taps
  from placement estimates, by which 13 of 15 were within the band; why the
  two differ is not yet traced.
- `make signoff` has not been run end to end from a clean checkout; full-3's
  ECO and finishing stages ran outside make, and the own checks ran on the
  finished database before the ECO.
- The placed cell count (45,155 at placement) is above the planned 32,000 at
  the lowest accepted LANES.
