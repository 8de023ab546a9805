# Lyssa-LPD

Lyssa-LPD is the headlamp and taillight pair detector of an automatic
high-beam camera SoC. It classifies every pixel of the ISP's 1920x1280, 30 fps
stream, joins bright pixels into blobs in a single pass, tracks the blobs
from frame to frame, pairs them and scores each pair with 64 boosted trees in
LANES parallel lanes. Accepted pairs leave as 64-bit AXI4-Stream records, and
an AXI4-Lite port sets the frame size and thresholds and loads the trees. It
is hardened as one flat block, `lyssa_lpd`, in IHP SG13G2 at a 120 MHz core
clock with 15 SRAM macros.

![Floorplan of lyssa_lpd without fill, drawn by make floorplan-png from run full-14's ECO database](runs/floorplan_14.png)

Status: signed off, release run open. Run full-13 (`runs/full_pass_13.rst`):
`make signoff` from an empty build folder in a fresh clone, every stage run
once with the scripts of commit b1b6bc4 and the sign-off step at commit
1064412, gave SIGNOFF PASS with 29 checks passed (not applicable: frozen,
rebuilt, levels, faults, record), recorded in `runs/signoff.csv`, and every
own check and self-test passed. `signoff/pending` is empty. Setup +0.021 ns
at slow, hold +0.043 ns at fast, core_clk's port skew 0.459 ns in func and
mbist and 1.110 ns in shift, DRC and LVS clean. The release run
(`signoff run ... --release`) on a database rebuilt at the release commit has
not been made yet: run full-14 (`runs/full_pass_14.rst`), `make signoff` from
an empty build folder at commit 6f1bef8, repeated full-13's figures exactly
through the timing ECO and was stopped in its fix stage at the end of this
round.

What changed in this round: the floorplan picture above and its generator
(`make floorplan-png`), the cause of the gap between the flow's setup figure
and sign-off's (`runs/timing_gap.rst`), release 1.1's functional change as a
patch with its testbench and sign-off configuration (section Release 1.1),
and the integration notes' status, power and IR figures (full-13).

The RTL is frozen (the RTL of commit 5146dcd) and the outline is fixed at
3,869.76 by 1,288.98 um of core for 52% utilization at placement, in a die
of 3,910.08 by 1,334.34 um (5,217,376 um2, within the specification's
5,217,400 um2): at detailed placement the frozen design's cells took
1,063,707 um2 and the macros 1,529,994 um2, so 52% needs 2,593,701 / 0.52 =
4,987,887 um2, about 3,868 by 1,289 um at 3:1, set as 3,870 by 1,290 um and
made 3,869.76 by 1,288.98 um by the row and site grid (`doc/plan.rst`,
floorplan section).

## Release 1.0

Release 1.0 is the design of commit 6f1bef8: RTL of commit 5146dcd, stage
scripts of commit b1b6bc4 and the sign-off configuration with an empty
`signoff/pending`. Every later commit on main leaves the inputs of its
stages unchanged, so `make signoff` rebuilds the same database. Run full-13
built it once (`runs/full_pass_13.rst`), and run full-14 rebuilt it on
another machine with the same figures at every stage that it reached
(`runs/full_pass_14.rst`). It replaces the release 1.0 first cut from
full-6 and then from full-12.

- `make signoff` (run full-13): SIGNOFF PASS with 29 checks passed (not
  applicable: frozen, rebuilt, levels, faults, record), make exited 0, and
  every own check passed.
- `signoff run signoff/lyssa_lpd.toml --release`: not yet made on a database
  whose record matches. The one made on full-13's database while its
  `make signoff` ran gave SIGNOFF FAIL on the record check alone, since the
  record then held full-12's figures. The release stays open until a
  `--release` run passes.
- Closed: function (bench, gate-level simulation, coverage, mutants),
  equivalence, crossings, structure, constraints, placement, setup and hold
  in every mode, clock slew and port skew, slew, capacitance and fanout,
  routing, antennas, DRC, LVS, power and IR drop, the outline goal, the hand-off
  views and their read-back check, and every own check (full-13).
- Open: the release run, and the thin margins under "Closed and open".
- Rebuild from a clean checkout: `make signoff` (flow, views, sign-off and
  own checks). Earlier full runs took 4.5 to 5 hours with `THREADS=4` and
  `ROUTE_THREADS=8`. full-14, on a slower or busier machine with the same
  thread counts, took 2.1 hours to the end of detailed routing and 2.4 more
  for the timing ECO. `make views` writes the hand-off views alone, from the
  final database that it builds first.

The hand-off views (`make views`, in `build/flow/views/`) are the filled
GDS, an abstract LEF, a Liberty model for each of the slow, typical and fast
corners (each written in its own session with one corner loaded, from the
functional constraints without input drivers and output loads), the final
netlist with and without supply pins, one SPEF for each RC corner (the
platform's single nominal model scaled in resistance and capacitance by 1.11
for slow and 0.89 for fast, `flow/parasitics.tcl`; sign-off scales
capacitance alone, by 1.12 and 0.88, `runs/timing_gap.rst`) and the
SDC of each mode. `make check-views`
reads them back, and its self-test breaks a LEF pin and a Liberty arc. The
chip team's notes are in `doc/integration.rst`.

## Release 1.1

Release 1.1 is a functional change carried on spare cells and metal masks
alone: every AXI4-Lite access that release 1.0 answers with DECERR (a word in
no row of the register map, and words 10 to 15 of a tree) is answered with
OKAY, a read returns zero and a write changes nothing (`doc/interface.rst`,
register map, tree store and releases). An unmapped tree word still starts no
tree store access. Release 1.0's sources are not edited. Release 1.1's RTL,
model and testbench are release 1.0's with the patches in `eco/`, which
`make eco1-sources` applies to a copy in `build/eco1/src` and from which it
generates the cases again.

- `make eco1-synth` synthesizes the patched RTL with release 1.0's synthesis
  script into `build/eco1/1_synth.v`, release 1.1's `files.synth`.
- `make eco1-bench` runs `signoff run signoff/lyssa_lpd_eco1.toml --only
  lock,design,bench,mutants,coverage`. On the patched copy it gave PASS for
  all five (bench 17 of 17 items, coverage 98.9% of lines and 96.2% of
  branches, mutants 29 of 30 and 17 of 20 in control logic). The new case
  `unmapped` writes and reads unmapped words and words 10 to 15 of three
  trees while idle, in mid-frame while pairs are scored and first after each
  of the three resets, and reads back every setting, counter and tree word.
  Run against release 1.0's RTL it fails (bresp 3 where 0 is expected), and
  it also fails on a patch that answers OKAY by letting the access through
  (an unmapped tree word then starts a tree access in mid-frame).
- The layout change (`make eco1-layout`, `eco/eco1.tcl`) works on release
  1.0's final database with metal alone. Each response takes one spare
  sg13g2_mux2_1 (`spare_87_mux` for bresp, `spare_86_mux` for rresp): bit 1
  takes D1 and not D0, and bit 0's register is moved onto the mux's tie, so
  it holds 0. No cell is added, removed, moved or resized. Only the changed
  nets lose their wires, release 1.0's fill is kept as router blockages and
  put back in the GDS as it was, and `make eco1-compare` holds the ECO GDS to
  changes on metal and via masks (its self-test fails on one added Activ
  shape).
- State: open. The stage has run only on a trial database (full-14's routed
  database taken through the finishing stage, `runs/eco1.rst`), not on
  release 1.0's final database, so there is no release 1.1 database, sign-off
  run or views yet. On the trial, routing was clean, only Metal1 to Metal5
  and Via1 to Via4 changed, and sign-off's equiv and frozen checks passed.
  Two faults are open there: the router moved six neighbouring nets, and two
  nets are over the antenna ratio (the rresp D net on the mux's input, 727
  against 200 on Metal3, and one of the moved nets), which a metal-only
  change cannot mend with diodes.

## Targets and results

Figures name their run in `runs/runs.rst`. `full-13` is the signed-off run
(`runs/full_pass_13.rst`), `make signoff` from an empty build folder at the
scripts of commit b1b6bc4. Rows naming full-12 were not measured again in
full-13's records, although full-13's sign-off and own checks passed them,
and full-14 did not reach them. `ci-place` is the clean-clone CI run of
commit 38717a9. The earlier passes are in `runs/full_pass_1.rst` to
`runs/full_pass_6.rst`.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 120 MHz at slow, 1.08 V, 125 C with OCV | setup +0.021 ns in func and mbist, met; recovery met | full-13 | closed |
| Hold at the fast corner | +0.043 ns at fast, met at every corner in every mode; removal met; sign-off's slack check passes | full-13 | closed |
| Uncertainty 250 ps setup, 50 ps hold | in the constraints of all three modes | ci-place | closed for the constraints |
| Port budgets (pixels 5.0 ns in, AXI4-Lite 8.0 ns, results 3.75 ns) | sdc, constrained and exceptions pass | full-12 | closed for the constraints; the port paths' slack is part of the timing row |
| Utilization 52%, outline fixed at RTL freeze | 51.7% at placement; 59.1% on the finished database (sign-off's cell area without fill plus macros over core); die 5,217,376 um2 against at most 5,217,400 um2 | full-12 | closed |
| Planned size 45,130 placed cells at LANES = 4 (first estimate about 32,000) | 45,669 at placement, 58,677 on the finished database; sign-off's size check passes | full-12 | closed for the corrected plan (`doc/plan.rst`, planned size) |
| Tail under 156,000 core cycles | 85,787 | full-12 (bench) | closed |
| Scoring within 5% of 262,144 / LANES | 65,557 (ratio 1.0003) | full-12 (bench) | closed |
| Decap at least 5% of standard-cell area | 5.02% (`make check-targets`) | full-13 | closed |
| Spare cells at least 1%, within 150 um | 1,384 cells in 173 complete groups, 2.36% of instances, farthest cell 140.8 um | full-12 | closed |
| Static IR drop at most 2% at 1.25 times peak | 1.20% on VSS and 1.06% on VDD at the measured peak of 68.9 mW, against the block's share of 1.6% | full-13 | closed |
| Zero antenna violations, DRC and LVS clean with fill | antenna, DRC (3,318 s), LVS and routing pass | full-13 | closed |
| Fill density | every density item of sign-off's drc passes | full-12 | closed |
| SRAM clocks about 0.9 ns ahead of the registers | 15 of 15 within 0.9 +- 0.2 ns at slow on maximum RC, 0.848 to 0.989 ns, and early at fast (`make check-targets`) | full-12 | closed |
| Clock slew and port skew | sign-off's clocks check passes at every corner in every mode; port skew of core_clk at slow 0.459 ns in func and mbist (at most 0.5 ns) and 1.110 ns in shift (at most 1.2 ns, 0 of 5,226 over) | full-13 | closed |
| Slew, capacitance and fanout | no pin over at any corner; worst slew 0.503 ns against 0.595 ns and worst capacitance 54.6 fF against 64 fF at slow | full-13 | closed |
| Scan shift through all eight chains on the final netlist | 8 chains shifted at 25 MHz, 1,402 and 1,403 flops | full-12 | closed |
| BIST on the final netlist | entered in mid-frame, 5,133 core cycles to mbist_done, a stuck-at cell found in each of the 15 macros | full-12 | closed |
| Four-state reset simulation | 21 control bits known 233 core cycles after reset, on the RTL and the final netlist | full-12 | closed |
| Testbench passes on RTL and netlists | 12 of 12 runs, 17 of 17 items; gatesim 24 of 24 | full-12 | closed |
| Mutants | 96.7% overall (29 of 30), 85% in control logic | full-12 | closed |
| Coverage 90% lines and branches | 98.9% lines, 96.2% branches | full-12 | closed |
| Hand-off views read back | passes: LEF, netlist and GDS agree, each RC corner's SPEF holds all 66,121 loaded nets, each corner's model within 0.001 ns of the block | full-12 | closed |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `lyssa_lpd` |
| `tb/` | The self-checking top-level testbench |
| `model/` | Bit-exact reference model and the generator of `tests/cases/` |
| `tests/cases/` | Test cases written by the model (generated, do not edit) |
| `constraints/` | SDC by clock and interface, one file per mode |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage, settings by stage |
| `scripts/` | The floorplan check, own sign-off checks, the layout pictures |
| `eco/` | Release 1.1: patches to release 1.0's sources, the layout ECO stage, the GDS comparison |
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
self-test. It took about 12 minutes on a clean clone of commit 78c7a00, with a
flow run beside it.

The full flow and sign-off:

    make signoff

It builds every stage from synthesis to the filled GDS (`make synth floorplan
pdn global-place place scan cts global-route detail-route eco fix final`,
outputs in `build/flow/`) and the hand-off views (`make views`), runs
`signoff run signoff/lyssa_lpd.toml` with `--record`, and then the own checks
and their self-tests (`make checks checks-selftest`): scan shift through all
eight chains, the four-state reset simulation, BIST entered in mid-frame, the
targets that sign-off does not measure (cell count, decap, spares, the SRAM
clock offset), the floorplan check at placement and the views' read-back
check. It takes hours. A stage runs again only when the content of its
inputs changes. `make mutant-proofs` runs the mutant equivalence proofs
outside CI (about 4 minutes). `LANES`, `THREADS`, `ROUTE_THREADS` and the
core size are make variables.

`make floorplan-png` draws the floorplan picture, `build/flow/floorplan.png`,
from the final database without fill: the die and core outline, each SRAM
macro with its instance name, the standard cells shaded by unit (the top's
`u_` instance that names a cell or most of its nets), the Metal5 and
TopMetal1 straps, sign-off's five supply taps per rail and the pin groups on
each edge. `PICTURE_DATABASE` names another stage's database. The PNG's text
chunk (`Software`) names the scripts that made it, `scripts/floorplan_dump.tcl`
and `scripts/floorplan_png.py`. It fails on a database that it cannot read, on
one without macros, placed cells, straps or pins of a group, and on a tap of
`signoff/lyssa_lpd.toml` that lies on no strap of its rail.

There is one flat level, so the flat-timing script that a hierarchy needs
does not apply.

## Closed and open

Closed (run full-13 unless named): the specification (`doc/plan.rst`,
`doc/interface.rst`), the design review table (`doc/design_review.rst`), the
RTL of every unit, frozen at the RTL of commit 5146dcd, the reference model
and fourteen testbench cases in twelve runs, which all pass on the RTL and
both netlists, mutants, coverage, the constraints of the three modes, the
fixed outline, scan stitching, global routing without overflow, decap and
spares, static IR drop and fill density, clock slew and the port skew of all
three clocks, setup and hold, slew, capacitance and fanout, antennas, DRC,
LVS, routing and parasitics, the SRAM clock offset, the hand-off views and
their read-back check.

Open:

- The release run. `signoff run signoff/lyssa_lpd.toml --release` has not
  passed on a database whose record matches (section Release 1.0). full-14,
  the rebuild that it needs, was stopped in its fix stage.
- Thin margins of full-13: setup +0.021 ns at slow; core_clk's port skew
  0.459 ns, 0.041 ns under its 0.5 ns bound, in func and mbist and
  1.110 ns, 0.090 ns under 1.2 ns, in shift; decap 5.02% against 5%.
- The Liberty revision (`runs/timing_gap.rst`). Sign-off times the standard
  cells with revision 0.1.3 of the kit's Liberty, from the OpenROAD flow's
  platform folder, and the flow with the kit's own revision 0.1.4, which
  reads setup on the worst endpoints 0.11 ns worse on average and up to
  0.27 ns. That is the gap between the fix stage's setup figure (-0.20 ns
  in full-13) and sign-off's (+0.021 ns). Under the kit's current revision
  the release database would miss setup at slow by about 0.2 ns. The
  extraction's scaling (resistance and capacitance by 1.11 in the flow,
  capacitance alone by 1.12 in sign-off) accounts for 0.015 ns, and the
  next flow run is to follow sign-off's. It is not changed yet, because that
  would change the database that `make signoff` rebuilds for release 1.0.
- The integration notes (`doc/integration.rst`) give full-13's status,
  power, IR and margins, but their latency, cross-domain and scan figures
  are still from full-12, full-10 and full-5c, and the comparison of the
  Liberty models' port arcs with sign-off's port paths is not made. Both
  wait for the release run's database.
- The floorplan picture comes from full-14's ECO database, since the final
  database was not reached. The finished layout with fill is full-13's
  (`runs/full_pass_13.png`).
- Release 1.1 (section Release 1.1): the layout stage has not run on
  release 1.0's final database, and on its trial six neighbouring nets moved
  and two nets are over the antenna ratio.
- The floorplan corridor through the tree-store column and registers at the
  SRAM pins are not done.
- Mutants 18, 95, 101 and 103 survive in sign-off's mutants check, which
  does not prove them equivalent itself. `make mutant-proofs` proves all
  four equivalent (run on commit f626afd: 18 in 5 s, 95 in 105 s, 101 in
  137 s, 103 in 1 s), each under the conditions written beside it in
  `tests/equiv/prove_mutants.py`, and its self-test fails on four changes at
  the same pins that do alter an output. Mutants 27 and 28 in the BIST
  collars are now caught by case `mbistfail`.
