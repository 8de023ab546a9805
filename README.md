# Lyssa-LPD

Lyssa-LPD is the headlamp and taillight pair detector of an automatic
high-beam camera SoC. It classifies every pixel of the ISP's 1920x1280, 30 fps
stream, joins bright pixels into blobs in a single pass, tracks the blobs
from frame to frame, pairs them and scores each pair with 64 boosted trees in
LANES parallel lanes. Accepted pairs leave as 64-bit AXI4-Stream records, and
an AXI4-Lite port sets the frame size and thresholds and loads the trees. It
is hardened as one flat block, `lyssa_lpd`, in IHP SG13G2 at a 120 MHz core
clock with 15 SRAM macros.

![Finished layout of the ninth pass, run full-9](runs/full_pass_9.png)

Status: not signed off. The closing run of this round is full-9
(`runs/full_pass_9.rst`): `make signoff` in full-8's clean clone moved to
commit 45444a0. Only the fix stage's script differed from full-8, so make
ran the fix stage and everything after it, and took the stages up to the
ECO from full-8's run from an empty build folder; full-9 is therefore not a
run from an empty folder. Its sign-off step ran at commit bffea30, which
changes only `signoff/pending`. Verdict: SIGNOFF FAIL with 23 checks passed (failed: routing, lvs, parasitics and
slack; open: clocks and electrical) (recorded in
`runs/signoff.csv`).

The fix stage (`runs/closure_4.rst`) now gives the event FIFO read
pointer's clock gate its clock 0.78 ns earlier (useful skew), which removed
all 96 of full-8's setup misses, and moves late port registers onto earlier
branches of their own clock gate, which closed axi_clk's port skew (was
1.06 ns). It also keeps antenna diodes out of clock branches (full-8's open
net) and keeps the SRAM tap buffers where the clock tree put them (full-8's
TR0 and TR2 offsets).

full-9 still fails: one new open net (`clock_fix_net_2_0`, a round-2 clock
branch made before incremental global routing started, so it got no global
route) fails routing, LVS and parasitics; setup fails at -0.26 ns on 6
endpoints of another path (`centre_word[30]` into the lanes' compare
registers), which the flow's own extraction read as +0.03 ns, so its
pending row had been taken out; open are core_clk's port skew (0.61 ns in
func, 2.06 ns in shift), TR0's A_DOUT[50] (84.2 fF) and two clock branches
at fanout 10 against 8. The flow was changed after full-9 for the open net,
A_DOUT[50] and the fanout (commits df05bb2, 6373589 and 0af5bd5), and
those changes have not run yet.

Own checks on full-9: reset, scan through all eight chains, BIST, cell
count, decap, spares and the floorplan check pass. The targets check fails
on TR0's SRAM clock offset alone (0.693 ns against 0.9 +- 0.2 ns; TR2 is
back in the band at 0.705 ns). The views' read-back check fails
because the SPEF has no entry for the open net. Every self-test passes.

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
full-7b, full-8 and full-9 improve on it in timing (full-8 and full-9 each
add an open net), and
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
netlist with and without supply pins, one SPEF for each RC corner (the
platform's single nominal model scaled to maximum RC for slow and minimum RC
for fast by 11%, as sign-off extracts them, `flow/parasitics.tcl`) and the
SDC of each mode. `make check-views`
reads them back, and its self-test breaks a LEF pin and a Liberty arc. The
chip team's notes are in `doc/integration.rst`.

## Targets and results

Figures name their run in `runs/runs.rst`. `full-9` is the closing run
above (`runs/full_pass_9.rst`), `full-8` the one before (`make signoff` from
an empty build folder, stages of commit f0cd5d5, `runs/full_pass_8.rst`),
and `ci-place` the clean-clone CI run of commit 38717a9.
The earlier passes are in `runs/full_pass_1.rst` to `runs/full_pass_6.rst`.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 120 MHz at slow, 1.08 V, 125 C with OCV | setup -0.259 ns in func and mbist, 6 endpoints, TNS -0.78 ns (full-8 -0.469 ns on 96); recovery met; shift setup +4.05 ns | full-9 | open |
| Hold at the fast corner | +0.032 ns (shift at fast), +0.078 ns in func and mbist at fast, met at every corner in every mode; removal met (sign-off's slack check fails on setup alone) | full-9 | closed |
| Uncertainty 250 ps setup, 50 ps hold | in the constraints of all three modes | ci-place | closed for the constraints |
| Port budgets (pixels 5.0 ns in, AXI4-Lite 8.0 ns, results 3.75 ns) | sdc, constrained and exceptions pass | full-9 | closed for the constraints; the port paths' slack is part of the timing row |
| Utilization 52%, outline fixed at RTL freeze | 51.7% at placement; 59.0% on the finished database (sign-off's placement figure, cells without fill plus macros over core); die 5,217,376 um2 against at most 5,217,400 um2 | full-9 | closed |
| Planned size 45,130 placed cells at LANES = 4 (first estimate about 32,000) | 45,669 at placement, 58,461 on the finished database; sign-off's size check passes | full-9 | closed for the corrected plan (`doc/plan.rst`, planned size) |
| Tail under 156,000 core cycles | 85,787 | full-9 (bench) | closed |
| Scoring within 5% of 262,144 / LANES | 65,557 (ratio 1.0003) | full-9 (bench) | closed |
| Decap at least 5% of standard-cell area | 5.02% of the finished database's standard-cell area (`make check-targets`) | full-9 | closed |
| Spare cells at least 1%, within 150 um | 1,384 cells in 173 complete groups, 2.37% of instances, farthest cell 140.8 um | full-9 | closed |
| Static IR drop at most 2% at 1.25 times peak | 1.27% on VSS and 1.15% on VDD at the measured peak of 71.0 mW, against the block's share of 1.6% (the five taps per rail on the centreline) | full-9 | closed |
| Zero antenna violations, DRC and LVS clean with fill | 0 antenna nets, DRC 0 markers (862 rules and density); LVS 14 of 15 and routing fail on one open net (`clock_fix_net_2_0`) | full-9 | open |
| Fill density | every density item of sign-off's drc passes | full-9 | closed |
| SRAM clocks about 0.9 ns ahead of the registers | 14 of 15 within 0.9 +- 0.2 ns at slow; TR0 0.693 ns (`make check-targets`); full-8 13 of 15 | full-9 | open |
| Clock slew and port skew | clock slew passes (at most 150 ps at typical); port skew at slow: axi_clk passes (full-8 1.06 ns), core_clk 0.609 ns (1 of 82, at most 0.5 ns); in shift core_clk 2.065 ns (55 of 5,226, at most 1.2 ns) | full-9 | open for port skew |
| Slew, capacitance and fanout | no slew pin; 1 capacitance pin, TR0's A_DOUT[50] at 84.2 fF against 64 fF; 2 clock pins at fanout 10 against 8 | full-9 | open |
| Scan shift through all eight chains on the final netlist | 8 chains shifted at 25 MHz, 1,402 and 1,403 flops | full-9 | closed |
| BIST on the final netlist | entered in mid-frame, 5,133 core cycles to mbist_done, a stuck-at cell found in each of the 15 macros | full-9 | closed |
| Four-state reset simulation | 21 control bits known 233 core cycles after reset, on the RTL and the final netlist | full-9 | closed |
| Testbench passes on RTL and netlists | 12 of 12 runs, 17 of 17 items; gatesim 24 of 24 | full-9 | closed |
| Mutants | 96.7% overall (29 of 30), 85% in control logic | full-9 | closed |
| Coverage 90% lines and branches | 98.9% lines, 96.2% branches | full-9 | closed |
| Hand-off views read back | fails: the SPEF has no entry for the open net | full-9 | open |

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
self-test. It took about 7 minutes on a clean clone of commit e5f4819.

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
global routing without overflow, decap and spares, static IR drop and fill
density, clock slew, axi_clk's and pix_clk's port skew, antennas, and the
integration notes, whose figures come from full-9 where they name it and
from full-6 and full-5c elsewhere.

Open, with every sign-off miss in `signoff/pending` except the first two:

- One open net (full-9): the fix stage's round-2 clock buffer
  `clock_fix_2_0` was made before incremental global routing started, and
  its branch got no global route and no wire, so routing, LVS (14 of 15) and
  parasitics fail. The flow now starts incremental global routing before the
  clock buffers and stops when a net to route again has no global route
  (commit 6373589, not yet run).
- Setup (full-9): -0.26 ns on 6 endpoints, `u_tree_lanes.centre_word[30]`
  into the lanes' compare registers through single-strength gates on long
  wires. The flow's extraction read this path above zero, so the fix stage
  did not size it and its pending row had been taken out before the
  sign-off step; the row is back for the next run. full-8's 96 misses from
  the event FIFO read pointer are gone with the useful skew
  (`runs/closure_4.rst`).
- Port skew (full-9): core_clk 0.61 ns in func and mbist (1 of 82,
  `u_result_out.queue_entry[5][25]`) and 2.06 ns in shift (55 of 5,226,
  TR3 and TR4's read data, write data and collars, under clock gates whose
  subtrees are late as a whole). Tried: clock-gate clones
  (`runs/closure_1.rst`), gates hung on taps aimed at the mean
  (`runs/closure_2.rst`), port registers moved onto earlier branches of
  their gate (`runs/closure_4.rst`, which closed axi_clk).
- Electrical (full-9): TR0's A_DOUT[50] at 84.2 fF against 64 fF (the
  buffer above the macro, the net's diode left below it) and two clock
  branches at fanout 10 against 8 from the port-register step. Both are
  changed in the flow (commits df05bb2 and 0af5bd5) and not yet run.
- SRAM clock offset (full-9): TR0 is early by 0.693 ns against 0.9 +- 0.2
  ns, so the targets check fails; the fix stage no longer buffers the taps,
  and what moved TR0's by the remaining 0.2 ns was not read.
- The floorplan corridor through the tree-store column and registers at the
  SRAM pins are not done.
- Mutants 18, 95, 101 and 103 survive in sign-off's mutants check, which
  does not prove them equivalent itself. `make mutant-proofs` proves all
  four equivalent (run on commit f626afd: 18 in 5 s, 95 in 105 s, 101 in
  137 s, 103 in 1 s), each under the conditions written beside it in
  `tests/equiv/prove_mutants.py`, and its self-test fails on four changes at
  the same pins that do alter an output. Mutants 27 and 28 in the BIST
  collars are now caught by case `mbistfail`.
