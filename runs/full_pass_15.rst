Full pass 15: the first layout of the repaired RTL
=================================================

Run full-15 is ``make signoff THREADS=4 ROUTE_THREADS=8`` from an empty
build folder in a fresh clone of commit 2c3aa97. It lays out the RTL after
three repairs and one function change, all on the RTL of release 1.0
(commit 5146dcd):

- The tracker's record path takes a finished blob every third core cycle
  (two three-cycle stages of restoring division steps) instead of holding
  the labeler for 13 cycles a record, so the labeler no longer stalls and
  the event FIFO no longer overflows on noise and tight lattices of lamps
  (cases ``noise`` and ``lattice``).
- A frame whose first pixel cuts an accepted frame short is discarded
  (case ``shortend``), and a first pixel on the core cycle after an
  acceptance is judged on the bank that the acceptance leaves (case
  ``bankrace``).
- Addresses in no row of the register map answer OKAY, the function that
  release 1.1 carried on metal.

The flow's extraction now scales capacitance by 1.12 at slow and 0.88 at
fast with resistance nominal, as sign-off does (``timing_gap.rst``).

Trial to global routing (pre-15)
--------------------------------

Before full-15 the flow ran to global routing on commit a00a66d (the
repairs without the new record path) on this machine, which holds no
earlier build. The clock-tree stage failed twice. First::

    Error: cts.tcl, 415 invalid command name "NULL"

axil_bresp[0] and axil_rresp[0] are now tied low, since no answer sets
bit 0, and the startpoint of their paths is the output port itself, which
maps to no instance. The collection of port registers skips such a
startpoint. Then::

    port registers: 181, under 5 clock gates, 19 ungated
    Error: cts.tcl, 446 no  arrival at u_regs.read_addr[0]$_DFF_PN0_/CLK

The walk from a clock gate up to its clock port stopped after 32 cells,
and the 16 axi_clk delay buffers that this tree needed, with the tree's
levels and repeaters, made the path from two port clock gates longer. Both
walks now go up to 128 cells (commit faf61cd). With both fixes the trial
reached global routing at -1.42 ns and TNS -148.6 ns after repair, worse
than release 1.0's -0.93 ns, with the labeler's lookup behind the event
FIFO's read pointer on the worst paths.

Stages
------

==============================  ===========  ==================================================================
Stage                           Finished     Figures
==============================  ===========  ==================================================================
Synthesis                       10:23        38,311 cells besides buffers, 11,266 flops, 870,892 um2
Placement                       10:29        46,023 placed cells, 51.7% utilization, setup -0.16 ns (estimated)
Scan and clock tree             10:44        54,588 cells, setup -0.99 ns, TNS -6.4 ns, hold +0.05 ns
Global routing                  10:59        no overflow, setup -0.63 ns, TNS -38.5 ns, hold -0.18 ns at fast
Detailed routing                12:05        0 violations, 5,064,886 um of wire; extracted: -1.28 ns, TNS -22.9 ns, hold -0.17 ns
Timing ECO                      13:28        59,203 cells, 1,771 added, three antenna rounds; extracted: -1.01 ns, TNS -21.3 ns, hold -0.02 ns
==============================  ===========  ==================================================================

The run started at 10:22. Global routing's repair took setup from -1.85 ns
to -0.59 ns on the worst endpoint (``u_labeler.finish_set[2]`` before,
``u_labeler.u_lookup.entry_state[5]`` after), against -0.93 ns for release
1.0 at the same stage.

Fix stage
---------

The fix stage's first start (13:28, scripts of commit 2c3aa97) stopped in
its first round, before routing::

    fix round 1: wires of 595 nets taken up, 66035 restored
    [INFO GRT-0014] Routed nets: 384
    Error: fix.tcl, 1176 fix round 1: 1 nets to route again have no global route: clock_shift_net_24

The round hangs late registers reset from the ports on 25 new clock buffers
(``clock_shift_0`` to ``clock_shift_24``), made before incremental global
routing starts, since the same step removes the buffers that it empties and
the update does not take removals (GRT-0703). ``route_new_branches`` then
took each of their pins off its net and put it back. Three tries did not
mend it and were taken out (commits 0941ee3, f01fe43 and 7ebb149): a plain
global route after the update for the nets without guides, which rerouted
every net with overflow and was stopped; the new buffers set half a site off
the grid so that legalization would move them; and ``grt::add_net_to_route``
on their nets.

Cause. A copy of the stage with prints after each step, run on full-15's ECO
database, showed the branch nets with their pins but no guides before the
update and after it, and a second incremental session on
``clock_shift_net_24`` alone rerouted 0 nets. The update routes a net that it
knew from its start again only where that net's pins have moved to other
routing cells. It knows the 25 branch nets, which exist when it starts, and
has no route for them; legalization moved 24 of the buffers out of their
routing cells, but ``clock_shift_24`` only by 2 um, so its net was left out.

Mend (commit 93a7d72). The branches are made as ``clock_shift_wait_N``
before the update starts. Once it has started, each new buffer's output and
loads move to a new net ``clock_shift_net_N``, which the update routes as a
new net, and the emptied nets are removed after it. On the ECO database the
update then rerouted 410 nets and each of the 25 branches had 5 to 40
guides. The stage was started again at 15:37 in the same folder and ran its
three rounds to 18:21:

=======================  ==========  ======  ==========  =====================================================
Fix stage (flow's STA)   Setup (ns)  TNS     Hold (ns)   Round
=======================  ==========  ======  ==========  =====================================================
Before round 1           -1.01       -21.3   -0.02       25 clock-shift branches, 28 clock buffers, 131 cells
Before round 2           -0.34       -0.75   -0.02       5 clock buffers, 37 cells; repair to +0.02 ns estimated
Before round 3           -0.89       -5.85   -0.04       electrical only: 7 drivers sized up
After the stage          -0.89       -5.82   -0.04       59,295 placed cells, 0 routing violations
=======================  ==========  ======  ==========  =====================================================

The -0.89 ns after round 2 is recovery at slow from the core reset
synchronizer (``u_core_reset.u_sync.q``) to ``RESET_B`` of eight registers
of TR1's and TR2's wrappers (``u_tree_lanes.g_macro[1]`` and ``[2]``), which
had +0.30 ns before round 2. Round 2's ``repair_design`` put two
``sg13g2_buf_1`` fanout buffers on that branch of the reset tree
(``fanout37683`` and ``fanout37776``), judged on placement estimates; on
their routes they drive 180 and 242 fF with 1.1 and 1.5 ns of slew and take
2.6 ns between them. The electrical round left them, as they are within the
slew and capacitance limits (sign-off's electrical check passed on this
database), and no timing round follows it.

Sign-off of the fix stage's database
------------------------------------

``make signoff`` went on through the finishing stage (from 18:24), the
views and the sign-off step on that database. Sign-off's verdict and figures:

The sign-off step started at 18:59 (``signoff run`` with ``--record``,
scripts and configuration of commit 93a7d72). Every check but DRC had ended
by 19:40; DRC was still running when the runs were stopped, so the run has
no verdict and wrote no record. Failed:

- structure: ``axil_bresp[0]`` and ``axil_rresp[0]`` are constant outputs
  not listed under ``[[allow]]``. They are tied low since the OKAY answer of
  release 1.1 went into the RTL; commit b1cde30 lists them, with the reason.
- slack: recovery at slow in func and mbist, -0.777 ns, 8 of 5,603
  endpoints, 4.94 ns in all (the path of the fix stage section). Setup of
  data paths: worst +0.18 ns in sign-off's report; hold at fast +0.014 ns.
- clocks: axi_clk port skew at slow in func and mbist, 0.601 ns against at
  most 0.5 ns, ``u_regs.write_state[3]`` at 4.442 ns against a mean of
  3.841 ns, 8 of 109 port registers over; clock slew at typical in func,
  shift and mbist, 152.18 ps against at most 150 ps at
  ``u_front_end.u_event_fifo.entry[8]/CLK``, 1 of 11,270 pins.

Passed, among 26 checks: bench (17 of 17), gatesim (24 of 24), electrical,
power (83.2 mW over 391,118 to 937,470 ns, the lanes-busy window, 23.9 mW of
it in the SRAMs; summed from sign-off's per-instance table), ir (worst
static drop 1.57e-02 V, 1.31%, on VDD and 1.72e-02 V, 1.43%, on VSS, at most
1.6%), lvs, antenna, routing, macros, mutants, coverage, sdc, constrained
and exceptions.

The fix stage's own estimate of the axi_clk port registers' mean arrival
was 4.186 ns ("port registers of axi_clk: 109, mean arrival 4.186 ns, 29
later than 0.25 ns after it"), 0.34 ns above sign-off's, so the step that
hangs late port registers on earlier branches judged them against a mean
that sign-off does not see. Why the two means differ was not looked into.

Fix stage again (full-15b)
--------------------------

Commit 7a345ec runs the fix stage a second time on its own result (``make
fix-again``, ``9_fix_again.odb``): one timing round on the routes (round 4)
and the electrical round (round 5), numbered on so that the names of new
cells stay unique. ``flow/fix.tcl`` takes its databases, first round and
number of rounds from the environment, with defaults that give the first
run as before.

It ran from 18:33 to 19:28 on full-15's ``9_fix.odb``, from a clone of the
commit with the build folder of full-15, at 8 threads:

=======================  ==========  ======  ==========  =====================================================
Fix again (flow's STA)   Setup (ns)  TNS     Hold (ns)   Round
=======================  ==========  ======  ==========  =====================================================
Before round 4           -0.89       -5.82   -0.04       one register's clock moved earlier, 4 clock buffers
Round 4's repair         -0.96 to +0.03 (extraction, before its reroute): 3 cells sized up, 6 buffers
Before round 5           -0.16       -0.54   -0.06       electrical only: 1 driver sized up
After the stage          -0.16       -0.54   -0.06       59,308 placed cells
=======================  ==========  ======  ==========  =====================================================

Run full-15b is ``make signoff THREADS=4 ROUTE_THREADS=8`` in a second
folder, a clone of commit b1cde30 (the stage above and the sign-off
configuration's allowance for the two constant response bits) with a copy
of full-15's build folder up to ``9_fix.odb`` and the fix-again stage's
output. The fix stage's script changed between full-15's run of it and
commit 7a345ec only in taking its names from the environment, so the
stage's recorded input sum (``9_fix.odb.sha256``) was written by hand with
the sum that make computes for commit b1cde30, and so was the fix-again
stage's, which had run with that commit's script outside make. Every later
stage ran under make.

The finishing stage and the views ran from 19:29 to 20:05 and the
sign-off step from 20:05. Every check but DRC had ended by 20:50; DRC was
still running when the runs were stopped, so again there is no verdict and
no record. The structure check now passes. Failed:

- slack: recovery at slow in func and mbist, -0.047 ns at one of 5,603
  endpoints (``u_tree_lanes.g_macro[2].u_tr.wdata_q[58]``, the same path);
  hold at fast in func, shift and mbist, -0.006 ns at one endpoint, from
  ``u_regs.tree_wdata[16]`` to ``u_tree_lanes.g_macro[1].u_tr.wdata_q[48]``.
  Setup of data paths: worst +0.05 ns in sign-off's report.
- clocks: axi_clk port skew 0.611 ns, ``u_regs.axil_rdata[29]`` at 4.457 ns
  against a mean of 3.846 ns, 9 of 109 over; the same clock slew miss,
  152.18 ps.

Passed: every other check that ended, power at 83.3 mW and IR drop at 1.31%
on VDD and 1.43% on VSS among them, and LVS.

Our checks (``make checks checks-selftest`` with its own folder, started
beside the sign-off step on the same final database): the reset simulation
(21 control bits known 233 core cycles after reset, RTL and final netlist),
scan shift through all eight chains at 25 MHz (1,408 and 1,409 flops), BIST
on the final netlist (5,133 core cycles to mbist_done, a stuck-at cell found
in each of the 15 macros), cell count (59,308 against the ceiling of 64,000),
spares (1,368 cells, 2.31%, 171 complete groups, farthest 140.3 um) and 14 of
the 15 SRAM clock offsets pass. Two targets fail:

- decap, 71,300 um2, which prints as 5.00% of the standard-cell area but is
  below the 5% that the check asks for;
- TR1's clock offset, 1.164 ns early at slow against 0.9 +- 0.2 ns. The fix
  stage's first round had moved its tap (``macro_clock_11``) for a
  predicted 0.961 ns.

The views read back: netlist, LEF and GDS agree, each SPEF holds every
one of the 66,680 loaded nets, and the Liberty models match the block at
each corner. The self-tests of our checks passed (each of the five fails on its
bad input); the make ended with exit 2 from the targets check alone.

Layout picture: ``floorplan_15.png`` (from full-15b's final database,
without fill).

Not done
--------

No run has given the current design a sign-off verdict. The next layout
pass must mend the four sign-off misses and the two target misses above on
full-15b's database: size the remaining reset and load-path cells, hang the
late axi_clk port registers against sign-off's mean, mend the one slow
clock pin, add decap and retap TR1. The figures of the flow and of
sign-off's slack checks here use the kit's Liberty revision 0.1.4 and the
platform's revision 0.1.3 respectively (``timing_gap.rst``).
