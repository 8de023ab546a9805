Run full-25: the detours east of the tree store, and less reserve on the vertical layers
=======================================================================================

This record reads why run full-24 (``full_pass_24.rst``, flow of commit
dc299e4, RTL of commit 9d16042) failed in its ECO stage and why the ECO's
setup repair left -2.37 ns at the result queue's output registers, states
the change made for both (commit 4aace05), and what run full-25, which
takes that change, reached.

What full-24's databases show
-----------------------------

Read on full-24's databases in the cached build folder, before full-25
replaced them: ``8_detail_route.odb`` with the ECO's extraction at slow
(``9_eco_before_slow.spef``), and ``9_eco_failed.odb`` with the ECO's
congestion report.

The ECO's overflow. Of the 544 gcells over in the report (593 tracks), 390
have no capacity at all and carry one net; they lie inside the east ends
of the tree store's macros TR0 to TR4 (x 3,456 to 3,689 um) and round them,
between x 2,800 and 3,900 um and y 200 and 1,000 um. The nets that cross
them have every pin in the strip between those macros and the east die
edge (x 3,690 to 3,910 um): for example ``_11134_`` from (3,861, 211) to
(3,823, 536) and ``_11007_`` from (3,880, 189) to (3,869, 544), each
crossing TR1's east end. The strip holds the result queue, the registers,
the port logic and their hold buffers; its cells (no fill, decap or taps)
cover 42.9% of it after the clock tree, 46.9% after detailed routing and
50.9% after the ECO's repair, whose hold buffers there went from 881 to
1,454.

The result queue's paths. The worst path after the ECO's repair,
``u_result_out.queue_entry[5][62]`` to ``u_result_out.res_tdata[62]``,
reads -2.40 ns on the detailed routes with that extraction:

- its launch clock comes 7.314 ns after the port, 3.33 ns after the mean
  of 3.983 ns; 1.42 ns of that lie on ``clock_repeat_net_417``, one
  repeater net whose pins are 220 um apart;
- ``_47843_`` (sg13g2_a22oi_1) drives 552 fF on ``_00455_``, a net of one
  load 320 um away, in 4.99 ns.

Routed against half their pins' box, 221 nets of the layout are over
500 um longer, the worst 4.2 to 4.8 mm of wire for 0.3 to 0.6 mm; of the
ten longest detours all lie inside the strip, among them the result queue's clock repeater nets
(``clock_repeat_net_407`` to ``_417``), ``axil_rdata[9]``,
``res_tdata[9]`` and ``res_tdata[48]``. The detailed routes follow their
guides: the guides of these nets in ``7_global_route.odb`` already reach
x 2,700 to 2,800 um and the top die edge.

Cause. Vertical routes in the strip have Metal2 and Metal4 only, and the
macros beside it block Metal2 to Metal4. With the routing stages' reserve
of 0.65 on Metal2 and 0.15 on Metal4, the global router's rerouting rounds
moved the strip's overflow onto a few nets that go west over the macros on
the horizontal layers, down or up the channel west of the tree store, and
back, as the guides' boxes show. The ECO's repair then added 573 hold
buffers in the same strip, and its global routing, with the clock routes
kept, found no room for their nets. Whether the late clocks of the
detoured repeater nets are what those hold buffers answer was not read.

Global routing trial
--------------------

The global route stage's second routing (100 rounds, Metal5 at half its
reserve, layers Metal2 to Metal5) was run again on full-24's repaired
database ``7_1_repaired.odb`` with seven threads, once as the stage has it
and once with the vertical layers' reserve lowered. "Beyond 300 um" counts
the strip's 4,101 nets whose guides reach more than 300 um past their
pins' box.

==================  ======  ========  ==========  ===============  ==========
Reserve M2 / M4     Rounds  Overflow  Wire (m)    Beyond 300 um    Of them
                                                                   clock nets
==================  ======  ========  ==========  ===============  ==========
0.65 / 0.15         30      0         7.07        29               15
0.5 / 0.05          14      0         6.73        0                0
==================  ======  ========  ==========  ===============  ==========

The first row matches the stage's own second routing in full-24
(7,077,729 um). With the lower reserve the farthest reach beyond the pins'
box is under 300 um for every net of the strip; Metal2 carries 35.7% of
its derated capacity and Metal4 7.3%.

Change
------

Commit 4aace05 sets Metal2's reserve to 0.5 and Metal4's to 0.05 in the
global route stage (both routings) and in the ECO's global routing. It is
in those two stages, not in ``flow/settings.tcl``, so the cached stages up
to the clock tree stay valid. Detailed routing with Metal2's smaller
reserve had not been tried when this was written.

Run full-25
-----------

``make final THREADS=4`` in the cached build folder of a checkout of
commit 4aace05, from full-24's clock tree database (its synthesis to clock
tree stages' inputs are unchanged), started at 14:23.

First global routing: no overflow, 6,612,343 um of wire (full-24:
6,679,627 um), setup -1.17 ns (TNS -194.9 ns, worst at
``u_labeler.finish_set[5]``) and hold -0.60 ns on the routing estimates
before the stage's repair.

The global route stage ended at 14:33, ten minutes after it started
(full-24's took 83 minutes): 872 hold buffers from its repair, the second
routing with no overflow and 6,694,416 um of wire (full-24: 7,077,729 um),
no net of the strip beyond 300 um of its pins' box, 62,391 cells (full-24:
62,567), 1,384 spares and decap at 5.10%. Its last timing on the second
routing's estimates:

================  =================  ==============================================
Check             full-25            full-24
================  =================  ==============================================
setup, slow       -0.92 ns           -1.54 ns
TNS, slow         -101.0 ns          -113.8 ns
hold, slow        -0.33 ns           (not recorded)
hold, fast        -0.32 ns           -2.04 ns
================  =================  ==============================================

The worst setup endpoint is ``u_tree_lanes.g_macro[3].u_tr.u_collar.element[1]``
and the worst hold pin DS4's ``A_DIN[24]`` at both corners. The global
route stage checks antennas on its routes only and found 292 nets, which
the detailed routing stage repairs.

The detailed routing stage (14 threads) ended at 15:17: no violations,
5,332,357 um of routed signal and clock wire (full-24: 5,546,650 um), 841
diodes in five antenna rounds (283, 29, then a few nets), and one net still
over the antenna ratio after the fifth round (full-24: none). 131 nets are
routed more than 500 um longer than half their pins' box (full-24: 221); the
longest detour is 1.9 mm on a net of 1.0 mm that crosses the tree store,
and none of the strip's 4 mm detours is left.

What is not done
----------------

The ECO stage started at 15:17 and was stopped unfinished when work on it
ended. Nothing of full-25 after detailed routing has been judged: the
antenna net left, the ECO's global routing, setup, hold, the port skew items
and DS4's SRAM clock are open, and sign-off has not run. The layout picture
of this run's clock tree database is ``floorplan_24.png`` (the same
database).
