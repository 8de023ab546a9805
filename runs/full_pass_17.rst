Full pass 17: the eight-entry lookup laid out from synthesis
=============================================================

Commit 47024ba changes the labeler's lookup from four previous runs ahead
to eight (``rtl/lpd_labeler_lookup.sv``), with the case ``teeth`` and the
rule's cases at a pix_clk of 12.55 ns in the bench. Before that change,
``teeth`` failed at 12.55 ns (EVENTS_DROPPED read as 5 where 0 is
expected); after it, sign-off's bench passed 17 of 17 items and its
coverage and mutants checks passed (29 of 30 caught overall, 17 of 20 in
control logic, the survivors 17, 96, 102 and 104 as before, all four proved
equivalent by ``make mutant-proofs`` once commit 6f277fc had widened the
lookup's proof state to eight entries).

Run full-17 is ``make signoff THREADS=8 ROUTE_THREADS=14`` from an empty
build folder in a fresh clone of commit 47024ba, started at 10:08 on 26
December. Two later commits changed only the ECO stage, and make went on
from that stage each time (section ECO stage below).

Stages
------

The new entries add 2,584 placed cells at placement (48,607 against
full-16's 46,023; 49,027 against 46,438 after scan stitching) and take
utilization at placement to 52.6% (full-16: 51.7%) in the fixed outline.

=================  ===========  ========  =======  ==========  ========================================
Stage (commit)     Setup (ns)   TNS       Hold     Cells       Ended; notes
=================  ===========  ========  =======  ==========  ========================================
place (47024ba)    -0.55        -1.82     n/a      48,607      10:12; 52.6% utilization
cts                -0.89        -60.40    +0.05    57,782      10:22
groute             -0.93        -129.40   -0.43    60,083      10:34; 58.4%, no overflow
droute             -1.23        -118.45   -0.20    60,083      11:03; 0 violations
=================  ===========  ========  =======  ==========  ========================================

Setup and hold up to the ECO stage are the flow's, with estimated
parasitics before detailed routing and extracted ones after it (the
droute row is the ECO stage's reading of the routed database), with the
kit's Liberty revision 0.1.4.

The worst paths after the clock tree start at the event FIFO's read pointer
and end in the lookup's entries (45 of the 60 worst endpoints) and the
merge stage, as in full-8 and later runs, where the fix stage's clock
advance of the read pointer takes them up. At the clock tree stage the read
pointer's clock arrived at 4.35 ns and the lookup's at 3.27 ns at slow. The
path to ``u_labeler.u_merge.stage_addr[31]`` also runs through a chain of
15 ``sg13g2_buf_1`` that the clock tree stage's setup repair put on a long
net (1.6 ns at slow, with 1.3 ns of hold slack at fast through it). In a
probe on the routed database with placement estimates, removing such chain
buffers and repairing the nets again put that endpoint at +0.31 ns but took
TNS from -44.7 to -245.9 ns, so the flow was left as it is.

ECO stage
---------

The ECO stage's global routing (commit 47024ba) ended its 30 rerouting
rounds with one Metal5 gcell one track over (capacity 20, usage 21, at
2,966 to 2,974 um by 770 to 778 um, among TR3's data nets and three clock
nets), and stopped on GRT-0116. Commit 67e06c8 let up to ten such gcells
pass on to detailed routing; the detailed router then refused the guides
(DRT-0352, "Input route guides are congested"). Commit 0059302 gives the
ECO's global routing up to 100 rounds instead, and should overflow remain,
one more routing with Metal5's reserve halved. With it the overflow was
gone after 31 rounds.

Fix stages
----------

The fix stage's first start (commit 0059302) stopped in its first round's
detailed routing on DRT-0222, "Pin delaybuf_9_axi_clk/X is not visited by
any guide": the launch step had moved clock gate ``_73861_`` (the gate of
``u_regs.tree_word[1]``, which started a miss of -2.67 ns) 1.116 ns up its
buffer chain, off ``delaynet_9_axi_clk``, whose only load it was, and the
buffer left driving nothing had no route. Commit 5eb207c makes a gate's
move remove the buffers that it leaves without loads (and, inside the
incremental routing update, which takes no removed buffer, leaves such a
gate where it is). make began again at the fix stage at 12:24.

=================  ===========  ========  =======  ==========  ========================================
Fix stage, round   Setup (ns)   TNS       Hold     Cells       Notes
=================  ===========  ========  =======  ==========  ========================================
before round 1     -3.32        -138.35   -1.35    62,361      ECO's database on its extraction
before round 2     -0.70        -13.86    -1.47    n/a         round 1 routed to 0 violations
before round 3     -0.27        -3.44     -0.60    n/a         round 2 routed to 0 violations
fix, end           -0.27        -3.44     -0.60    63,025      13:15; electrical round 3
before round 5     -8.20        -18.04    -0.04    n/a         round 4 (fix-again) routed to 0
fix2, end          -0.20        -1.41     -0.04    63,209      13:51; electrical round 5
fix3, end          -0.13        -0.70     -0.06    n/a         14:26; rounds 6 and 7 routed to 0
=================  ===========  ========  =======  ==========  ========================================

Figures are each round's own extraction with the flow's Liberty revision
0.1.4. The worst setup before round 1 was recovery at slow into
``u_tree_lanes.g_macro[2].u_tr.wdata_q[33]``, through a ``sg13g2_buf_1``
fanout buffer that the ECO's repair had put on the core reset's tree
(0.60 pF at 3.77 ns of slew); round 1's repair took it up. The -8.20 ns
before round 5 was taken up by that stage's electrical round (19 drivers
sized up or buffered). Decap stood at 76,092 um2, 5.10% of 1,491,961 um2 of
standard cells, after round 6.

After the third fix pass the worst setup endpoints are the lookup's entry
clock gates (``_74014_``, ``_74040_``, ``_74029_`` and others at -0.08 to
-0.20 ns on the second pass's database) and the lookup's entry registers,
on paths of about 33 cells from the event FIFO's entries through the
labeler's event decision, the merge-table write address and the entries'
write-hit compare. The launch step moved the event FIFO's gates up to
0.45 ns earlier in each pass.

The fix stage's port-register steps found 72 of core_clk's 90 port
registers and 61 of axi_clk's 109 more than 0.4 ns after their clock's
mean before round 1, and after the second pass still 68 and 67; the third
pass moved two line buffers and one register, and most of the rest had "no
earlier branch within reach" (``u_result_out.res_tdata`` at 5.2 to 5.3 ns
against a mean of 3.87 ns, ``u_result_out.queue_entry[0][56]`` at
5.83 ns). full-16's third pass had found none of core_clk's and 3 of
axi_clk's late.

Sign-off of full-17
-------------------

The finishing stage and the views ended at 14:44, and the sign-off step
(``signoff run`` with ``--record``, configuration of commit 5eb207c) ran
from 14:44 to 15:49. Verdict: SIGNOFF FAIL, 26 checks passed and three
failed; frozen, rebuilt, levels, faults and record did not apply (record
wrote the figures to ``signoff.csv``, among them setup slack +0.096 ns,
hold slack -0.088 ns and 80.48 mW). DRC with fill passed in 3,925 s.
Failed:

- clocks (22 of 33 items): core_clk's port skew at slow, 1.638 ns against
  at most 0.5 ns in func and mbist (66 of 82 port registers over) and
  1.2 ns in shift (3 of 5,531), worst ``u_result_out.queue_entry[0][56]``
  at 5.498 ns against a mean of 3.86 ns; the same at typical and fast; and
  clock slew at typical, 229.7 ps at
  ``u_labeler.g_ds[4].u_ds.write_data_q[10]`` (at most 150 ps).
- electrical (19 of 28 items): fanout of ``_73860_/GCLK`` 11 and of
  ``clock_fix_2_6/X`` 9 (at most 8), in every mode and corner. Seven port
  registers were hung on buffers at ``_73860_``'s output in round 1 and one
  more in round 6; ``clock_fix_2_6`` is one of round 2's buffers for slow
  clock nets.
- slack (59 of 63 items): hold at fast in func, shift and mbist, -0.012 ns
  from ``u_tree_lanes.g_macro[0].u_tr.u_collar.mem_addr[5]`` to
  ``u_tree_lanes.g_macro[0].u_tr.wdata_q[33]``'s scan input (2 endpoints),
  and removal in shift at fast, -0.088 ns from axi_rst_n to
  ``u_regs.tree_wdata[16]`` (5 endpoints). Setup and recovery passed in
  every mode and corner.

Passed: lock, design, size, bench (17 of 17), structure, antenna,
placement, crossings, equiv, grid, parasitics, corners, coverage,
constrained, exceptions, sdc, gatesim (24 of 24), power (80.5 mW in the
lanes-busy window, 23.9 mW of it in the SRAMs, summed from sign-off's
per-instance table), routing, macros, ir (worst static drop 15.1 mV, 1.26%,
on VDD and 17.0 mV, 1.42%, on VSS), mutants, rtl, lvs (15 of 15), drc (3 of 3, with fill) and goals.

Crossings of full-17
--------------------

``make crossing-slack`` on full-17's final database, with its views' SPEF
and the functional SDC, flow Liberty revision 0.1.4:

==================  ========================================  ================================================
Crossing            Setup, slow (ns)                          Hold, fast (ns)
==================  ========================================  ================================================
core_clk to axi_clk +0.113 (clock gate ``_73857_``)           +0.093 (``u_regs.axil_bresp[1]``)
axi_clk to core_clk +2.047 (clock gate ``_73968_``)           +0.050 (``u_tree_lanes.g_macro[0].u_tr.wdata_q[62]``)
==================  ========================================  ================================================

Own checks of full-17
---------------------

``make -k checks checks-selftest THREADS=2`` ran in full-17's folder from
14:45, beside the sign-off step, on the final database and netlist. Passed,
each self-test failing its broken input: the reset simulation (21 control
bits known 233 core cycles after reset, on the RTL and the final netlist),
scan (8 chains of 1,440 and 1,441 flops shifted at 25 MHz), BIST (5,133
core cycles to mbist_done, a stuck-at cell found in each of the 15
macros), the floorplan check at placement and the views' read-back. The
targets check failed:

- TR2's clock 0.352 ns early at slow (0.059 ns at fast) and TR3's 0.506 ns
  (0.152 ns), against 0.9 +- 0.2 ns; the other 13 SRAMs 0.859 to 0.975 ns.
  The fix stage's tap step found "no better tap within reach" for both
  from its first round, on the ECO's rerouted database (0.371 and
  0.507 ns early there), where the clock tree stage had left them at
  0.924 and 0.926 ns on placement estimates.
- Besides 173 complete spare groups (a NAND, NOR, inverter, mux and scan
  flop each), one incomplete group: the check counts 1,385 spare cells
  against 173 times 8. Which cell that is has not been looked at.

Passed among the targets: 63,252 placed cells (ceiling 64,000), decap
76,092 um2 (5.10%), 1,385 spare cells (2.19%), farthest 141.5 um.

A probe of the third fix pass on a copy of the second's database, with a
change that hung late port registers eight to a buffer on their gate's
output and held the gate to eight loads, showed that the gate outputs
above the late result registers already stand near the mean (gate
``_74034_``'s output at about 4.07 ns against 3.87 ns) while the registers
are at 5.2 to 5.3 ns, so the lateness is in the branches below the gate
and not in its load; the change was dropped and the probe stopped before
routing.

Not done
--------

- A layout of the current RTL that passes sign-off. The items above need
  the fix stage's clock steps looked at again (the port registers' branches
  that came out about 1 ns later than predicted, the fanout of the gate
  outputs and slow-clock buffers that they load, and TR2's and TR3's taps
  after the ECO's reroute), and the two hold and five removal misses
  repaired. From this run's pace, the fix stages to the final database
  take about 1 h 45 min on this machine from the ECO's database, and
  sign-off about 1 h more.
- The ``--release`` run of sign-off.
