# Lyssa-LPD

Lyssa-LPD is the headlamp and taillight pair detector of an automatic
high-beam camera SoC. It classifies every pixel of the ISP's 1920x1280, 30 fps
stream, joins bright pixels into blobs in a single pass, tracks the blobs
from frame to frame, pairs them and scores each pair with 64 boosted trees in
LANES parallel lanes. Accepted pairs leave as 64-bit AXI4-Stream records, and
an AXI4-Lite port sets the frame size and thresholds and loads the trees. It
is hardened as one flat block, `lyssa_lpd`, in IHP SG13G2 at a 120 MHz core
clock with 15 SRAM macros.

![Layout after global routing of the fifth pass, run full-5](runs/full_pass_5.png)

Status: not signed off. The latest recorded sign-off run is full-5c
(`runs/full_pass_5.rst`): commit 75daeb5's ECO, finishing stage and whole
sign-off on full-5's routed database (full-5 is `make signoff` from an empty
build folder, commit 3546c41 to detailed routing). Its verdict was SIGNOFF
OPEN with 25 checks passed (recorded in `runs/signoff.csv`), every miss
under a row of `signoff/pending` with its figure. LVS, antennas, IR drop
(1.30%) and every density item pass. Open: setup -1.05 ns on 43 endpoints,
recovery -0.52 ns, hold and removal in shift (-0.24 and -0.25 ns, on
axi_rst_n's paths), clock slew 210 ps at typical (379 ps in full-4), port
skew, slew and capacitance on 26 and 29 pins, and 2 NW.b1 DRC markers. On
full-5c's final netlist the reset simulation, the scan shift through all
eight chains and BIST with a stuck-at cell in each of the 15 macros pass;
the targets check fails on the SRAM clock offset of 5 of 15 macros.

The RTL is frozen (the RTL of commit 5146dcd) and the outline is fixed at
3,869.76 by 1,288.98 um of core for 52% utilization at placement: at
detailed placement the frozen design's cells take 1,063,707 um2 and the
macros 1,529,994 um2, so 52% needs 2,593,701 / 0.52 = 4,987,887 um2, about
3,868 by 1,289 um at 3:1, set as 3,870 by 1,290 um and made 3,869.76 by
1,288.98 um (52.0%) by the row and site grid, in a die of 3,910.08 by
1,334.34 um (`doc/plan.rst`, floorplan section). The first
three passes (`runs/full_pass_1.rst` to `runs/full_pass_3.rst`) made the
tree-store column route and brought the design to a clean detailed route.

## Targets and results

Figures name their run in `runs/runs.rst`. `ci-place` is the clean-clone CI
run of commit 38717a9; `full-1` is the first full pass, run on the working
trees of commits d94a813 to dcde819 with the frozen RTL (see
`runs/full_pass_1.rst` for what each stage ran with); `full-2a` to `full-2c`
are the second pass (commit 4ac9519 and the working tree of the commit that
records them in `runs/full_pass_2.rst`); `full-3` is the third pass, commit
83879f8 to detailed routing and aa8d467's finishing stage and constraints for
the GDS and the sign-off run (`runs/full_pass_3.rst`). Own checks on full-3
ran on its finished database before the ECO. `full-4` is the first `make
signoff` from an empty build folder, commits df44180 to c78267f
(`runs/full_pass_4.rst`). `full-5` is the second, commit 3546c41 to
detailed routing and 8f56a7b for the ECO, finishing and sign-off
(`runs/full_pass_5.rst`); `full-5b` is a partial sign-off run on the ECO of
commit fff7832, run on full-5's routed database; `full-5c` is commit
75daeb5's ECO, finishing stage and whole sign-off on full-5's routed
database.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 120 MHz at slow, 1.08 V, 125 C with OCV | -1.05 ns, 43 endpoints, TNS -7.15 ns in sign-off after the ECO (TR3's collar count); recovery -0.52 ns on 23 endpoints (u_mbist.bist_hold into the result data registers' resets); -1.72 ns at placement; full-5, before the ECO's fix for new nets: -0.95 ns on 13 endpoints | full-5c | open |
| Hold at the fast corner | met in func and mbist (+0.007 ns at fast); in shift -0.24 ns at slow on axi_rst_n into the AXI reset synchronizer, and removal -0.25 ns at fast on axi_rst_n into u_regs.tree_wdata's resets | full-5c | open (shift) |
| Uncertainty 250 ps setup, 50 ps hold | in the constraints of all three modes | ci-place | closed for the constraints |
| Port budgets (pixels 5.0 ns in, AXI4-Lite 8.0 ns, results 3.75 ns) | sdc, constrained and exceptions pass on the routed database | full-1 | closed for the constraints; the port paths' slack is part of the timing row |
| Utilization 52%, outline fixed at RTL freeze | 51.0% at placement on a core of 3,869.76 by 1,288.98 um (die 3,910.08 by 1,334.34 um); 58.2% on the finished database (cells without fill and decap, plus macros, over core) | full-5c | closed at placement |
| About 32,000 placed cells | 45,130 at placement with LANES = 4, the lowest accepted; 57,212 on the finished database (ceiling 64,000 passes) | full-5c | open: above the plan, see `runs/trial.rst` |
| Tail under 156,000 core cycles | 85,787 | testbench `workload`, ci-place | closed |
| Scoring within 5% of 262,144 / LANES | 65,557 (ratio 1.0003) | testbench `workload`, ci-place | closed |
| Decap at least 5% of standard-cell area | 5.10% when placed beside the SRAMs before detailed routing, 5.01% of the finished database's standard-cell area | full-5c | closed |
| Spare cells at least 1%, within 150 um | 1,384 cells in 173 complete groups, 2.42% of the finished database's instances, farthest cell 141.0 um | full-5c | closed |
| Static IR drop 1.6% at measured peak | 1.30% in sign-off's ir check (static, the five taps per rail on the centreline) | full-5c | closed |
| Zero antenna violations, DRC and LVS clean with fill | antennas 0 nets and LVS 15 of 15 in sign-off; DRC 3 of 4 items pass: 2 NW.b1 by TH's upper edge | full-5c | open (DRC) |
| Fill density | every density item of sign-off's drc passes (global and 800 um windows) and no fill spacing item fails; Metal1 38.8%, Metal2 41.8%, Metal3 41.9%, Metal4 50.7%, Metal5 52.1%, Activ 36.9%, GatPoly 24.4% | full-5c | closed |
| SRAM clocks about 0.9 ns ahead of the registers | 10 of 15 within 0.9 +- 0.2 ns at slow with extracted parasitics on the finished database (`make check-targets`); DS0, DS2, RL0, TH and TR4 0.47 to 0.69 ns | full-5c | open |
| Testbench passes on RTL | 12 of 12 cases, 17 of 17 items | full-5 | closed |
| Mutants | 90% overall, 85% in control logic (sign-off's mutants check) | full-5 | closed |
| Coverage 90% lines and branches | 98.8% lines, 96.0% branches | full-5 | closed |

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
violations, decap and spares, the gate-level runs (sign-off's gatesim), LVS,
antennas, static IR drop and fill density (full-5c). On full-5c's final
netlist the four-state reset simulation, the scan shift through all eight
chains and BIST entered in mid-frame with a stuck-at cell in each of the 15
macros pass, and each check's self-test fails on its broken input (the
reset self-test after commit 4f36317).

Open, with every sign-off miss in `signoff/pending`:

- Timing (full-5c): setup -1.05 ns at slow on 43 endpoints (TR3's collar
  count, single-strength gates on long nets in the tree-store channel),
  recovery -0.52 ns on u_mbist.bist_hold's resets, and in shift hold -0.24
  ns and removal -0.25 ns on axi_rst_n's paths. The clock tree is another
  cause: on register paths through clock gates the launching branch,
  through the tree builder's delay buffers, is up to 0.9 ns later than the
  capturing one.
- Clocks (full-5c): clock slew 210 ps at typical on 36 pins (limit 150 ps),
  on clock nets across the tree-store column, where no repeater can stand.
  Port skew: axi_clk 1.14 ns against 0.5 ns at slow, because the
  clock-tree repeaters lengthen the register file's gated branches and
  nothing balances them again (0.503 ns in full-4, without repeaters);
  core_clk 0.62 ns.
- Electrical (full-5c): 26 pins over slew and 29 over capacitance at slow,
  and two of TR4's A_DIN pins at typical, on long nets across and along the
  tree-store column, which the ECO routes again after its repair. The
  ECO's new nets now get estimates (commit fff7832); in full-5 its
  sg13g2_buf_1 repeaters left 101 and 33.
- DRC (full-5c): 2 NW.b1 markers where sg13g2_buf_16 clock buffers stand in
  the first row over TH's upper edge (y = 215.46 um, 1.44 um above the
  macro, whose NWell runs along that edge). Cutting the rows within about
  3 um of the macros, instead of 1 um, would keep cells' NWell clear of
  it; not yet done. The fill spacing markers of full-5 are gone.
- The SRAM clock offset: 10 of 15 SRAMs within 0.9 +- 0.2 ns at slow on
  full-5c's finished database with extracted parasitics.
- The placed cell count (45,130 at placement) is above the planned 32,000 at
  the lowest accepted LANES.
- Mutants 18, 95, 101 and 103 change no output port in any of the three
  modes, and 27 and 28 need a faulty macro that the bench does not have; the
  BIST check catches the collar faults behind 27 and 28 in a scratch run of
  the RTL, which does not count in sign-off's mutants check.
