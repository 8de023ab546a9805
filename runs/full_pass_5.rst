Fifth full pass: repeaters on long clock nets
============================================

Run ``full-5`` is ``make signoff THREADS=8 ROUTE_THREADS=8
SIGNOFF_OUT=build/signoff/full5`` from an empty build folder. Synthesis to
detailed routing ran on the working tree that commit 3546c41 records (the
clock-tree repeaters and their settings); the ECO stage failed once on the
first form of its hold-buffer removal (commit 930f7e8, ``GRT-0703``) and ran
again, with the rest of the flow, on commit 8f56a7b's ``flow/eco.tcl``
(removal before incremental global routing). The figures come from the
stages' logs in ``build/flow/`` and from the sign-off run's report.

What changed since full-4
-------------------------

* Clock-tree repeaters (``flow/cts.tcl``, settings ``clock_repeat_*``):
  after the tree builder, every clock net with a pin slower than 0.18 ns at
  slow (placement estimate) gets its loads grouped within 200 um and a chain
  of sg13g2_buf_16 every 400 um toward each group; a net driven by a clock
  gate or a smaller buffer first gets one beside its driver. Four rounds,
  legalized after each, since repeaters over the tree-store column move to
  its sides.
* The ECO takes out hold buffers whose output misses setup before its
  repair, and its hold repair keeps twice ``eco_hold_margin`` (0.1 ns).

Why the clock nets were long
----------------------------

On this run's scan database, the tree builder alone left 750 clock nets
longer than 250 um in half-perimeter, up to 1,805 um
(``clknet_4_13__leaf_core_clk_regs``: one sg13g2_buf_16 at (2,680, 588) um
driving leaf buffers at (3,579, 1,300) um). The tree builder places its leaf
buffers by their sinks and puts repeaters only on its own branches. Its
options did not change that in a scratch run: ``-distance_between_buffers``
200 and 100 and ``-branching_point_buffers_distance`` left 199 to 214 clock
pins over 0.3 ns at slow (208 without), worst 1.40 to 1.56 ns.

With the repeaters (placement estimates, slow, before the SRAM taps)::

    long clock nets, round 0: 175 nets with a clock pin over 0.18 ns at slow
    long clock nets, round 1: 87 ...  round 2: 40 ...  round 3: 39
    long clock nets: 609 repeaters added
    clock pins over 0.3 ns: 0 of 16,089 (208 of 15,480 without), worst 0.27 ns (1.38 ns)

The remaining nets cross the tree-store column, where no repeater can
stand: about 830 um of wire with one buffer at each side.

Stages
------

::

    placement          WNS -1.72 ns, TNS -24.04 ns, 45,130 cells, 51.0% (as full-4)
    scan               11,222 flops in 8 chains, 4 lockup latches
    clock tree         WNS -1.50 ns, TNS -3.19 ns, hold +0.05 ns, 53,368 cells
                       (full-4: -0.75 ns, -1.05 ns); worst res_tready into
                       u_result_out.queue_count[2], through a 0.75 ns hold delay cell
    global routing     no overflow, 6,199,783 um; spares 173 groups, 1,384 cells,
                       2.17%, no cell beyond 150 um; decap 5.10%;
                       WNS -0.84 ns, TNS -25.81 ns after repair; antennas 306 nets -> 0
    detailed routing   0 violations; antennas 22 nets -> 0 in two rounds
    ECO                before: WNS -1.06 ns, hold -0.19 ns, TNS -7.24 ns (extracted);
                       15 hold buffers removed, setup repair to +0.023 ns,
                       1,267 hold buffers, 1,335 cells added; routed again,
                       0 violations, antennas 24 nets -> 0 in three rounds; 57,197 cells
    finishing          156,066 fillers; Activ 36.93%, GatPoly 24.41%;
                       Metal1 44.63%, Metal2 43.03%, Metal3 42.64%, Metal4 51.11%,
                       Metal5 51.99% with fill

Global routing's congestion (no overflow)::

    Metal2  326,727 resource  125,999 demand  38.56%
    Metal3  784,038           319,479         40.75%
    Metal4  808,329            78,349          9.69%
    Metal5  982,324           150,440         15.31%

The layout after global routing is ``full_pass_5.png``.

Sign-off
--------

``signoff run signoff/lyssa_lpd.toml -j 8 --out build/signoff/full5
--record``, run by ``make signoff`` on this run's finished database and
GDS: ``SIGNOFF FAIL lyssa_lpd (not signed off): 25 passed; failed: slack;
open: drc, clocks, electrical``. The figures are in ``signoff.csv`` (setup
slack -0.954 ns, hold slack -0.262 ns, power 69.3 mW, IR drop 1.29%, clock
slew 199.3 ps, 58 DRC markers). The drc check took 3,652 s.

* Passed: lock, design, size, bench (17 of 17), coverage (98.8% lines, 96.0%
  branches), mutants (90%, control 85%), gatesim (24 of 24), equiv, rtl,
  structure, crossings, placement, macros, grid, routing (no violations),
  antenna, power, ir, lvs (15 of 15), corners, parasitics, sdc,
  constrained, exceptions and goals.
* Slack, failed: setup -0.954 ns at slow in func and mbist, 13 endpoints,
  -4.91 ns in all (``u_mbist.bist_en`` into TR2's ``bist_en_q``); recovery
  -0.680 ns, 23 endpoints (``u_mbist.bist_hold`` into
  ``u_result_out.res_tdata[29]``'s reset); in shift, hold -0.262 ns at slow,
  -0.129 ns at typical and -0.122 ns at fast on one endpoint (``axi_rst_n``
  into the AXI reset synchronizer) and removal -0.149 ns at fast on 2
  endpoints (``axi_rst_n`` into ``u_regs.tree_wdata[9]``'s reset), which had
  no pending row; hold in func and mbist passes (+0.021 ns at fast), so
  their pending rows matched nothing and failed the check too.
* Clocks, open: clock slew 199.3 ps at typical on 33 of 11,226 pins (worst
  TR0's ``rdata[24]``), against 379.3 ps on 116 pins in full-4; port skew
  for axi_clk 1.26 ns at slow (28 of 111 port registers,
  ``u_regs.axil_rdata[5]`` at 5.318 ns against a mean of 4.063 ns), 0.84 ns
  at typical and 0.60 ns at fast, and for core_clk 0.57 ns at slow, in func
  and mbist; in shift 1.39 ns (axi_clk) and 1.26 ns (core_clk) against 1.2
  ns. full-4 had 0.503 ns for axi_clk: the repeaters lengthened the register
  file's gated branches, which nothing balances again.
* Electrical, open: at slow 101 pins over slew (worst 4.56 ns against 2.51 ns
  on ``_57214_/B``, TR2's collar) and 33 over capacitance (worst 702 fF
  against 300 fF on ``wire35313``); TR1's ``A_DIN[2]`` at 1.39 ns against
  0.48 ns at typical.
* DRC, open: 3 of 6 items pass. Every density item passes (global and 800
  um windows, Metal1 to Metal5). 54 M2Fil.b and 2 M3Fil.b markers: fill
  squares of one size from two neighbouring free areas, each filled from its
  own origin, stand diagonally 0.32 um apart (at (1,178.16, 682.96) um two
  2 um squares, 0.16 and 0.28 um apart in x and y). 2 NW.b1 at y = 214.66
  um, x = 2,794.20 and 3,216.44 um, where sg13g2_buf_16 clock buffers stand
  in the first row over TH's upper edge (y = 215.46 um, 1.44 um above the
  macro); TH's NWell runs along that edge in the kit's view of the macro.

Worst slack of each mode and corner (sign-off's figures, ns)::

    mode   corner            setup     hold
    func   slow_1p08V_125C    -0.954   +0.142
    func   typ_1p20V_25C      +1.682   +0.113
    func   fast_1p32V_m40C    +2.742   +0.021
    shift  slow_1p08V_125C    +4.859   -0.262
    shift  typ_1p20V_25C      +6.044   -0.129
    shift  fast_1p32V_m40C    +6.694   -0.149
    mbist  slow_1p08V_125C    -0.954   +0.142
    mbist  typ_1p20V_25C      +1.682   +0.113
    mbist  fast_1p32V_m40C    +2.742   +0.021

Shift's figure at fast is its removal check (-0.149 ns); hold alone there is
-0.122 ns. Setup at slow in func and mbist is below recovery (-0.680 ns).

Why the ECO made the worst paths
--------------------------------

The worst setup path and the worst electrical pins of this run run through
repeaters that the ECO's repair put in: ``wire35313`` (sg13g2_buf_1) drives
five loads across the tree-store column, 702 fF, and TR1's, TR3's and TR4's
A_DIN pins are driven by sg13g2_buf_1 repeaters 600 to 900 um away. After
``read_spef`` the resizer had no estimate for the nets it made (``EST-0027
no estimated parasitics. Using wire load models``) and took them for bare
pins. Commit fff7832 puts placement estimates under the extracted
parasitics, so that new and changed nets get a wire. That ECO, run on this
run's routed database (6 threads), given filler cells and the finishing
stage's density_fill but no GDS, then
judged by ``signoff run --only slack,clocks,electrical -D final=FOLDER``
(run full-5b, not recorded):

* setup repair ended at -0.321 ns on 55 endpoints on its own estimates
  (+0.023 ns in full-5, where the new nets cost nothing), and hold repair
  added 261 buffers;
* electrical: 26 pins over slew at slow (worst 3.70 ns), 2 A_DIN pins over
  at typical (TR4's ``A_DIN[21]`` at 0.51 ns), 29 over capacitance (worst
  469 fF);
* slack: setup -1.05 ns on 43 endpoints (TR3's collar count,
  ``u_collar.element[0]`` into ``element[2]``), recovery -0.52 ns, removal
  in shift -0.25 ns at fast on 7 endpoints, shift hold -0.24 ns;
* clocks: as full-5 (slew 210.5 ps, axi_clk port skew 1.14 ns).

Own checks
----------

``make checks checks-selftest`` after the sign-off run, on the final
netlist and database:

* Reset: RTL and netlist pass (21 control bits known in 233 core cycles).
* Scan: 8 chains shifted at 25 MHz, lengths 1,402 to 1,403.
* BIST: 5,133 core cycles from mbist_en to mbist_done, a stuck-at cell in
  each of the 15 macros found.
* Targets: 57,197 placed cells (ceiling 64,000); utilization 58.2% on the
  finished database (cells without fill and decap, plus macros, over core);
  decap 5.02%; 1,384 spare cells (2.42%) in 173 complete groups, farthest
  cell 141.0 um; SRAM clock offset within 0.9 +- 0.2 ns at slow for 10 of
  15 (DS0 0.592, DS2 0.635, RL0 0.477, TH 0.614 and TR4 0.694 ns too small),
  so the check fails.
* Floorplan check at placement: passes (52.1% utilization).
* Self-tests: the scan and targets checks fail on their broken inputs as
  they should. The reset self-test stopped before writing its broken
  netlist, because a hold delay cell now drives axil_bvalid; with delay
  cells followed (commit 4f36317) the reset check fails on it as it should.

Run full-5c: the committed ECO and fill
---------------------------------------

``make signoff THREADS=8 ROUTE_THREADS=8 SIGNOFF_OUT=build/signoff/full5c``
on commit 75daeb5, in the same build folder: synthesis to detailed routing
were unchanged (full-5's), the ECO (commit fff7832), the finishing stage
(the fill of commit 75daeb5) and the whole sign-off ran again, with
``--record`` (``signoff.csv`` now holds this run's figures).

* ECO: the same as full-5b (15 hold buffers removed, 261 hold buffers,
  1,354 cells added, 57,212 cells after routing again, antennas 0).
* Fill: Metal1 38.8%, Metal2 41.8%, Metal3 41.9%, Metal4 50.7%, Metal5
  52.1%; Activ 36.9%, GatPoly 24.4%.
* Verdict: ``SIGNOFF OPEN lyssa_lpd (not signed off): 25 passed; open: drc,
  slack, clocks, electrical``. Every miss now stands under a pending row.
* DRC: 3 of 4 items pass. The fill spacing markers are gone and every
  density item passes; the 2 NW.b1 markers remain. The drc check took
  3,351 s.
* Slack: setup -1.052 ns at slow in func and mbist (43 endpoints, TR3's
  collar count), recovery -0.524 ns (23 endpoints), in shift hold -0.242 ns
  at slow and removal -0.250 ns at fast (7 endpoints), both on axi_rst_n's
  paths. Hold in func and mbist passes (+0.007 ns at fast).
* Clocks: slew 210.5 ps at typical on 36 pins; port skew axi_clk 1.14 ns,
  core_clk 0.62 ns at slow; shift 1.49 ns and 1.26 ns.
* Electrical: 26 pins over slew at slow (worst 3.70 ns), 29 over
  capacitance (worst 469 fF), 2 A_DIN pins over at typical (0.51 ns).
* Power 69.3 mW, IR drop 1.30%, LVS 15 of 15, antennas 0.
* Own checks: reset, scan (8 chains) and BIST (15 of 15 faults) pass; the
  targets check fails on 5 SRAM clock offsets (DS0 0.657, DS2 0.633, RL0
  0.467, TH 0.614, TR4 0.685 ns at slow), with 57,212 placed cells, decap
  5.01%, 1,384 spare cells (2.42%), farthest cell 141.0 um. All three
  self-tests fail on their broken inputs, the reset self-test included.

Worst slack of each mode and corner in full-5c (ns)::

    mode   corner            setup     hold
    func   slow_1p08V_125C    -1.052   +0.131
    func   typ_1p20V_25C      +1.790   +0.099
    func   fast_1p32V_m40C    +2.792   +0.007
    shift  slow_1p08V_125C    +4.868   -0.242
    shift  typ_1p20V_25C      +6.057   -0.124
    shift  fast_1p32V_m40C    +6.699   -0.250
    mbist  slow_1p08V_125C    -1.052   +0.131
    mbist  typ_1p20V_25C      +1.790   +0.099
    mbist  fast_1p32V_m40C    +2.792   +0.007

Not run
-------

* full-5b itself had only slack, clocks and electrical; full-5c ran the
  same ECO through the whole sign-off.
* No DRC deck beyond sign-off's drc check; the fill spacing cause above was
  found with a KLayout space check of the fill layers written for the
  purpose, which gave the same 54 and 2 markers on full-5's GDS and none on
  the lattice fill.
* The NW.b1 fix (rows cut farther from the macros) needs the flow from the
  floorplan on and was not run.
