Full pass 19: full-18's layout with the ECO routed once and a hold pass
========================================================================

Run full-19 lays out the RTL of commit 588e5c1 (the lookup's shortcuts keyed
by a run's own slot) with the flow of commit 57f4866. It is ``make
detail-route`` and then ``make signoff``, both with THREADS=8
ROUTE_THREADS=14, from an empty build folder, in a fresh clone of commit
c235153 with main's flow commits 80bdde0, c0190a2, 6316691 and 57f4866
applied, so ``make`` there runs the RTL of commit 588e5c1 with the scripts
of commit 57f4866. The run was stopped once in its global routing stage, at 06:47, for the
layout of a newer RTL (run full-20), and began again at 06:48 from its
unchanged clock tree database.

Changes to the flow
-------------------

==============================  ===============================================================
Stage                           Change
==============================  ===============================================================
ECO                             one round of antenna repair on the global routes, and one
                                global routing with Metal5's reserve halved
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
