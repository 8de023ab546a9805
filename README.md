# Lyssa-LPD

Lyssa-LPD is the headlamp and taillight pair detector of an automatic
high-beam camera SoC. It classifies every pixel of the ISP's 1920x1280, 30 fps
stream, joins bright pixels into blobs in a single pass, tracks the blobs
from frame to frame, pairs them and scores each pair with 64 boosted trees in
LANES parallel lanes. Accepted pairs leave as 64-bit AXI4-Stream records, and
an AXI4-Lite port sets the frame size and thresholds and loads the trees. It
is hardened as one flat block, `lyssa_lpd`, in IHP SG13G2 at a 120 MHz core
clock with 15 SRAM macros.

![Floorplan of lyssa_lpd without fill, drawn by make floorplan-png from run full-15b's final database, the repaired design](runs/floorplan_15.png)

Status: not signed off. The RTL was repaired after release 1.0 (section
Current design) and laid out by run full-15 (`runs/full_pass_15.rst`),
`make signoff` from an empty build folder at commit 2c3aa97 with the fix
stage of commit 93a7d72. Its sign-off run failed on recovery at slow
(-0.777 ns at 8 registers of the tree store's wrappers, behind two small
fanout buffers on the core reset's tree), axi_clk port skew, clock slew at
one pin and the two constant response bits, which the configuration now
allows. Run full-15b (commit b1cde30) takes full-15's fix database through
a second pass of the fix stage and then through sign-off: recovery is then
0.047 ns short at one register, hold 0.006 ns short on one path, and the
port skew and clock slew misses remain (section Closed and open). Every
other sign-off check of full-15b passes, LVS, IR drop at the lanes-busy
peak power and the gate-level simulations among them, except DRC, which
had not finished in either run when the runs were stopped. The
function checks of the current RTL pass (bench 17 of 17 items in 12 runs,
coverage and mutants).

What changed in this round: the labeler no longer loses events when blobs
finish quickly, a frame that cuts an accepted frame short is discarded, a
frame's first pixel right after an acceptance no longer takes a busy bank,
the OKAY answer of release 1.1 is in the RTL, sign-off's power window is
the interval in which every lane is busy, and the interface and plan state
fifteen more rules that verification needs, with a third review of the
changed parts (`doc/design_review.rst`, cases 21 to 31).

The outline is fixed at 3,869.76 by 1,288.98 um of core for 52% utilization
at placement, in a die of 3,910.08 by 1,334.34 um (5,217,376 um2, within the
specification's 5,217,400 um2), from the measured area of release 1.0
(`doc/plan.rst`, floorplan section). The repaired RTL places at 51.7%.

## Current design

The RTL of commit 2c3aa97 is release 1.0's RTL (commit 5146dcd) with these
changes:

- The tracker turns finished blobs into records in two three-cycle stages
  of restoring division steps and takes a blob every third core cycle, as
  fast as the labeler hands them over. Release 1.0 held the labeler for 13
  cycles a record, so blobs that finished faster filled the event FIFO and
  events were dropped (about 14 to 600 on a frame of noise or a tight
  lattice of lamps at the ISP's timing). No event is lost now when every
  line has at least 8 idle pix_clk cycles, frames are 512 pix_clk apart and
  U-shaped blobs nest at most five deep (`doc/plan.rst`, Labeling).
- A frame whose first pixel cuts an accepted frame short is discarded and
  counted in FRAMES_DISCARDED. Release 1.0 processed it after a core reset
  and lost its events while the labeler closed the short frame.
- A first pixel on the core cycle after an acceptance is judged on the bank
  that the acceptance leaves. Release 1.0 judged it on the state from before
  and could write a new frame's records into the bank of a frame still
  being scored.
- Addresses in no row of the register map, and tree words 10 to 15, answer
  OKAY instead of DECERR, which release 1.1 was to carry on metal. axil_bresp[0]
  and axil_rresp[0] are therefore tied low.

Cases `noise`, `lattice`, `nesting`, `separation`, `shortend`, `bankrace`
and `unmapped` cover the changes. `noise`, `lattice`, `shortend`, `bankrace`
and `unmapped` each fail on release 1.0's RTL; `nesting` and `separation`
were not run on it.

## Releases 1.0 and 1.1

Release 1.0 is the design of commit 6f1bef8 (RTL of commit 5146dcd). Run
full-13 gave it SIGNOFF PASS with `make signoff` (`runs/full_pass_13.rst`);
its `--release` run was never made. The current design replaces it.

Release 1.1 was release 1.0 with unmapped addresses answering OKAY, changed
on spare cells and metal alone. Its function is now in the RTL, so the new
layout needs none of its ECO. Its patches, layout stage and GDS comparison
(`eco/`, with `signoff/lyssa_lpd_eco1.toml`) apply only to release 1.0's
sources and database. They stay in the tree outside the build and CI and
run at commit 919711b, where the Makefile includes `eco/eco1.mk` (`make
eco1-sources eco1-bench eco1-layout eco1-compare`). Their state there is in
`runs/eco1.rst`: the layout stage ran only on a trial database.

## Targets and results

Figures name their run in `runs/runs.rst`. full-15 is the current design's
layout through the fix stage and its sign-off run; full-15b is that layout
after a second pass of the fix stage, with its own sign-off run. `bench` is sign-off's bench, coverage and mutants checks in
the sign-off runs of full-15 and full-15b (the current RTL).

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 120 MHz at slow, 1.08 V, 125 C with OCV | setup met in every mode; recovery -0.047 ns at one register (full-15: -0.777 ns at 8 registers) | full-15b | open |
| Hold at the fast corner | -0.006 ns at one register, func, shift and mbist | full-15b | open |
| Uncertainty 250 ps setup, 50 ps hold | in the constraints of all three modes | ci-place | closed for the constraints |
| Port budgets (pixels 5.0 ns in, AXI4-Lite 8.0 ns, results 3.75 ns) | in the constraints; sdc, constrained and exceptions checks pass | full-15 | closed |
| Utilization 52%, outline fixed at RTL freeze | 51.7% at placement; die 5,217,376 um2 against at most 5,217,400 um2 | full-15 | closed |
| Planned size (first estimate about 32,000 placed cells) | 46,023 at placement, 59,308 on the final database, under the plan's ceiling of 64,000 (`doc/plan.rst`, Planned size) | full-15b | closed against the corrected plan |
| Tail under 156,000 core cycles | 85,785 | bench | closed |
| Scoring within 5% of 262,144 / LANES | 65,557 (ratio 1.0003) | bench | closed |
| Decap at least 5% of standard-cell area | 71,300 um2, which rounds to 5.00% but is below 5% (our targets check fails) | full-15b | open |
| Spare cells at least 1%, within 150 um | 1,368 cells in 171 complete groups, 2.31%, farthest 140.3 um | full-15b | closed |
| Static IR drop at most 2% at 1.25 times peak | 1.43% on VSS and 1.31% on VDD at 83.2 mW, the lanes-busy peak (at most 1.6% at peak) | full-15 | closed for full-15's database |
| Zero antenna violations, DRC and LVS clean with fill | antennas and LVS pass; DRC not finished when the runs were stopped | full-15, full-15b | open: DRC |
| Fill density | not measured yet (part of sign-off's DRC) | full-15, full-15b | open |
| SRAM clocks about 0.9 ns ahead of the registers | 14 of 15 within 0.9 +- 0.2 ns at slow; TR1 1.164 ns early (our targets check fails); all early at fast | full-15b | open |
| Clock slew and port skew | axi_clk port skew 0.601 ns against 0.5 ns in func and mbist (8 of 109 port registers over); clock slew 152 ps against 150 ps at typical at one pin | full-15 | open |
| Slew, capacitance and fanout | no pin over | full-15, full-15b | closed |
| Scan shift through all eight chains on the final netlist | 8 chains of 1,408 and 1,409 flops shifted at 25 MHz through the final netlist | full-15b | closed |
| BIST on the final netlist | 5,133 core cycles to mbist_done, a stuck-at cell found in each of the 15 macros | full-15b | closed |
| Four-state reset simulation | 21 control bits known 233 core cycles after reset, on the RTL and the final netlist | full-15b | closed |
| Testbench passes on RTL and netlists | RTL: 17 of 17 items; gate-level simulations in sign-off (gatesim) pass | full-15 | closed for full-15's netlist |
| Mutants | 29 of 30 overall, 17 of 20 in control logic; the four survivors proved equivalent by `make mutant-proofs` | bench | closed |
| Coverage 90% lines and branches | 98.9% of lines, 96.4% of branches | bench | closed |
| Hand-off views read back | pass: netlist, LEF, GDS, SPEF of every loaded net (66,680) and the Liberty models against the block at each corner | full-15b | closed |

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
| `eco/` | Release 1.1's metal ECO on release 1.0 (patches, layout stage, GDS comparison), outside the build; it runs at commit 919711b |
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
self-test. It took about 11 minutes on a clean clone of commit c77db22, with a
flow run beside it.

The full flow and sign-off:

    make signoff

It builds every stage from synthesis to the filled GDS (`make synth floorplan
pdn global-place place scan cts global-route detail-route eco fix fix-again final`,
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

Closed for the current design: the specification (`doc/plan.rst`,
`doc/interface.rst`), the design review table (`doc/design_review.rst`,
three reviews), the RTL of every unit at commit 2c3aa97, the reference model
and twenty-one testbench cases in twelve runs, which pass on the RTL,
mutants, coverage, the constraints of the three modes and the fixed
outline. On the current layout (full-15 and full-15b): peak power over the
lanes-busy window (83.2 mW) and static IR drop (1.43% on VSS at peak, within
1.6%), LVS, antennas, slew, capacitance and fanout, the gate-level
simulations, scan, BIST, the reset simulation, spares, the cell count and
the views' read-back.

Open:

- Sign-off of the current layout. full-15b's sign-off run fails on four
  items, all of them small, and each needs a change of the layout:
  recovery at slow, -0.047 ns from the core reset synchronizer to one
  register of TR2's wrapper; hold at fast, -0.006 ns on one path of the
  tree store's load path into TR1's wrapper; axi_clk port skew at slow,
  0.611 ns against at most 0.5 ns (9 of 109 port registers over, the
  latest `u_regs.axil_rdata[29]` at 4.457 ns against a mean of 3.846 ns,
  where the fix stage's own estimate of the mean was 4.186 ns); and clock
  slew at typical, 152 ps against 150 ps at `u_front_end.u_event_fifo.entry[8]`.
  Our targets check fails on decap (5.00% shown, below 5%) and on TR1's
  SRAM clock offset (1.164 ns early against 0.9 +- 0.2 ns).
- DRC with fill and the fill density on the current layout: sign-off's
  DRC check was still running in both runs when the runs were
  stopped, so neither has a verdict.
- The event rule's bounds have little margin. Cases `nesting` and
  `separation` pass at five levels of nesting and frames 512 pix_clk apart,
  but six levels lose one event, and frames 508 pix_clk apart lose one.
  Events lost beyond the bounds are counted, and no committed case checks
  them (`doc/design_review.rst`, cases 22, 23 and 25). The power of the
  pixel phase is not measured (case 31).
- The Liberty revision (`runs/timing_gap.rst`). Sign-off times the standard
  cells with revision 0.1.3 of the kit's Liberty, from the OpenROAD flow's
  platform folder, and the flow with the kit's own revision 0.1.4, which
  reads setup on the worst endpoints 0.11 ns worse on average and up to
  0.27 ns. The flow's extraction now scales capacitance as sign-off does
  (1.12 at slow, 0.88 at fast, resistance nominal).
- The integration notes' clock latencies and cross-domain slacks are
  release 1.0's (full-12 and full-5c), not measured again on the current
  design.
- The floorplan corridor through the tree-store column and registers at the
  SRAM pins are not done.
- Mutants 17, 96, 102 and 104 survive in sign-off's mutants check, which
  does not prove them equivalent itself. `make mutant-proofs` proves all
  four equivalent (run on commit 02f6af8: 17 in 5 s, 96 in 171 s, 102 in
  265 s, 104 in 2 s), each under the conditions written beside it in
  `tests/equiv/prove_mutants.py`, and its self-test fails on four changes at
  the same pins that do alter an output.
