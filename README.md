# Lyssa-LPD

Lyssa-LPD is the headlamp and taillight pair detector of an automatic
high-beam camera SoC. It classifies every pixel of the ISP's 1920x1280, 30 fps
stream, joins bright pixels into blobs in a single pass, tracks the blobs
from frame to frame, pairs them and scores each pair with 64 boosted trees in
LANES parallel lanes. Accepted pairs leave as 64-bit AXI4-Stream records, and
an AXI4-Lite port sets the frame size and thresholds and loads the trees. It
is hardened as one flat block, `lyssa_lpd`, in IHP SG13G2 at a 120 MHz core
clock with 15 SRAM macros.

![Layout after global routing of the sixth pass, run full-6](runs/full_pass_6.png)

Status: not signed off. The closing run of this round is full-6
(`runs/full_pass_6.rst`): `make signoff` in a clean clone from an empty build
folder, commit f92347f to detailed routing and commit b076694 (which changes
only `flow/eco.tcl`) for the ECO, finishing stage, views and sign-off. Its
verdict was SIGNOFF FAIL with 24 checks passed (failed: antenna, drc, slack;
open: clocks, electrical; recorded in `runs/signoff.csv`): two misses were new and had
no pending row then (hold at TR3's SRAM pins after the ECO's reroute, and one
antenna net), and the pending rows for recovery, removal and DRC had nothing
left under them. `signoff/pending` now lists every miss of full-6 with its
figure and cause. DRC is clean with fill (the NW.b1 markers of full-5c are
gone), LVS 15 of 15, IR drop 1.27%, every density item passes, and recovery
and removal are met in every mode. Open: setup -0.88 ns, hold -0.11 ns at
fast in func and mbist and -0.31 ns in shift, one antenna net, clock slew
354 ps, port skew, and 38 slew and 18 capacitance pins. The commits after
b076694 add the `window` bench case, the mutant proofs, the pending rows and
the records; none of them is an input of a flow stage.

The RTL is frozen (the RTL of commit 5146dcd) and the outline is fixed at
3,869.76 by 1,288.98 um of core for 52% utilization at placement, in a die
of 3,910.08 by 1,334.34 um (5,217,376 um2, within the specification's
5,217,400 um2): at detailed placement the frozen design's cells took
1,063,707 um2 and the macros 1,529,994 um2, so 52% needs 2,593,701 / 0.52 =
4,987,887 um2, about 3,868 by 1,289 um at 3:1, set as 3,870 by 1,290 um and
made 3,869.76 by 1,288.98 um by the row and site grid (`doc/plan.rst`,
floorplan section).

## Release 1.0

Release 1.0 is commit b076694's design as built by run full-6, handed over
with every open item listed. It is not signed off.

- Verdict: `signoff run signoff/lyssa_lpd.toml --release` on full-6's final
  database gave SIGNOFF FAIL with 24 checks passed (antenna, drc, slack,
  clocks, electrical and record failed; drc only because its pending row
  had nothing left under it, and record because it compared full-6's
  figures with full-5c's, before `make signoff` recorded them). The release
  run leaves out the kit's extra DRC rules for a block of this size;
  `make signoff`'s run of the same database ran them and found no marker.
- Closed: function (bench, gate-level simulation, coverage, mutants),
  equivalence, crossings, structure, constraints, placement, routing, DRC,
  LVS, power and IR drop, the outline goal, the hand-off views and their
  read-back check.
- Open: everything in `signoff/pending` and the own checks' misses listed
  under Closed and open below.
- Rebuild from a clean checkout: `make signoff` (flow, views, sign-off and
  own checks, about three hours on 8 threads) and `make views` (the
  hand-off views alone, from the final database that it builds first).

The hand-off views (`make views`, in `build/flow/views/`) are the filled
GDS, an abstract LEF, a Liberty model for each of the slow, typical and fast
corners (each written in its own session with one corner loaded, from the
functional constraints without input drivers and output loads), the final
netlist with and without supply pins, one SPEF (the platform's extraction
rules hold a single model) and the SDC of each mode. `make check-views`
reads them back, and its self-test breaks a LEF pin and a Liberty arc. The
chip team's notes are in `doc/integration.rst`.

## Targets and results

Figures name their run in `runs/runs.rst`. `full-6` is the closing run
above (`runs/full_pass_6.rst`), and `full-5c` the one before it
(`runs/full_pass_5.rst`); `ci-place` is the clean-clone CI run of commit
38717a9. The earlier passes are in `runs/full_pass_1.rst` to
`runs/full_pass_4.rst`.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 120 MHz at slow, 1.08 V, 125 C with OCV | setup -0.88 ns in func and mbist, 103 endpoints, TNS -21.06 ns (event FIFO read pointer into RL0's write data); recovery met (+1.73 ns at global routing); shift setup +3.22 ns | full-6 | open |
| Hold at the fast corner | -0.111 ns at fast in func and mbist on 83 endpoints (TR3's A_DIN and A_BM), -0.046 ns at typical; shift -0.31 ns at slow (axi_rst_n into the AXI reset synchronizer) and -0.14 ns at fast; removal met in every mode | full-6 | open |
| Uncertainty 250 ps setup, 50 ps hold | in the constraints of all three modes | ci-place | closed for the constraints |
| Port budgets (pixels 5.0 ns in, AXI4-Lite 8.0 ns, results 3.75 ns) | sdc, constrained and exceptions pass | full-6 | closed for the constraints; the port paths' slack is part of the timing row |
| Utilization 52%, outline fixed at RTL freeze | 51.6% at placement; 59.1% on the finished database (sign-off's placement figure, cells without fill plus macros over core); die 5,217,376 um2 against at most 5,217,400 um2 | full-6 | closed |
| Planned size 45,130 placed cells at LANES = 4 (first estimate about 32,000) | 45,669 at placement, 58,627 on the finished database; sign-off's size check passes | full-6 | closed for the corrected plan (`doc/plan.rst`, planned size) |
| Tail under 156,000 core cycles | 85,787 | full-6 (bench) | closed |
| Scoring within 5% of 262,144 / LANES | 65,557 (ratio 1.0003) | full-6 (bench) | closed |
| Decap at least 5% of standard-cell area | 5.10% when placed beside the SRAMs before detailed routing, 5.03% of the finished database's standard-cell area (`make check-targets`) | full-6 | closed |
| Spare cells at least 1%, within 150 um | 1,376 cells in 172 complete groups, 2.35% of instances, farthest cell 140.8 um | full-6 | closed |
| Static IR drop at most 2% at 1.25 times peak | 1.27% on VSS and 1.15% on VDD at the measured peak of 70.2 mW, against the block's share of 1.6% (the five taps per rail on the centreline) | full-6 | closed |
| Zero antenna violations, DRC and LVS clean with fill | DRC 0 markers (590 rules and density), LVS 15 of 15; 1 antenna net (tree_wdata[5] at an ECO hold buffer, ratio 262.87 against 200) | full-6 | open (antenna) |
| Fill density | every density item of sign-off's drc passes | full-6 | closed |
| SRAM clocks about 0.9 ns ahead of the registers | 12 of 15 within 0.9 +- 0.2 ns at slow with extracted parasitics (`make check-targets`); DS0 0.525 ns, RL0 0.452 ns and TR3 0.346 ns, and TR3 0.040 ns late at fast, which is the cause of the hold misses at its pins | full-6 | open |
| Clock slew and port skew | clock slew 354.3 ps at typical on 22 pins (at most 150 ps); port skew axi_clk 1.48 ns and core_clk 0.99 ns at slow (at most 0.5 ns) | full-6 | open |
| Scan shift through all eight chains on the final netlist | 8 chains shifted at 25 MHz, 1,402 and 1,403 flops | full-6 | closed |
| BIST on the final netlist | entered in mid-frame, 5,133 core cycles to mbist_done, a stuck-at cell found in each of the 15 macros | full-6 | closed |
| Four-state reset simulation | 21 control bits known 233 core cycles after reset, on the RTL and the final netlist | full-6 | closed |
| Testbench passes on RTL and netlists | 12 of 12 runs, 17 of 17 items; gatesim 24 of 24 | full-6 | closed |
| Mutants | 90% overall, 85% in control logic | full-6 | closed |
| Coverage 90% lines and branches | 98.8% lines, 96.0% branches | full-6 | closed |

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
self-test. It took 10.9 minutes on a clean clone of commit f92347f, beside
other runs.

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
check. `make mutant-proofs` runs the mutant equivalence proofs outside CI
(about 35 minutes). It takes hours. A stage runs again only when the
content of its inputs changes. `LANES`, `THREADS`, `ROUTE_THREADS` and the
core size are make variables.

There is one flat level, so the flat-timing script that a hierarchy needs
does not apply.

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the RTL of every unit, frozen at the
RTL of commit 5146dcd, the reference model and thirteen testbench cases in
twelve runs, which all pass on the RTL and both netlists, mutants, coverage,
the constraints of the three modes, the fixed outline, scan stitching,
global and detailed routing without overflow or violations, decap and
spares, LVS, DRC with fill, static IR drop and fill density, the hand-off
views and their read-back check, and the integration notes (full-6).

Open, with every sign-off miss in `signoff/pending`:

- Setup (full-6): -0.88 ns on 103 endpoints, the event FIFO's read pointer
  into RL0's write data, where the labeler's gated clock arrives 0.48 ns
  before the front end's (1.2 ns at global routing). The clock structure
  is the tree builder's, and its gated trees are balanced coarsely.
- Hold (full-6): -0.111 ns at fast in func and mbist at TR3's A_DIN and
  A_BM pins, which the ECO's hold repair judged on routes that its full
  reroute then replaces; in shift -0.31 ns on axi_rst_n, because hold
  repair runs on the functional constraints, which drop the resets' hold.
  A repair pass with test_mode at 1 on the functional constraints was tried
  and would have put 4 ns on the reset paths (`runs/closure_1.rst`).
- Antenna (full-6): one net at an ECO hold buffer after five rounds of
  diodes.
- Clocks (full-6): slew 354 ps at typical on 22 pins, port skew axi_clk
  1.48 ns and core_clk 0.99 ns. Cloning the clock gates (one per 8
  registers) was tried and not kept (`runs/closure_1.rst`).
- Electrical (full-6): 38 pins over slew and 18 over capacitance at slow, on
  long nets across and along the tree-store column.
- The floorplan corridor through the tree-store column, a designed clock
  structure, registers at the SRAM pins and an ECO that routes only what it
  touches are not done. An ECO of the last kind routed clean on full-5's
  database (`runs/eco_incremental.rst`), found why the router misread its
  wires (the ECO's extraction rewrites them in place), and is not landed.
- The SRAM clock offset (full-6): 12 of 15 within 0.9 +- 0.2 ns; DS0, RL0
  and TR3 are late, TR3 by 0.04 ns after the registers at fast. The early
  taps are picked on placement estimates at the clock tree, and the routed
  tree moves them. The other own checks pass on full-6's final netlist:
  reset, scan through all eight chains, BIST, cell count, decap, spares,
  the floorplan and the views, and each self-test fails on its broken input.
- Mutants 27 and 28 need a faulty macro, and the bench may not reach inside
  the design, so they survive in sign-off's mutants check; `make check-bist`
  plants a stuck-at cell in each of the 15 macros on the final netlist.
  Mutants 18, 95, 101 and 103 change no output in any mode that a bench case
  reaches: `make mutant-proofs` proves 18 equivalent and leaves 95, 101 and
  103 undecided at 600 s each, so it fails.
