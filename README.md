# Lyssa-LPD

Lyssa-LPD is the headlamp and taillight pair detector of an automatic
high-beam camera SoC. It classifies every pixel of the ISP's 1920x1280, 30 fps
stream, joins bright pixels into blobs in a single pass, tracks the blobs
from frame to frame, pairs them and scores each pair with 64 boosted trees in
LANES parallel lanes. Accepted pairs leave as 64-bit AXI4-Stream records, and
an AXI4-Lite port sets the frame size and thresholds and loads the trees. It
is hardened as one flat block, `lyssa_lpd`, in IHP SG13G2 at a 120 MHz core
clock with 15 SRAM macros.

![Floorplan of lyssa_lpd, drawn by make floorplan-png from run full-24's clock tree database, the RTL of commit 9d16042](runs/floorplan_24.png)

Status: not signed off. `make signoff` on a clean checkout of commit
d980653 failed sign-off on setup, 0.327 ns short in func and mbist at 148
endpoints on the paths from the event FIFO to the lookup's clock gates, and
on core_clk's port skew, 0.503 ns before the mean in func and mbist at an
MT collar register and 1.528 ns after it in shift at DS4's nine read
address registers (that run's sign-off figures; `runs/full_pass_24.rst`).
The current RTL (commit 9d16042, section Current design) registers the
event FIFO's head, which takes the FIFO's read multiplexer off those paths,
and the clock tree and fix stages now hang late clock gates above
registers reset from the ports, move early port registers later and put
DS4's SRAM clock buffer back beside its pins. The current RTL has no
finished layout. Its run full-24, with the flow of commit dc299e4, read
setup at -0.51 ns (TNS -6.5 ns) after the clock tree, against -1.12 ns
(TNS -114.3 ns) for d980653's RTL, routed with no violations and no
antenna left, and then failed in its ECO stage: the ECO's global routing
left 593 gcells over, and its repair had left -2.37 ns on the result
queue's routed output paths. Both came from global routes that left the
strip east of the tree store's macros and went round them, up to 1.8 mm
for nets whose pins lie within 0.6 mm (`runs/full_pass_25.rst`). Commit
4aace05 lowers the reserve of the vertical layers in the global route and
ECO stages, which on full-24's repaired database left no such detour;
run full-25 took it from full-24's clock tree database through detailed
routing (setup -0.92 ns after its global route stage, against -1.54 ns) and
was stopped in its ECO stage unfinished.

Run full-19 (`runs/full_pass_19.rst`) laid out the RTL of commit 588e5c1,
before the shortcut words; its sign-off run did not end, and its checks that
had ended failed setup (-0.922 ns) and core_clk's port skew in shift
(1.742 ns).

The last complete sign-off run is run full-17's (`runs/full_pass_17.rst`),
on the RTL of commit 47024ba, before the shortcuts: SIGNOFF FAIL on
core_clk's port skew (1.638 ns against at most 0.5 ns), one clock pin at
229.7 ps of slew at typical, two clock pins over the fanout limit, hold at
fast (-0.012 ns) and removal in shift (-0.088 ns), with setup, DRC with
fill, LVS, power (80.5 mW) and IR drop (1.42%) passing. The function checks
of the current RTL pass (bench 17 of 17 items in 12 runs, coverage and
mutants).

The last layout of the RTL before the eight-entry lookup is run full-16
(`runs/full_pass_16.rst`, commit 36e309a), which failed sign-off on one
item, core_clk's port skew in shift (1.499 ns at `u_mbist.bist_start`).

What changed in this round: the labeler no longer loses events when blobs
finish quickly, when pix_clk drifts against core_clk or when runs lie under
bridged arches, also where each gap of a comb brings a set of its own, a
frame that cuts
an accepted frame short is discarded, a frame's first pixel right after an
acceptance no longer takes a busy bank, the OKAY answer of release 1.1 is
in the RTL, sign-off's power window is the interval in which every lane is
busy, and the interface and plan state fifteen more rules that
verification needs, with a third review of the changed parts
(`doc/design_review.rst`, cases 21 to 31).

The outline is fixed at 3,869.76 by 1,288.98 um of core for 52% utilization
at placement, in a die of 3,910.08 by 1,334.34 um (5,217,376 um2, within the
specification's 5,217,400 um2), from the measured area of release 1.0
(`doc/plan.rst`, floorplan section). By the detailed placement stage's
count, which leaves out tie cells, the RTL of commit 588e5c1 places at 52.9% (runs full-18 and
full-19) and the current RTL at 53.2% (run full-22); by the floorplan
check's count, 54.0% and 54.4%.

## Current design

The RTL of commit 9d16042 is release 1.0's RTL (commit 5146dcd) with these
changes:

- The tracker turns finished blobs into records in two three-cycle stages
  of restoring division steps and takes a blob every third core cycle, as
  fast as the labeler hands them over. Release 1.0 held the labeler for 13
  cycles a record, so blobs that finished faster filled the event FIFO and
  events were dropped (about 14 to 600 on a frame of noise or a tight
  lattice of lamps at the ISP's timing). No event is lost now when every
  line has at least 8 idle pix_clk cycles, frames are 512 pix_clk apart and
  U-shaped blobs nest at most five deep (`doc/plan.rst`, Labeling).
- The labeler looks eight previous runs ahead instead of four, so a lookup
  that takes two merge-table reads (a previous set already mapped to the
  current line) is done before the labeler reaches it at any phase of
  pix_clk against core_clk. With four, lines of one-pixel runs under one
  run lost events when pix_clk drifted against core_clk (case `teeth` at
  12.55 ns).
- The lookup keeps four shortcuts, each from the first word that a walk of
  two or more steps went to from its run's slot, to the root where the walk
  ended. A run whose slot is such a word starts at that root, and a read
  that steps to one goes on from its root, so the runs under bridged arches
  take about two merge-table reads each instead of one for each arch, also
  when each gap of a comb brings a set of its own. Without shortcuts,
  one-pixel teeth under two arches lost 163 events at a pix_clk of 12.5 ns
  (case `arches`). With shortcuts keyed by a run's own slot (commit
  588e5c1), legs under a bar in every gap of a comb inside two arches lost
  143 (case `combs`).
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
- The event FIFO's head comes from a register that holds the entry at the
  read pointer, loaded with the entry that each cycle's push and pop leave
  there, so the head is the same in every cycle as before and the labeler's
  event decision starts at a register. Before it, 1.8 ns of the 8.33 ns
  period went to the read pointer's fan-out and the FIFO's read
  multiplexer on the paths that missed setup (`runs/full_pass_24.rst`).

Cases `noise`, `lattice`, `nesting`, `separation`, `shortend`, `bankrace`,
`teeth`, `arches`, `combs` and `unmapped` cover the changes, and the first
four, `teeth`, `arches` and `combs` run at a pix_clk of 12.5 ns and again of
12.55 ns. `teeth` fails at 12.55 ns on the RTL with four entries, `arches`
at both periods on the RTL without shortcuts, and `combs` at both on the
RTL of commit 588e5c1. `noise`, `lattice`, `shortend`, `bankrace`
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

Figures name their run in `runs/runs.rst`. full-17 is the layout of the RTL
before the shortcuts (commit 47024ba) from an empty build folder through
three fix passes, with its sign-off run and our own checks on its final
database. Its rows are closed or open for that layout only, since no
finished layout of the current RTL exists. full-18 and full-19 are layouts
of the RTL of commit 588e5c1; full-19's rows give the checks of its sign-off
run that had ended. d980653 is the sign-off report of `make signoff` on a
clean checkout of that commit (`runs/full_pass_24.rst`), full-22 to full-24
are layouts of the current RTL that had not ended, and `bench` is sign-off's
bench, coverage and mutants checks in CI on commit b453da4 (the current
RTL).

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 120 MHz at slow, 1.08 V, 125 C with OCV | full-17: setup and recovery met in every mode and corner (setup slack +0.096 ns). d980653's layout: setup missed by 0.327 ns in func and mbist at 148 endpoints, from the event FIFO to the lookup's clock gates. Current RTL: -0.51 ns after the clock tree, -2.37 ns after the ECO's repair on the detailed routes (full-24, which failed in its ECO), no sign-off | full-17, d980653, full-24 | open |
| Hold at the fast corner | full-19: hold and removal met in every mode at both corners (slack check, 61 of 63 items, the two misses being setup); full-17 missed hold by 0.012 ns and removal in shift by 0.088 ns | full-19 | closed for full-19 |
| Uncertainty 250 ps setup, 50 ps hold | in the constraints of all three modes | ci-place | closed for the constraints |
| Port budgets (pixels 5.0 ns in, AXI4-Lite 8.0 ns, results 3.75 ns) | in the constraints; sdc, constrained and exceptions checks pass | full-17 | closed for the constraints |
| Utilization 52%, outline fixed at RTL freeze | current RTL: 54.4% at placement by the floorplan check (53.2% by the flow's count, run full-22), 0.4 points over the check's 2.0, listed in `signoff/pending`; RTL of commit 588e5c1: 54.0% (52.9% by the flow, full-19); die 5,217,376 um2 against at most 5,217,400 um2 | ci-place, full-22, full-19 | open |
| Planned size (first estimate about 32,000 placed cells) | current RTL: 51,349 at placement, 62,567 after global routing and 63,381 with the detailed routing stage's diodes (full-24), no final database; RTL of commit 588e5c1: 50,059 at placement, 61,208 after global routing and 63,958 after the last fix pass, without fill, decap, tap and tie cells (full-19); before the shortcuts 63,252 on the final database (full-17). Our targets check holds the final count to 64,000, twice the first estimate; sign-off's size check counts 39,957 logic cells against at most 96,000 (full-17) | full-24, full-19, full-17 | open for the current RTL |
| Tail under 156,000 core cycles | 85,785 | bench | closed |
| Scoring within 5% of 262,144 / LANES | 65,557 (ratio 1.0003) | bench | closed |
| Decap at least 5% of standard-cell area | 76,092 um2, 5.10% | full-17 | closed |
| Spare cells at least 1%, within 150 um | 1,384 cells, 2.19%, farthest 141.5 um, 173 complete groups (the targets check of commit cdf33cc on full-17's final database) | full-17 | closed |
| Static IR drop at most 2% at 1.25 times peak | 1.42% on VSS and 1.26% on VDD at 80.5 mW, the lanes-busy peak (at most 1.6% at peak) | full-17 | closed |
| Zero antenna violations, DRC and LVS clean with fill | antennas, DRC with fill (3 of 3 items, 3,925 s) and LVS (15 of 15) pass | full-17 | closed |
| Fill density | within the kit's density rules (sign-off's DRC, which runs the kit's density deck) | full-17 | closed |
| SRAM clocks about 0.9 ns ahead of the registers | full-19: 14 of 15 within 0.9 +- 0.2 ns at slow (0.760 to 0.967 ns early, RL0 0.921 ns after the fix stage moved its tap); DS4 0.614 ns early, no better tap within reach. Current RTL: DS4 0.519 ns early after the clock tree (full-24), its buffer 370 um from its pins, which the fix stage now moves back; not yet run. full-17: TR2 and TR3 out | full-19, full-24 | open |
| Clock slew and port skew | d980653's layout: core_clk's port skew 0.503 ns in func and mbist at one of 82 port registers (against 0.5) and 1.528 ns in shift at 9 of 5,700 registers reset from the ports (against 1.2). full-19: clock slew and port skew in func and mbist pass, shift 1.742 ns. full-17: port skew 1.638 ns in func, slew 229.7 ps | d980653, full-19 | open |
| Slew, capacitance and fanout | full-19: pass (electrical, 28 of 28 items); full-17 had fanout 11 and 9 at two clock buffers | full-19 | closed for full-19 |
| Scan shift through all eight chains on the final netlist | 8 chains of 1,440 and 1,441 flops shifted at 25 MHz through the final netlist | full-17 | closed |
| BIST on the final netlist | 5,133 core cycles to mbist_done, a stuck-at cell found in each of the 15 macros | full-17 | closed |
| Four-state reset simulation | 21 control bits known 233 core cycles after reset, on the RTL and the final netlist | full-17 | closed |
| Testbench passes on RTL and netlists | RTL: 17 of 17 items on commit b453da4; gate-level simulations in sign-off (gatesim, 24 of 24) pass on full-17's netlist, not yet run on a netlist of the current RTL | bench, full-17 | open for the current netlist |
| Mutants | 28 of 30 overall, 17 of 20 in control logic on commit b453da4, the same survivors as on commit 5e91a16; survivors 17, 96, 102 and 104 proved equivalent by `make mutant-proofs` on commit 5e91a16 (not run again on the current RTL, whose change since lies in the front end's FIFO, in none of their files), survivor 26 (the step count of a walk whose first step jumps held at one) neither caught nor proved | bench | open |
| Coverage 90% lines and branches | 99.0% of lines and 96.6% of branches (coverage check, 3 of 3 items) | bench | closed |
| Hand-off views read back | pass: netlist, LEF, GDS, the three SPEF files and the Liberty models against the block at each corner | full-17 | closed |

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
self-test. It took about 17 min on a clean clone of commit b453da4, at low
priority beside a layout run.

The full flow and sign-off:

    make signoff

It builds every stage from synthesis to the filled GDS (`make synth floorplan
pdn global-place place scan cts global-route detail-route eco fix fix-last
fix-hold final`,
outputs in `build/flow/`) and the hand-off views (`make views`), runs
`signoff run signoff/lyssa_lpd.toml` with `--record`, and then the own checks
and their self-tests (`make checks checks-selftest`): scan shift through all
eight chains, the four-state reset simulation, BIST entered in mid-frame, the
targets that sign-off does not measure (cell count, decap, spares, the SRAM
clock offset), the floorplan check at placement and the views' read-back
check. It takes hours. A stage runs again only when the content of its
inputs changes. `make mutant-proofs` runs the mutant equivalence proofs
outside CI (about 4 minutes). `make crossing-slack` reports the worst setup
and hold slack between core_clk and axi_clk at slow and fast on the final
database with the views' parasitics, for the integration notes. `LANES`, `THREADS` (4), `ROUTE_THREADS` (14,
for detailed routing, the ECO and the fix stages) and the core size are make variables, and a layout repeats
exactly only at the same thread counts.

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
three reviews), the RTL of every unit at commit 9d16042, the reference
model and twenty-four testbench cases in twelve runs, which pass on the
RTL, coverage, the constraints of the three modes and the die area. On
full-17's layout of the RTL before the shortcuts: setup and recovery in
every mode, DRC with fill, LVS, antennas, power and IR drop, the gate-level
simulations, scan, BIST, the reset simulation, decap, spares, the cell
count and 13 of the 15 SRAM clock offsets. On full-19's layout of the RTL
of commit 588e5c1, full-17's other misses pass: hold at fast and removal
in shift (the hold pass's delay cells on the five registers that the shift
check found), port skew in func and mbist and the clock slew (the ECO
keeps the routes of untouched clock nets; full-17's ECO had routed three
leaf nets 3.2 to 4.3 mm for 540 to 570 um apart), and fanout (at most 8
loads on the fix stage's clock buffers), with antennas, equivalence, the
gate-level simulations, scan, BIST, the reset simulation, the cell count,
decap, spares and 14 of the 15 SRAM clock offsets.

Open:

- Utilization. The shortcut words add 15,042 um2 of cells at placement and
  the event FIFO's head register 3,316 um2 at synthesis, which takes the
  floorplan check's count from 54.0% of the core to 54.4% against 52% +-
  2.0 points in the outline fixed at RTL freeze. The item
  stands in `signoff/pending`, where the floorplan check reads it as open
  (and fails should it be met while listed).
- A layout of the current RTL through sign-off. full-24 (flow of commit
  dc299e4) failed in its ECO stage on global routing overflow (593 gcells
  over after 65 extra rounds, with the clock routes kept), after a setup
  repair that left -2.37 ns at the result queue's output registers. Both
  come from global routes of the strip east of the tree store that go
  round its macros (a clock repeater net of 220 um with 1.42 ns, a data
  net of 320 um with 552 fF); commit 4aace05 gives Metal2 and Metal4 less
  reserve in global routing; run full-25 with it routed in detail with no
  violations, 131 nets over 500 um of detour against 221 and one antenna
  net left, and was stopped in its ECO stage unfinished
  (`runs/full_pass_25.rst`).
  The layout
  of commit d980653 failed sign-off on setup (-0.327 ns, from the event
  FIFO to the lookup's clock gates) and on core_clk's port skew (0.503 ns
  in func and mbist at `u_labeler.u_mt.u_collar.count[2]`, 1.528 ns in
  shift at DS4's read address registers). The head register, the clock
  tree stage's late shift gates, the fix stage's early port registers and
  late gates, and DS4's buffer move are the changes for these items
  (`runs/full_pass_24.rst`); none has been judged by sign-off yet. The
  global route stage now routes every net again after its repair and
  leaves antennas to the detailed routing stage, after its incremental
  updates stalled in full-22 and full-23.
- full-19's sign-off (`runs/full_pass_19.rst`) did not end: setup
  (-0.922 ns) and core_clk's port skew in shift (1.742 ns) failed; DRC,
  LVS, power and IR drop had not ended.
- Mutant 26 survives: the step count of a walk whose first read steps to a
  shortcut's word is held at one, so the walk records nothing when it ends
  at that shortcut's root. That record would only renew the shortcut it
  used, unless the shortcut was replaced during the walk's last read, so
  the mutant can cost reads but changes no result by itself. No bench run
  catches it, and it is not equivalent, so it has no proof. Mutants 17, 96, 102 and 104 survive too, and `make
  mutant-proofs` proves all four equivalent under the conditions written
  beside them in `tests/equiv/prove_mutants.py`.
- The cell count. full-19's final database has 63,958 cells by our
  targets check, against its 64,000. The current RTL's layout has 62,567
  after global routing (full-24; full-19 had 61,208 there) and 63,381 with
  its detailed routing stage's 814 diodes, and its ECO added 2,351 cells
  before it failed, so the ceiling will likely not hold
  (sign-off's own size check counts logic cells against 96,000). The clock tree's 758 dummy loads and 6,842
  delay cells for hold were the largest groups besides the logic in
  full-18.
- The event rule's bounds have little margin. Cases `nesting` and
  `separation` pass at five levels of nesting and frames 512 pix_clk apart,
  but six levels lose events, and frames 508 pix_clk apart lose one.
  Events lost beyond the bounds are counted, and no committed case checks
  them (`doc/design_review.rst`, cases 22, 23 and 25). The power of the
  pixel phase is not measured (case 31). The bench's `+pix_jitter_ps` runs
  (teeth, noise, lattice, nesting, separation and arches with 300 or 600 ps
  of jitter, passing) were made by hand before the shortcut words and are
  not among its twelve runs.
- The bench's runs took 41 s in all in CI on commit b453da4, over the 40 s
  that sign-off notes as its budget (`combs` adds about 7 s to two runs),
  which makes gate-level simulation and the mutants check slower.
- The Liberty revision (`runs/timing_gap.rst`). Sign-off times the standard
  cells with revision 0.1.3 of the kit's Liberty, from the OpenROAD flow's
  platform folder, and the flow with the kit's own revision 0.1.4, which
  reads setup on the worst endpoints 0.11 ns worse on average and up to
  0.27 ns. The flow's extraction scales capacitance as sign-off does (1.12
  at slow, 0.88 at fast, resistance nominal).
- The integration notes give full-17's clock latencies, cross-domain slacks
  and power, which belong to the RTL before the shortcuts: axi_clk may come
  at most 0.05 ns before and 0.09 ns after core_clk at the block's pins.
- The floorplan corridor through the tree-store column and registers at the
  SRAM pins are not done.
