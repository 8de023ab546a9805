# Lyssa-LPD

Lyssa-LPD is the headlamp and taillight pair detector of an automatic
high-beam camera SoC. It classifies every pixel of the ISP's 1920x1280, 30 fps
stream, joins bright pixels into blobs in a single pass, tracks the blobs
from frame to frame, pairs them and scores each pair with 64 boosted trees in
LANES parallel lanes. Accepted pairs leave as 64-bit AXI4-Stream records, and
an AXI4-Lite port sets the frame size and thresholds and loads the trees. It
is hardened as one flat block, `lyssa_lpd`, in IHP SG13G2 at a 120 MHz core
clock with 15 SRAM macros.

![Floorplan of lyssa_lpd without fill, drawn by make floorplan-png from run full-15's ECO database, the repaired design](runs/floorplan_15.png)

Status: not signed off. The RTL was repaired after release 1.0 (section
Current design), and its first layout, run full-15 (`runs/full_pass_15.rst`),
`make signoff` from an empty build folder at commit 2c3aa97, stopped in its
fix stage. It reached the timing ECO's database (59,203 cells, no routing
violations, setup -1.01 ns, TNS -21.3 ns and hold -0.02 ns on the fix
stage's extraction, the flow's estimate), from which the picture above is
drawn. The fix stage's first round made a new clock branch that the
incremental global route left without guides (`clock_shift_net_24`), and
three repairs tried on it did not mend it, so the fix stage, the finishing
stage, the views and the sign-off run are still to come. The function checks
of the current RTL pass (bench 17 of 17 items in 12 runs, coverage and
mutants, in CI on a clean clone of commit 4c05161).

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

Figures name their run in `runs/runs.rst`. Rows that name full-12 or
full-13 are release 1.0's figures, not yet measured on the current design,
and are closed for release 1.0 only. `bench` is the sign-off bench, coverage
and mutants run of CI on a clean clone of commit 4c05161, the current RTL.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 120 MHz at slow, 1.08 V, 125 C with OCV | release 1.0: setup +0.021 ns; current design: -1.01 ns, TNS -21.3 ns on the ECO database before the fix stage (flow's estimate) | full-13; full-15 | open |
| Hold at the fast corner | release 1.0: +0.043 ns at fast; current design: -0.02 ns on the ECO database (flow's estimate) | full-13; full-15 | open |
| Uncertainty 250 ps setup, 50 ps hold | in the constraints of all three modes | ci-place | closed for the constraints |
| Port budgets (pixels 5.0 ns in, AXI4-Lite 8.0 ns, results 3.75 ns) | in the constraints; sdc, constrained and exceptions passed for release 1.0 | full-12 | closed for the constraints |
| Utilization 52%, outline fixed at RTL freeze | 51.7% at placement; die 5,217,376 um2 against at most 5,217,400 um2 | full-15 | closed |
| Planned size (first estimate about 32,000 placed cells) | 46,023 at placement, 59,203 on the ECO database, under the ceiling of 64,000 | full-15 | open until the finished database |
| Tail under 156,000 core cycles | 85,785 | bench | closed |
| Scoring within 5% of 262,144 / LANES | 65,557 (ratio 1.0003) | bench | closed |
| Decap at least 5% of standard-cell area | release 1.0: 5.02% | full-13 | open for the current design |
| Spare cells at least 1%, within 150 um | release 1.0: 1,384 cells in 173 groups, 2.36%, farthest 140.8 um | full-12 | open for the current design |
| Static IR drop at most 2% at 1.25 times peak | release 1.0: 1.20% on VSS at 68.9 mW, which was the mean over the whole tail, not over the lanes' busy interval | full-13 | open: not yet measured over the new window |
| Zero antenna violations, DRC and LVS clean with fill | release 1.0: pass | full-13 | open for the current design |
| Fill density | release 1.0: pass | full-12 | open for the current design |
| SRAM clocks about 0.9 ns ahead of the registers | release 1.0: 15 of 15 within 0.9 +- 0.2 ns | full-12 | open for the current design |
| Clock slew and port skew | release 1.0: pass, core_clk 0.459 ns in func | full-13 | open for the current design |
| Slew, capacitance and fanout | release 1.0: no pin over | full-13 | open for the current design |
| Scan shift through all eight chains on the final netlist | release 1.0: 8 chains, 1,402 and 1,403 flops | full-12 | open for the current design (8 chains of 1,408 and 1,409 flops stitched in full-15) |
| BIST on the final netlist | release 1.0: 5,133 core cycles to mbist_done, a stuck-at cell found in each macro | full-12 | open for the current design |
| Four-state reset simulation | release 1.0: 21 control bits known 233 core cycles after reset | full-12 | open for the current design |
| Testbench passes on RTL and netlists | RTL: 12 of 12 runs, 17 of 17 items; netlists not yet run | bench | open for the netlists |
| Mutants | 29 of 30 overall, 17 of 20 in control logic; the four survivors proved equivalent by `make mutant-proofs` | bench | closed |
| Coverage 90% lines and branches | 98.9% of lines, 96.4% of branches | bench | closed |
| Hand-off views read back | release 1.0: pass | full-12 | open for the current design |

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

Closed for the current design: the specification (`doc/plan.rst`,
`doc/interface.rst`), the design review table (`doc/design_review.rst`,
three reviews), the RTL of every unit at commit 2c3aa97, the reference model
and twenty-one testbench cases in twelve runs, which pass on the RTL,
mutants, coverage, the constraints of the three modes and the fixed
outline.

Open:

- The layout of the current design. full-15 stopped in its fix stage on a
  new clock branch without a global route (`clock_shift_net_24`), which
  three tries did not mend (`runs/full_pass_15.rst`), so it has no sign-off
  verdict. Every layout, timing, power and
  physical figure in the table above that names full-12 or full-13 is
  release 1.0's and must be measured again on full-15's database, with
  the gate-level bench, scan, BIST and reset simulations on its netlist.
- Peak power and IR drop over the new window. Sign-off now takes power over
  the workload's lanes-busy interval (`bench_score_start_ns` to
  `bench_score_end_ns`, 391,118 to 937,470 ns). Release 1.0's 68.9 mW was the
  mean over the whole tail, of which 23.6% has the lanes idle, so its current
  figures for the chip's grid (`doc/integration.rst`, Power) are low. They
  are restated from the new layout's sign-off run.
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
- The integration notes' latency, cross-domain and scan figures are
  release 1.0's (full-12, full-10 and full-5c).
- The floorplan corridor through the tree-store column and registers at the
  SRAM pins are not done.
- Mutants 17, 96, 102 and 104 survive in sign-off's mutants check, which
  does not prove them equivalent itself. `make mutant-proofs` proves all
  four equivalent (run on commit 02f6af8: 17 in 5 s, 96 in 171 s, 102 in
  265 s, 104 in 2 s), each under the conditions written beside it in
  `tests/equiv/prove_mutants.py`, and its self-test fails on four changes at
  the same pins that do alter an output.
