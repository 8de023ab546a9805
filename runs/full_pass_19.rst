Full pass 19: full-18's layout with the ECO routed once and a hold pass
========================================================================

Run full-19 lays out the RTL of commit 588e5c1 (the lookup's shortcuts keyed
by a run's own slot) with the flow of commit 25d3a9f. It is ``make
detail-route`` and then ``make signoff``, both with THREADS=8
ROUTE_THREADS=14, from an empty build folder, in a fresh clone of commit
c235153 with main's flow commits 80bdde0, c0190a2, 6316691, 57f4866,
e00bc79, 24f613b and 25d3a9f applied, so ``make`` there runs the RTL of commit 588e5c1 with the scripts
of commit 25d3a9f. The run was stopped once in its global routing stage, at 06:47, for the
layout of a newer RTL (run full-20), and began again at 06:48 from its
unchanged clock tree database. Its first ECO start (commit 57f4866, one
antenna round on the global routes) was stopped at 08:06 (section ECO
stage).

.. image:: floorplan_19.png

The picture is ``make floorplan-png`` on full-19's final database.

Changes to the flow
-------------------

==============================  ===============================================================
Stage                           Change
==============================  ===============================================================
ECO                             one global routing with Metal5's reserve halved, and no
                                antenna repair on the global routes
fix                             chain buffers (single-load sg13g2_buf_1 under rebuffer names)
                                whose output misses setup are removed before each timing
                                round's repair
fix, a fourth run (fix-hold)    hold repair alone on the third run's routes: in func, and a
                                delay cell in front of each pin that ``flow/shift_hold.tcl``
                                finds under the hold margin at hold or removal in shift mode
==============================  ===============================================================

In full-18, the ECO stage's global routing with the clock routes kept left
67 gcells over after 100 rounds at the full reserve and none at half, and
its later antenna rounds stayed in incremental global routing for over an
hour. full-17's sign-off missed hold at fast by 0.012 ns at a TR0 scan input
and removal in shift by 0.088 ns at five of axi_rst_n's registers: the flow
timed func mode only, in which the reset ports reach their registers through
synchronizers, and its last fix run ended on routes that no hold repair had
seen.

``flow/shift_hold.tcl`` was tried on full-19's clock tree database with
placement estimates: it listed 28 reset pins under the margin in shift
(-0.46 ns worst) and two output ports, and the fourth run's step gave the
28 pins 32 delay cells; the ports are reported as left short.

Stages
------

The stages to detailed routing repeat full-18's figures exactly (same RTL,
scripts and thread counts; ``runs.rst``).

=================  ===========  ========  =======  ==========  ========================================
Stage              Setup (ns)   TNS       Hold     Cells       Ended; notes
=================  ===========  ========  =======  ==========  ========================================
place              -0.61        -12.10    n/a      50,059      06:19 on 27 December; 52.9%
cts                -1.33        -139.36   +0.05    58,525      06:34
groute             -1.75        -260.65   n/a      61,208      07:10 (begun again at 06:48)
droute             -2.03        -241.69   -0.23    61,208      07:32; 0 violations
=================  ===========  ========  =======  ==========  ========================================

The droute row is the ECO stage's reading of the routed database with
extracted parasitics.

ECO stage
---------

The first ECO start (07:35, commit 57f4866) removed 136 hold and chain
buffers, added 1,946 cells in its repair and kept the routes of 4,408 clock
nets, as full-18's had. Its one global routing at half of Metal5's reserve
needed 78 extra rounds and ended at 07:56 with no overflow::

    Metal5         1035075        147700           14.27%             0 /  0 /  0
    Total          2868896        648541           22.61%             0 /  0 /  0

Its antenna round on the global routes found 286 violations, put in 302
jumpers for 217 nets and 120 diodes, and then stayed in incremental global
routing of 1,338 nets for ten minutes on one core, the behaviour that had
taken over an hour in full-18. The stage was stopped at 08:06, and commit
e00bc79 leaves every antenna to the repair on the detailed routes. The ECO
began again at 08:07 and ended at 08:55. Its repair and global routing
repeated the first start's (78 extra rounds, 16 min 13 s of global
routing, no overflow), and the repair on the detailed routes took the
antennas from 264 nets over the ratio to 27, 1 and 0 in three rounds of
diodes and detailed routing, with 0 violations left and 63,975 cells
(diodes counted, tie cells not).

Fix stage
---------

The fix stage's first start (08:56, commit e00bc79) found the ECO's
database at -8.52 ns (TNS -275.6 ns, the worst from ``u_mbist.bist_start``)
and hold +0.04 ns. Before its first round, 9 of core_clk's 90 port
registers and 29 of axi_clk's 109 were more than 0.4 ns after their clock's
mean (full-17: 72 and 61), and the tap step moved RL0's tap line (0.682 ns
early, predicted 0.924 ns after the move) and three others. After the first
round the worst path ran to RL0's and RL1's write data (-1.48 ns, TNS
-47.7 ns before the second round), through 32 single-load ``sg13g2_buf_1``
in a row under rebuffer names that the ECO's setup repair had put in,
4.1 ns of the path. The fix stage's repair only sizes cells up, so commit
24f613b removes such buffers whose output misses setup before each timing
round's repair; on that round's database it removed 159 and took WNS to
-0.67 ns and TNS to -25.7 ns (placement estimates on the merged nets). The
first start was stopped in its second round at 09:31, and the stage began
again from the ECO's database at 09:32. That start stopped in its first
round on the buffer removal, which came after the round's clock steps::

    launch registers: 4 moved to earlier branches, 0 clock buffers left without loads removed
    [ERROR EST-0104] inconsistent parasitics state

On the ECO's database with its extraction and no other change, the removal
took 163 buffers out (TNS -275.6 to -243.3 ns), so commit 25d3a9f removes
them before the clock steps, and the stage began again at 09:48.

=================  ===========  ========  =======  ==========  ========================================
Fix stage, round   Setup (ns)   TNS       Hold     Cells       Notes
=================  ===========  ========  =======  ==========  ========================================
before round 1     -8.52        -275.63   +0.04    63,975      ECO's database; 163 chain buffers removed
before round 2     -1.21        -113.16   -0.27    n/a         round 1 routed to 0 violations
before round 3     -1.21        -110.72   -0.10    n/a         round 2 routed to 0 violations
fix, end           -1.21        -110.73   -0.11    63,913      11:00; electrical round 3
=================  ===========  ========  =======  ==========  ========================================

The worst endpoints after the first round are the lookup's entries and
their clock gates (``_75599_`` and others at -0.8 to -1.2 ns), on paths of
about 45 cells from the event FIFO's entries through the labeler's event
decision to the gates' enables, which the second round's repair did not
shorten. full-17 read -0.70 ns at the same point. A register at the event
FIFO's output would take the FIFO's read multiplexer off these paths; that
is an RTL change and was not made.

To finish within the session, fix-again was left out: the clone's Makefile
had fix-last start from the fix stage's database (``FIX_INPUT=9_fix``),
and fix-last began at 11:03.

fix-last, the port registers' and taps' clock steps and one timing round on
the fix stage's routes, ended at 11:38 with setup -1.16 ns (TNS -107.7 ns)
and hold +0.04 ns. Before its round, 7 of core_clk's 90 port registers and
1 of axi_clk's 109 were more than 0.4 ns after their clock's mean; the tap
step found no better tap for DS3 (0.760 ns early) and DS4 (0.614 ns).

``flow/shift_hold.tcl`` on fix-last's routes and extraction listed six
pins, five of them the registers whose removal sign-off had missed in
full-17::

    u_regs.tree_wdata[16]$_DFF_PN0_/RESET_B -0.16
    u_regs.tree_wdata[20]$_DFF_PN0_/RESET_B -0.11
    u_regs.tree_wdata[24]$_DFF_PN0_/RESET_B -0.11
    u_regs.tree_wdata[25]$_DFF_PN0_/RESET_B -0.09
    u_regs.tree_wdata[0]$_DFF_PN0_/RESET_B -0.06
    u_labeler.u_rl0.rd_data[15]$_DFF_PN0_/SCD 0.04

The hold pass (fix-hold) began at 11:40 and ended at 12:00. It put one
delay cell in front of each of the six pins, none left short for want of
setup room in func, and its hold repair and routing ended at setup
-1.16 ns (TNS -108.4 ns) and hold -0.00 ns in func on the flow's
extraction.

Sign-off of full-19
-------------------

The finishing stage ended at 12:20 and the views at 12:24, when ``signoff
run signoff/lyssa_lpd.toml -j 12 --out build/signoff/full --record`` and
``make -k checks checks-selftest THREADS=2`` started side by side, the two
steps of ``make signoff``. At 12:37, when this record was written, 19 checks
had ended, among them:

- slack (61 of 63 items): setup in func and mbist at slow, -0.922 ns from
  ``u_front_end.u_event_fifo.entry[35]`` to the lookup's clock gate
  ``_75629_``, 191 of 25,753 endpoints, 59.4 ns in all. Hold in every mode
  at both corners, and removal in shift, passed.
- clocks (32 of 33 items): core_clk's port skew in shift at slow, 1.742 ns
  against at most 1.2 ns, at ``u_labeler.g_ds[4].u_ds.read_addr_q[1]``
  (5.647 ns against a mean of 3.905 ns), 9 of 5,688 registers reset from
  the ports over. Port skew in func and mbist and clock slew passed.
- electrical (28 of 28), antenna, equiv, gatesim (24 of 24), bench (17 of
  17), coverage, crossings, structure, placement, grid, parasitics,
  corners, sdc, constrained, exceptions and size passed.

DRC, LVS, power and IR drop had not ended. Our own checks on the final
database: the reset simulation (21 control bits known 233 core cycles after
reset, on the RTL and the netlist), scan (8 chains of 1,460 and 1,461
flops at 25 MHz) and BIST (5,133 core cycles, a stuck-at cell found in each
macro) passed. The targets check failed on DS4's SRAM clock, 0.614 ns early
at slow against 0.9 +- 0.2 ns, and passed the rest: 63,958 placed cells
(ceiling 64,000), decap 5.10%, 1,384 spare cells in 173 complete groups
within 140.9 um, and the other 14 offsets (RL0 0.921 ns). The floorplan
check passed at placement (54.0%).

Against full-17's sign-off, hold at fast, removal in shift, port skew in
func and mbist, clock slew and fanout now pass. What is left is setup on
the event FIFO's paths into the lookup, which needs the RTL change above,
the shift-mode skew of nine registers reset from the ports (DS4's read
address among them) and DS4's tap.
