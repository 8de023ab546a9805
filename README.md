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

Status: not signed off. The latest recorded sign-off run is full-4
(`runs/full_pass_4.rst`): `make signoff` from an empty build folder, commits
df44180 to c78267f for the stages to the ECO and an earlier state of
`flow/fill_metal.py` for the finishing stage. Its verdict was SIGNOFF FAIL
with 23 checks passed (recorded in `runs/signoff.csv`). LVS and antennas
are clean; open are setup -0.81 ns on 23 endpoints, recovery -0.19 ns, hold
-0.055 ns at fast, clock slew 379 ps at typical, port skew in func and
mbist, SRAM pin slew and capacitance on the tree store, and 8 DRC markers in
3 of 7 items (Metal2 window density, two fill spacings, NW.b1). Every miss
stands in `signoff/pending` with its figure. On full-4's final netlist the
reset simulation, the scan shift through all eight chains and BIST with a
stuck-at cell in each of the 15 macros pass; the targets check's result on
its finished database was lost (its self-test wrote the same log, fixed
since).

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
(`runs/full_pass_4.rst`).

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| Core clock 120 MHz at slow, 1.08 V, 125 C with OCV | -0.81 ns, 23 endpoints, TNS -8.74 ns in sign-off after the ECO (res_tready into the result queue's count; u_mbist.bist_start into TR4's collar at -0.73 ns); recovery -0.19 ns on 8 endpoints (u_mbist.bist_hold into the result data registers' resets); -1.72 ns at placement | full-4 | open |
| Hold at the fast corner | -0.055 ns at fast in func and mbist (TR4's write data registers into its A_DIN pins); in shift -0.076 ns at slow (axi_rst_n into the AXI reset synchronizer) | full-4 | open |
| Uncertainty 250 ps setup, 50 ps hold | in the constraints of all three modes | ci-place | closed for the constraints |
| Port budgets (pixels 5.0 ns in, AXI4-Lite 8.0 ns, results 3.75 ns) | sdc, constrained and exceptions pass on the routed database | full-1 | closed for the constraints; the port paths' slack is part of the timing row |
| Utilization 52%, outline fixed at RTL freeze | 51.0% at placement on a core of 3,869.76 by 1,288.98 um (die 3,910.08 by 1,334.34 um), full-4; 57.5% on full-3's finished database (cells without fill and decap, plus macros, over core) | full-4, full-3 | closed at placement |
| About 32,000 placed cells | 45,130 at placement with LANES = 4, the lowest accepted | full-4 | open: above the plan, see `runs/trial.rst` |
| Tail under 156,000 core cycles | 85,787 | testbench `workload`, ci-place | closed |
| Scoring within 5% of 262,144 / LANES | 65,557 (ratio 1.0003) | testbench `workload`, ci-place | closed |
| Decap at least 5% of standard-cell area | 5.10%, placed beside the SRAMs before detailed routing | full-4 | closed |
| Spare cells at least 1%, within 150 um | 1,384 cells in 173 groups, 2.18% of instances (global-routing stage) | full-4 | closed |
| Static IR drop 1.6% at measured peak | sign-off's ir check passes (static, the five taps per rail on the centreline) | full-3 | closed before the ECO |
| Zero antenna violations, DRC and LVS clean with fill | antennas 0 nets and LVS clean in sign-off; DRC 3 of 7 items pass: 4 windows of 800 um under 25% Metal2, one M4Fil.b and one M5Fil.b near the die edge, 2 NW.b1 by the bottom macro row (`runs/full_pass_4.rst`) | full-4 | open (DRC) |
| Fill density | Metal1 37.4%, Metal2 39.6%, Metal3 40.1%, Metal4 51.8%, Metal5 55.2% after the project's metal fill; no Activ or GatPoly density item fails; 4 Metal2 windows of 800 um under 25% | full-4 | open |
| SRAM clocks about 0.9 ns ahead of the registers | 11 of 15 within 0.9 +- 0.2 ns at slow with extracted parasitics read through a SPEF on full-3's finished database (`make check-targets`) | full-3 | open |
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
violations, decap and spares, the gate-level runs (sign-off's gatesim), LVS
and antennas (full-4). On full-4's final netlist the four-state reset
simulation, the scan shift through all eight chains and BIST entered in
mid-frame with a stuck-at cell in each of the 15 macros pass, and each
check's self-test fails on its broken input.

Open, with every sign-off miss in `signoff/pending`:

- Timing (full-4): setup -0.81 ns at slow on 23 endpoints, recovery -0.19
  ns, hold -0.055 ns at fast. The clock tree is one cause: on the worst
  register paths the launching register's branch, through a clock gate and
  the tree builder's delay buffers, is up to 0.9 ns later than the capturing
  one's. Another is a 0.75 ns hold delay cell on the stem that res_tready
  shares with the result queue's count; the ECO stage now takes such cells
  out before its repair.
- Clocks (full-4): 379 ps of clock slew at typical on 116 clock pins (limit
  150 ps). The tree builder leaves clock nets of up to 2 mm on one
  sg13g2_buf_16; the clock-tree stage now adds repeaters on them. Port skew
  0.58 ns for core_clk and 0.503 ns for axi_clk against 0.5 ns in func and
  mbist.
- Electrical (full-4): slew on the tree-store macros' A_DIN pins up to 1.72
  ns against 0.60 ns, and capacitance on u_regs.tree_wdata and TR0's A_DOUT.
  The ECO repairs on extracted parasitics and then routes everything again,
  and the new routes are longer than the ones it judged.
- DRC (full-4): 8 markers in 3 of 7 items (Metal2 window density, M4Fil.b,
  M5Fil.b, NW.b1). The two NW.b1 markers' positions match two
  sg13g2_buf_16 clock buffers that full-5's database has in the first row
  over TH's upper edge (y = 215.46 um, 1.44 um above the macro); rows
  closer than 1.0 um are already cut.
- The SRAM clock offset: 11 of 15 SRAMs within 0.9 +- 0.2 ns at slow on
  full-3's finished database with extracted parasitics.
- The placed cell count (45,130 at placement) is above the planned 32,000 at
  the lowest accepted LANES.
- Mutants 18, 95, 101 and 103 change no output port in any of the three
  modes, and 27 and 28 need a faulty macro that the bench does not have; the
  BIST check catches the collar faults behind 27 and 28 in a scratch run of
  the RTL, which does not count in sign-off's mutants check.
