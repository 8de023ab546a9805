Full pass 16: a third fix pass, and the layout rebuilt from synthesis
===================================================================

full-15b's sign-off left four misses (recovery -0.047 ns, hold -0.006 ns,
axi_clk port skew 0.611 ns, clock slew 152 ps at typical) and our targets
check two (decap below 5%, TR1's SRAM clock 1.164 ns early); see
``full_pass_15.rst``. Commits 866eb4c and 93761fa add a third pass of the
fix stage for them, ``make fix-last`` (``9_fix_last.odb``: rounds 6 and 7 on
``9_fix_again.odb``), which the finishing stage now reads.

The third fix pass
------------------

What it does beyond the second pass (``flow/fix.tcl``):

- Port registers are judged against the mean clock arrival of all of
  their clock's registers, as sign-off judges port skew, and not against
  the port registers' own mean. For axi_clk on full-15b the two were
  3.845 ns and 4.186 ns, so the earlier passes hung registers against a
  mean that sign-off does not see. A register later than 0.4 ns after the
  mean is late.
- A late port register first moves one buffer of its clock line onto an
  earlier branch, taking the registers beside it along; a move must keep
  every register below it within its input setup slack and every port
  register within the window. Only then is a single register rehung.
- A clock gate's own output is no candidate branch for those moves: the
  slow pin of full-15b (``u_front_end.u_event_fifo.entry[8]``) hung on one.
  A gate whose output is slow at a register has its clock buffers sized
  down one step.
- Repair uses no buffer smaller than ``sg13g2_buf_4``; the two
  ``sg13g2_buf_1`` fanout buffers on the core reset tree caused the
  recovery miss.
- Each timing round tops decap up to the decap share in the widest free
  gaps of the rows.
- No clock move is made whose new branch, from the branch's box to the
  moved pin, would cross an SRAM (commit 93761fa, from try 1 below).

Tries on full-15b's databases
-----------------------------

Both tries ran on the machine that held full-15b's build folder, in a clone
with a copy of that folder up to ``9_fix_again.odb``. The recorded input
sums of ``9_fix.odb`` and ``9_fix_again.odb`` were written by hand with the
sums that make computes at the clone's commit, so that make started at the
new stage; those two databases are full-15b's, made by the fix script of
commit b1cde30.

Try 1 (commit 866eb4c). The clock steps moved ``clock_repeat_83``, south
of TR0, onto the net of ``clock_repeat_451``, north of it. The router laid
the new branch straight across the macro on Metal5 and after 64 iterations
left three shorts with the SRAM's supply stripes. Commit 93761fa skips such
branches.

Try 2 (commit 93761fa), ``make fix-last ROUTE_THREADS=8``, round 6:

- core_clk: 7 port registers late; the lines of ``wdata_q[3]`` and of
  ``res_tvalid`` moved, ``frame_counter[1]`` rehung, one clock gate moved
  0.239 ns earlier.
- axi_clk: 34 port registers late, 13 line buffers and 4 registers moved
  (``u_regs.axil_rdata[29]`` and ``[28]`` to a branch at 4.202 ns).
- TR1's tap (``macro_clock_11``) moved, predicted 0.872 ns early; one
  gate's buffer sized down (the gate of ``entry[8]``).
- Three launch registers moved earlier, the core reset synchronizer
  (``u_core_reset.u_sync.q``, 4.087 to 3.849 ns) among them.
- After the clock moves the flow estimated setup -0.04 ns and hold
  -0.33 ns, and repair took both to about +0.03 and +0.05 ns.
- 117 decap cells, 1,486 um2, took decap to 72,786 um2, 5.10% of
  1,427,091 um2 of standard cells.
- Detailed routing ended with 0 violations at its third iteration.

The machine was shut down during the round's first antenna repair (3
diodes), and its build folder went with it, so try 2 has no figures after
that point and no sign-off run.

Cross-domain slacks of full-15b
-------------------------------

``make crossing-slack`` (commit 93761fa) on full-15b's final database, with
its views' SPEF and the functional SDC, flow Liberty revision 0.1.4:

==================  =================  ================
Crossing            Setup, slow (ns)   Hold, fast (ns)
==================  =================  ================
core_clk to axi_clk +0.562             +0.089
axi_clk to core_clk +1.122             -0.065 (``u_tree_lanes.g_macro[1].u_tr.wdata_q[48]``)
==================  =================  ================

The hold figure of the axi_clk to core_clk crossing is the flow's, with its
Liberty revision; sign-off's hold check on the same database found -0.006 ns
at that endpoint (``full_pass_15.rst``).

Run full-16
-----------

Run full-16 is ``make signoff THREADS=8 ROUTE_THREADS=14`` from an empty
build folder in a fresh clone of commit 36e309a. Its first start, at 23:37
on 25 December in a clone of commit 93761fa, ran to the fix stage's second
round (section First start below) and ended with its machine; the run was
started again from an empty build folder on a new machine at 02:45 on 26
December, beside one CI run (``.ci/run`` on a clean clone of the same
commit: pass, 8 min 50 s). The thread counts are higher than full-15's 4
and 8; every figure up to the ECO stage equals full-15's all the same
(table below).

The fix stage's second round stopped at 04:20 on a placement check: its
decap top-up had put seven cells on seven of the first round's. Rows are
cut at the SRAMs, so the 477 row segments stand at 341 heights, and the
top-up looked up each segment's taken spans by its place in the list of
segments, not by its height; the gaps it found were another row's.
Commit 5a9b6ca looks them up by height and ends each gap at its segment's
right edge. On the first round's database a top-up to 5.2% with the old
code put all of its 114 cells on earlier ones, and with the new code
passed ``check_placement``. make began again at the fix stage at 05:04,
with that commit; the earlier stages' scripts are the same at both
commits.

That fix stage ended at 05:47 with setup at -1.20 ns (TNS -9.05) and hold
at -0.00 ns on the flow's extraction. The worst path was recovery at slow,
-1.35 ns, from the core reset synchronizer to
``u_tree_lanes.g_macro[1].u_tr.wdata_q[57]``, through two
``sg13g2_dlygate4sd3_1`` in a row (``fanout37683`` and ``fanout37916``,
1.68 and 1.86 ns). With ``sg13g2_buf_1`` and ``sg13g2_buf_2`` kept out
(commit 866eb4c), ``repair_design`` had taken the delay cell as its fanout
buffer: 12 times in the first round and 7 in the second, where ``9_eco.odb``
had no delay cell outside hold repair. The fix-again stage's round 4 found
no earlier branch for the synchronizer and sized nothing. Commit d204b9d
keeps the three delay cells out of the fix stage's repair except around
hold repair; make began again at the fix stage at 06:01.

That fix stage ended at 06:55 with setup at -0.15 ns (TNS -0.19) and hold
at -0.01 ns, and the fix-again stage at 07:09 with -0.06 and -0.07 ns. Its
electrical round found no pin to repair and stopped, and the stage wrote
the wires as the round's extraction had rewritten them. The fix-last stage
that read them stopped in detailed routing on DRT-0310 ("Unsupported net
wiring NONE for net _00000_"). Commit c221b43 makes such a round take every
wire back from the last routed database before the stage writes it. The
fix stage's recorded input sum was then written by hand with the sum that
make computes at commit c221b43, so that make began at the fix-again stage
(07:21): the fix stage's last round had routed, so the changed path does
not run in it, and its database is the one that the script of commit
d204b9d made. Its log had been overwritten by a start that was stopped at
once, and holds only the stage's summary lines, copied from the log before.

=================  ===========  ========  =======  ==========  ========================================
Stage (commit)     Setup (ns)   TNS       Hold     Cells       Ended; notes
=================  ===========  ========  =======  ==========  ========================================
synth              n/a          n/a       n/a      47,231      02:44; 8.71e5 um2 with buffers
place              -0.16        -0.19     n/a      46,023      02:48; 51.7% utilization
cts                -0.99        -6.41     +0.05    54,588      02:55
groute             -0.63        -38.47    -0.18    57,220      03:04; 57.4%, no overflow
droute             -1.28        -22.90    -0.17    57,220      03:28; 0 violations, 5,080,744 um wire
eco                -1.01        -21.30    -0.02    59,203      03:55; 58.0%, antenna rounds to 0
fix (d204b9d)      -0.15        -0.19     -0.01    n/a         06:55; three rounds, each routed to 0
fix2 (c221b43)     -0.06        -0.07     -0.07    59,501      07:36; round 4 routed to 0
fix3 (c221b43)     -0.05        -0.05     -0.05    59,507      07:49; round 6 routed to 0
final (c221b43)    +0.176       0.00      +0.002   59,507      08:09; sign-off's figures, LVS and DRC pass
=================  ===========  ========  =======  ==========  ========================================

Setup and hold up to the ECO stage are the flow's, with estimated
parasitics before detailed routing and extracted ones after it; the fix
rows are each stage's figures on its own extraction at the end, with the
kit's Liberty revision 0.1.4. Cells are placed standard cells without fill,
decap, tap and tie cells.

The third fix pass (round 6) found 3 of 109 axi_clk port registers more
than 0.4 ns after the mean of 3.747 ns and none of core_clk's; it moved one
line buffer and one register, moved TR1's tap (1.143 ns early, predicted
0.921 ns) and left TR2's (0.780 ns early, no better tap within reach), and
moved ``u_mbist.bist_start`` to an earlier branch. Decap stood at 72,926
um2, 5.10% of 1,429,751 um2 of standard cells.

First start
-----------

Up to the ECO stage the first start gave the same figures as the table
above. Its fix stage (commit 93761fa, from 00:48) ended its first round's
detailed routing after 64 iterations with nine Metal5 shorts between
``clknet_3_4_0_core_clk`` and the supply stripes of TR2, and went on to its
second round with them. The round's launch step had moved clock gate
``_70261_`` (TR3's read data, between TR2 and TR3) 0.811 ns earlier, up its
buffer chain onto that net, whose driver stands west of TR2, and the router
laid the branch across the macro. The check of commit 93761fa against such
branches covered single registers and tap lines but not a gate's walk up its
chain. Commit 36e309a stops that walk below a net driven from across an
SRAM, and makes a round that leaves any routing violation, or writes no
violation report, stop the stage (seen to fail on that round's report of
nine and on a missing report). The stage was stopped in its second round
and started again at 01:22 with that commit. Its first round then found
"no earlier branch of its gate within reach" for ``_70261_``, moved 9
launch registers, 21 clock line buffers and 6 SRAM taps, and its detailed
routing left 0 violations; the second round had topped decap up to 5.10%
when the machine was shut down at about 02:10.

Sign-off of full-16
-------------------

The finishing stage and the views ran from 07:49 to 08:09, and the sign-off
step (``signoff run`` with ``--record``, configuration of commit c221b43)
from 08:09 to 09:11. Verdict: SIGNOFF FAIL, 28 checks passed and clocks
failed; frozen, rebuilt, levels, faults and record did not apply (record
wrote 21 figures to ``signoff.csv``, among them setup slack +0.176 ns, hold
slack +0.002 ns and 83.07 mW). DRC with fill passed in 3,883 s.

- clocks: core_clk's port skew in shift at slow, 1.499 ns against at most
  1.2 ns: ``u_mbist.bist_start`` at 2.265 ns against a mean of 3.764 ns,
  1 of 5,273 port registers. The fix stage's round 2 had moved that
  register's clock from 3.366 ns to a branch driven at 2.784 ns, and the
  third fix pass, where it still started a setup miss of -0.06 ns, to one
  driven at 2.362 ns. The launch step held registers on func-mode port
  paths out of its moves, but not those that only shift mode reaches.
  Commit 0073689 keeps the step's branches, and a gate's walk, no earlier
  than 0.9 ns before the mean arrival of all the clock's registers.

Passed: lock, design, size, bench (17 of 17), structure, antenna,
placement, crossings, equiv, parasitics, electrical (28 of 28), corners,
slack (63 of 63: setup, recovery and hold in every mode and corner), grid,
coverage, constrained, exceptions, sdc, gatesim (24 of 24), power (83.1 mW
in the lanes-busy window, 23.9 mW of it in the SRAMs, summed from
sign-off's per-instance table), ir (worst static drop 15.7 mV, 1.31%, on
VDD and 17.2 mV, 1.43%, on VSS, at most 1.6%), routing, macros, mutants, rtl
and lvs (15 of 15).

Crossings of full-16
--------------------

``make crossing-slack`` on full-16's final database, with its views' SPEF
and the functional SDC, flow Liberty revision 0.1.4:

==================  ========================================  ================================================
Crossing            Setup, slow (ns)                          Hold, fast (ns)
==================  ========================================  ================================================
core_clk to axi_clk +0.403 (``u_regs.axil_rdata[25]``)        +0.143 (``u_regs.axil_rdata[27]``)
axi_clk to core_clk +1.149 (clock gate ``_70305_``)           -0.046 (``u_tree_lanes.g_macro[4].u_tr.wmask_q[55]``)
==================  ========================================  ================================================

Sign-off's hold check, with revision 0.1.3, passed on the same database.

Own checks of full-16
---------------------

``make -k checks checks-selftest`` ran in full-16's folder from 08:09,
beside the sign-off step, on the final database and netlist: all passed,
and each self-test failed its broken input. Reset: 21 control bits known
233 core cycles after reset, on the RTL and the final netlist. Scan: 8
chains of 1,408 and 1,409 flops shifted at 25 MHz. BIST: 5,133 core cycles
to mbist_done, a stuck-at cell found in each of the 15 macros. Targets:
59,507 placed cells (ceiling 64,000); decap 72,926 um2, 5.10% of the
standard-cell area; 1,368 spare cells (2.30%) in 171 complete groups,
farthest 140.3 um; every SRAM clock 0.783 to 0.973 ns early at slow
(0.9 +- 0.2 ns) and 0.328 to 0.434 ns early at fast. Floorplan check at
placement and the views' read-back: pass.

Run full-16b
------------

Run full-16b is ``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=6``
in a second folder, a fresh clone of commit 0073689 with a copy of
full-16's build folder up to ``9_fix_again.odb``. The recorded input sums
of ``9_fix.odb`` and ``9_fix_again.odb`` were written by hand with the sums
that make computes at commit 0073689, so that make began at the fix-last
stage; those two databases are full-16's, made by the scripts of commits
d204b9d and c221b43. From an empty build folder, commit 0073689 would run
the fix stage differently: its second round moved ``u_mbist.bist_start``
to a branch driven at 2.784 ns, which the new bound (0.9 ns before the
mean, about 2.86 ns) forbids. full-16b therefore repeats no run that make
gives from the commit alone. It started at 08:14, beside full-16's
sign-off step.

Its round 6 gave the same port-register, tap and clock-gate steps as
full-16's; the launch step found "no earlier branch within reach" for
``u_mbist.bist_start`` (at 2.809 ns, starting a miss of -0.06 ns) and moved
no register. The stage ended at 08:32 with setup at 0.00 ns (TNS 0.00) and
hold at -0.05 ns on its extraction, 59,506 placed cells. The finishing
stage and the views ended at 08:52, and the sign-off step started then.

By 09:25 its sign-off step had passed 26 checks: lock, design, size,
bench, structure, crossings, placement, equiv, grid, coverage, antenna,
parasitics, electrical, slack (63 of 63), corners, exceptions, constrained,
clocks (33 of 33, core_clk's port skew in shift among them), gatesim,
power, sdc, routing, lvs, ir, macros and rtl. DRC, mutants and goals were
still running when the run was stopped at 09:25, so it has no verdict and
wrote no record.

``make -k checks checks-selftest`` ran beside it from 09:12 on full-16b's
final database and netlist and passed, each self-test failing its broken
input: the reset simulation, scan (8 chains), BIST (5,133 core cycles, a
fault found in each macro), targets (59,506 placed cells, decap 5.10%,
1,368 spare cells, farthest 140.3 um, every SRAM clock within 0.9 +- 0.2 ns
at slow), the floorplan check and the views' read-back.

Not done
--------

- A ``make signoff`` from an empty build folder at commit 0073689 or later,
  which a sign-off of the current design from the committed files alone
  needs; from full-16's
  pace on this machine it takes about five hours with the fix stage run
  once.
- The ``--release`` run of sign-off.
- full-16b's sign-off verdict: DRC, mutants and goals had not ended when
  the run was stopped.
