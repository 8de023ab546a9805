# Lyssa-LPD

Lyssa-LPD is the headlamp and taillight pair detector of an automatic
high-beam camera SoC. It classifies every pixel of the ISP's 1920x1280, 30 fps
stream, joins bright pixels into blobs in a single pass, tracks the blobs
from frame to frame, pairs them and scores each pair with 64 boosted trees in
LANES parallel lanes. Accepted pairs leave as 64-bit AXI4-Stream records, and
an AXI4-Lite port sets the frame size and thresholds and loads the trees. It
is hardened as one flat block, `lyssa_lpd`, in IHP SG13G2 at a 120 MHz core
clock with 15 SRAM macros.

![Layout after global routing of the seventh pass, run full-7](runs/full_pass_7.png)

Status: not signed off. The closing run of this round is full-7
(`runs/full_pass_7.rst`): `make signoff` in a clean clone of commit b1bc6d8
from an empty build folder. Its verdict was SIGNOFF FAIL with 25 checks
passed (failed: antenna and slack; open: clocks and electrical; recorded in
`runs/signoff.csv`). The antenna check failed only on its pending row, which
had nothing left under it, and slack on setup and on the three hold rows in
the same way. Hold is now met in every mode at every corner, no antenna net
is left, DRC is clean with fill, LVS passes 15 of 15, all 15 SRAMs are
within 0.9 +- 0.2 ns, and 1 of 82 result registers is outside the port-skew
window instead of 66. The own checks all pass on full-7's final netlist
and database, the SRAM clock offset included, and each self-test fails on
its broken input.

The fix stage after the ECO (commit 67be7c0) was committed while full-7's
flow was under way, so it ran as full-7b: the fix stage and the finishing
stage on a copy of full-7's stages, then sign-off's slack, clocks,
electrical, antenna and routing checks. full-7b gives the figures of the
current flow: setup -0.73 ns on 107 endpoints, hold +0.074 ns, 0 antenna
nets, clock slew 352 ps at typical, port skew 1.02 ns (axi_clk) and 0.64 ns
(core_clk), and 14 slew and 14 capacitance pins at slow. `signoff/pending`
lists every miss with its figure and cause. Its hold, antenna and targets rows are
gone, since nothing fails under them. With these rows the partial run on
full-7b's database gives open, not fail, for slack, clocks and electrical,
and a pass for antennas. No `make signoff` has run on the current commit.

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
with every open item listed. It is not signed off. The later runs full-7
and full-7b improve on it (hold met, no antenna net), and the release run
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
  now lists those that remain after full-7 and full-7b.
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

Figures name their run in `runs/runs.rst`. `full-7` is the closing run
above (commit b1bc6d8) and `full-7b` its fix-stage continuation (commit
67be7c0), both in `runs/full_pass_7.rst`; `full-6` is the one before
(`runs/full_pass_6.rst`), and `ci-place` the clean-clone CI run of commit
38717a9. The earlier passes are in `runs/full_pass_1.rst` to
`runs/full_pass_5.rst`.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 120 MHz at slow, 1.08 V, 125 C with OCV | setup -0.73 ns in func and mbist, 107 endpoints, TNS -27.91 ns (full-7b; full-7 -0.93 ns on 108); recovery met; shift setup +4.09 ns | full-7b | open |
| Hold at the fast corner | +0.074 ns (shift at fast), +0.078 ns in func and mbist at fast, met at every corner in every mode; full-7 +0.011 ns; removal met | full-7b | closed |
| Uncertainty 250 ps setup, 50 ps hold | in the constraints of all three modes | ci-place | closed for the constraints |
| Port budgets (pixels 5.0 ns in, AXI4-Lite 8.0 ns, results 3.75 ns) | sdc, constrained and exceptions pass | full-7 | closed for the constraints; the port paths' slack is part of the timing row |
| Utilization 52%, outline fixed at RTL freeze | 51.7% at placement; 59.0% on the finished database (sign-off's placement figure, cells without fill plus macros over core); die 5,217,376 um2 against at most 5,217,400 um2 | full-7 | closed |
| Planned size 45,130 placed cells at LANES = 4 (first estimate about 32,000) | 45,669 at placement, 58,338 on the finished database (58,394 in full-7b); sign-off's size check passes | full-7 | closed for the corrected plan (`doc/plan.rst`, planned size) |
| Tail under 156,000 core cycles | 85,787 | full-7 (bench) | closed |
| Scoring within 5% of 262,144 / LANES | 65,557 (ratio 1.0003) | full-7 (bench) | closed |
| Decap at least 5% of standard-cell area | 5.10% when placed beside the SRAMs before detailed routing, 5.02% of the finished database's standard-cell area (`make check-targets`) | full-7 | closed |
| Spare cells at least 1%, within 150 um | 1,384 cells in 173 complete groups, 2.37% of instances, farthest cell 140.8 um | full-7 | closed |
| Static IR drop at most 2% at 1.25 times peak | 1.27% on VSS and 1.15% on VDD at the measured peak of 70.9 mW, against the block's share of 1.6% (the five taps per rail on the centreline) | full-7 | closed |
| Zero antenna violations, DRC and LVS clean with fill | 0 antenna nets (full-7 and full-7b), DRC 0 markers (590 rules and density), LVS 15 of 15 | full-7 | closed |
| Fill density | every density item of sign-off's drc passes | full-7 | closed |
| SRAM clocks about 0.9 ns ahead of the registers | 15 of 15 within 0.9 +- 0.2 ns at slow with extracted parasitics, 0.705 to 0.993 ns, and 0.240 to 0.435 ns early at fast (`make check-targets`) | full-7 | closed |
| Clock slew and port skew | clock slew 352.1 ps at typical on 36 pins (at most 150 ps); port skew axi_clk 1.02 ns (11 of 111 registers) and core_clk 0.64 ns (1 of 82) at slow (at most 0.5 ns) | full-7b | open |
| Scan shift through all eight chains on the final netlist | 8 chains shifted at 25 MHz, 1,402 and 1,403 flops | full-7 | closed |
| BIST on the final netlist | entered in mid-frame, 5,133 core cycles to mbist_done, a stuck-at cell found in each of the 15 macros | full-7 | closed |
| Four-state reset simulation | 21 control bits known 233 core cycles after reset, on the RTL and the final netlist | full-7 | closed |
| Testbench passes on RTL and netlists | 12 of 12 runs, 17 of 17 items; gatesim 24 of 24 | full-7 | closed |
| Mutants | 90% overall, 85% in control logic | full-7 | closed |
| Coverage 90% lines and branches | 98.8% lines, 96.1% branches | full-7 | closed |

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
self-test. It took 8.9 minutes on a clean clone of commit b1bc6d8, beside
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
global and detailed routing without overflow or violations, decap and
spares, LVS, DRC with fill, static IR drop and fill density, hold in every
mode, antennas, the hand-off views and their read-back check (full-7), and
the integration notes, whose figures come from full-6.

Open, with every sign-off miss in `signoff/pending`:

- Setup (full-7b): -0.73 ns on 107 endpoints. The worst paths now run
  between the tree lanes and the register file's core-clock registers of
  the tree-store load path (`u_tree_lanes.host_word` into `u_regs.tree_data`,
  `u_regs.tree_req` into TR2's address), which cross the tree-store column,
  then `u_front_end.active` into `u_regs.axil_rdata` (-0.42 ns) and the
  event FIFO's read pointer into the labeler (-0.47 ns). These paths were
  not read further in this round.
- Clocks (full-7b): slew 352 ps at typical on 36 pins, on clock nets across
  and along the tree-store column; port skew axi_clk 1.02 ns (11 of 111
  registers, the AXI4-Lite read data) and core_clk 0.64 ns (1 of 82). A
  lower repeater threshold for the clock slew was tried at the clock tree
  and not kept (`runs/closure_2.rst`), as was cloning the clock gates
  (`runs/closure_1.rst`).
- Electrical (full-7b): 14 pins over slew and 14 over capacitance at slow,
  the worst at the tree store's data input pins (slew) and at repair
  buffers (capacitance).
- The floorplan corridor through the tree-store column and registers at the
  SRAM pins are not done. The clock structure now has planned taps for the
  SRAMs and the port registers' clock gates, on the tree builder's tree.
- The own checks pass on full-7 (reset, scan through all eight chains, BIST,
  the targets with the SRAM clock offset, the floorplan and the views). They
  did not run on full-7b's database.
- Mutants 18, 95, 101 and 103 survive in sign-off's mutants check, which
  does not prove them equivalent itself. `make mutant-proofs` proves all
  four equivalent (run on commit f626afd: 18 in 5 s, 95 in 105 s, 101 in
  137 s, 103 in 1 s), each under the conditions written beside it in
  `tests/equiv/prove_mutants.py`, and its self-test fails on four changes at
  the same pins that do alter an output. Mutants 27 and 28 in the BIST
  collars are now caught by case `mbistfail`.
