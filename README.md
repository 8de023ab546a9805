# Lyssa-LPD

Lyssa-LPD is the headlamp and taillight pair detector of an automatic
high-beam camera SoC. It classifies every pixel of the ISP's 1920x1280, 30 fps
stream, joins bright pixels into blobs in a single pass, tracks the blobs
from frame to frame, pairs them and scores each pair with 64 boosted trees in
LANES parallel lanes. Accepted pairs leave as 64-bit AXI4-Stream records, and
an AXI4-Lite port sets the frame size and thresholds and loads the trees. It
is hardened as one flat block, `lyssa_lpd`, in IHP SG13G2 at a 120 MHz core
clock with 15 SRAM macros.

![Finished layout of the eighth pass, run full-8](runs/full_pass_8.png)

Status: not signed off. The closing run of this round is full-8
(`runs/full_pass_8.rst`): `make signoff` in a clean clone from an empty
build folder, its stages from commit f0cd5d5 and its sign-off step at
commit 6e971dc, which changes no input of a flow stage. Its verdict was
SIGNOFF FAIL with 23 checks passed (failed: routing, lvs and parasitics;
open: slack, clocks and electrical; recorded in `runs/signoff.csv`).

The three failures are one open net that the new fix stage made: a clock
buffer took over a group of loads with an antenna diode in it, and the
reroute left the diode's pin apart from the net (`clock_fix_net_1_5`). The
detailed router reported no violation. This defect is in the committed flow
and is not fixed. Apart from it, full-8 improves on full-7 in every class:
setup -0.47 ns on 96 endpoints (was -0.93 ns), hold met in every mode
(+0.025 ns), clock slew passes (was 352 ps on 36 pins), 1 capacitance pin
and no slew pin (were 52 and 22), DRC clean with fill, 0 antenna nets. Port
skew is unchanged in kind (axi_clk 1.06 ns, core_clk 0.61 ns at slow).

Own checks on full-8: reset, scan through all eight chains, BIST, cell
count, decap, spares, the floorplan check and every self-test pass. The
targets check fails on the SRAM clock offset of TR0 (0.612 ns) and TR2
(0.513 ns) against 0.9 +- 0.2 ns, and the views' read-back check fails
because the SPEF has no entry for the open net. `signoff/pending` lists the
setup, port-skew and capacitance misses with their figures and causes.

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
with every open item listed. It is not signed off. The later runs full-7,
full-7b and full-8 improve on it in timing (full-8 adds an open net), and
the release run
has not been repeated on them.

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
- Open: the misses of full-6 (`runs/full_pass_6.rst`). `signoff/pending`
  now lists those that remain after full-8.
- Rebuild from a clean checkout: `make signoff` (flow, views, sign-off and
  own checks, about three and a half hours on 8 threads) and `make views` (the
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

Figures name their run in `runs/runs.rst`. `full-8` is the closing run
above (`runs/full_pass_8.rst`), `full-7` the one before (commit b1bc6d8,
`runs/full_pass_7.rst`), and `ci-place` the clean-clone CI run of commit
38717a9.
The earlier passes are in `runs/full_pass_1.rst` to `runs/full_pass_6.rst`.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 120 MHz at slow, 1.08 V, 125 C with OCV | setup -0.469 ns in func and mbist, 96 endpoints, TNS -22.87 ns (full-7 -0.93 ns); recovery met; shift setup +4.07 ns | full-8 | open |
| Hold at the fast corner | +0.025 ns (shift at fast), +0.078 ns in func and mbist at fast, met at every corner in every mode; removal met | full-8 | closed |
| Uncertainty 250 ps setup, 50 ps hold | in the constraints of all three modes | ci-place | closed for the constraints |
| Port budgets (pixels 5.0 ns in, AXI4-Lite 8.0 ns, results 3.75 ns) | sdc, constrained and exceptions pass | full-8 | closed for the constraints; the port paths' slack is part of the timing row |
| Utilization 52%, outline fixed at RTL freeze | 51.7% at placement; 59.1% on the finished database (sign-off's placement figure, cells without fill plus macros over core); die 5,217,376 um2 against at most 5,217,400 um2 | full-8 | closed |
| Planned size 45,130 placed cells at LANES = 4 (first estimate about 32,000) | 45,669 at placement, 58,492 on the finished database; sign-off's size check passes | full-8 | closed for the corrected plan (`doc/plan.rst`, planned size) |
| Tail under 156,000 core cycles | 85,787 | full-8 (bench) | closed |
| Scoring within 5% of 262,144 / LANES | 65,557 (ratio 1.0003) | full-8 (bench) | closed |
| Decap at least 5% of standard-cell area | 5.01% of the finished database's standard-cell area (`make check-targets`) | full-8 | closed |
| Spare cells at least 1%, within 150 um | 1,384 cells in 173 complete groups, 2.37% of instances, farthest cell 140.8 um | full-8 | closed |
| Static IR drop at most 2% at 1.25 times peak | 1.27% on VSS and 1.15% on VDD at the measured peak of 71.1 mW, against the block's share of 1.6% (the five taps per rail on the centreline) | full-8 | closed |
| Zero antenna violations, DRC and LVS clean with fill | 0 antenna nets, DRC 0 markers (862 rules and density); LVS 14 of 15 and routing fail on one open net (`clock_fix_net_1_5`) | full-8 | open |
| Fill density | every density item of sign-off's drc passes | full-8 | closed |
| SRAM clocks about 0.9 ns ahead of the registers | 13 of 15 within 0.9 +- 0.2 ns at slow; TR0 0.612 ns and TR2 0.513 ns (`make check-targets`); full-7 15 of 15 | full-8 | open |
| Clock slew and port skew | clock slew passes (at most 150 ps at typical); port skew axi_clk 1.06 ns (11 of 111 registers) and core_clk 0.61 ns (1 of 82) at slow (at most 0.5 ns) | full-8 | open for port skew |
| Slew and capacitance | no slew pin; 1 capacitance pin, TR0's A_DOUT[50] at 90.1 fF against 64 fF | full-8 | open |
| Scan shift through all eight chains on the final netlist | 8 chains shifted at 25 MHz, 1,402 and 1,403 flops | full-8 | closed |
| BIST on the final netlist | entered in mid-frame, 5,133 core cycles to mbist_done, a stuck-at cell found in each of the 15 macros | full-8 | closed |
| Four-state reset simulation | 21 control bits known 233 core cycles after reset, on the RTL and the final netlist | full-8 | closed |
| Testbench passes on RTL and netlists | 12 of 12 runs, 17 of 17 items; gatesim 24 of 24 | full-8 | closed |
| Mutants | 96.7% overall (29 of 30), 85% in control logic | full-8 | closed |
| Coverage 90% lines and branches | 98.9% lines, 96.2% branches | full-8 | closed |
| Hand-off views read back | fails: the SPEF has no entry for the open net | full-8 | open |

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
self-test. It took 7.2 minutes on a clean clone of commit b2545c0.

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

There is one flat level, so the flat-timing script that a hierarchy needs
does not apply.

## Closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the RTL of every unit, frozen at the
RTL of commit 5146dcd, the reference model and fourteen testbench cases in
twelve runs, which all pass on the RTL and both netlists, mutants, coverage,
the constraints of the three modes, the fixed outline, scan stitching,
global routing without overflow, decap and spares, DRC with fill, static IR
drop and fill density, hold in every mode, clock slew, antennas (full-8),
and the integration notes, whose figures still come from full-6.

Open, with every sign-off miss in `signoff/pending` except the first:

- One open net (full-8): the fix stage's clock buffer `clock_fix_1_5` took
  an antenna diode into its branch, and the reroute left the diode's pin
  apart, so routing, LVS (14 of 15), parasitics and the views' read-back
  check fail. This is a defect of the committed fix stage, not a pending
  item.
- Setup (full-8): -0.47 ns on 96 endpoints, all of them the event FIFO's
  read pointer into the labeler's lookup and merge registers or labeler
  clock gates, about 35 gates deep, with the launch clock 1.2 ns after the
  capture clock. The fix stage's sizing cleared the tree-load, tree-store
  address and AXI4-Lite read paths (`runs/closure_3.rst`).
- Port skew (full-8): axi_clk 1.06 ns (11 of 111 registers, the AXI4-Lite
  read data west of the tree-store column) and core_clk 0.61 ns (1 of 82).
  Cloning the clock gates (`runs/closure_1.rst`) and hanging them on taps
  aimed at the mean (`runs/closure_2.rst`) were tried.
- Electrical (full-8): TR0's A_DOUT[50] at 90.1 fF against 64 fF, the only
  pin left of full-7's 52 slew and 22 capacitance pins.
- SRAM clock offset (full-8): TR0 and TR2 are early by 0.61 and 0.51 ns
  against 0.9 +- 0.2 ns, so the targets check fails. The cause was not read.
- The floorplan corridor through the tree-store column and registers at the
  SRAM pins are not done.
- Mutants 18, 95, 101 and 103 survive in sign-off's mutants check, which
  does not prove them equivalent itself. `make mutant-proofs` proves all
  four equivalent (run on commit f626afd: 18 in 5 s, 95 in 105 s, 101 in
  137 s, 103 in 1 s), each under the conditions written beside it in
  `tests/equiv/prove_mutants.py`, and its self-test fails on four changes at
  the same pins that do alter an output. Mutants 27 and 28 in the BIST
  collars are now caught by case `mbistfail`.
