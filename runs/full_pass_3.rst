Third full pass: legalization that keeps the fences' cells spread
=================================================================

The second pass (``full_pass_2.rst``) put fences round the tree-store column
and widened its channels, but global routing still stopped with 519 overflow
counts (full-2c). This pass found the cause in legalization, changed it, and
took the design through global and detailed routing, the ECO stage and the
filled GDS to a full sign-off run. The run is ``full-3``: placement to
detailed routing ran on commit 83879f8 with ``make detail-route THREADS=8``;
the ECO and finishing stages ran on the working tree of the commit that
records this pass, which adds the antenna rounds and the net comparison to
``flow/eco.tcl`` and takes the fences down in ``flow/finish.tcl``. The
figures come from the stages' logs in ``build/flow/`` and from the sign-off
run named below.

Why global routing overflowed
-----------------------------

Most of full-2c's overflow counts were gcells over the macros with no
capacity, used by 38 nets. Routed alone, those nets went round the macros
with no overflow, so they were not forced across by their pins: the maze
router had sent them over the macros because the gcells round them were
full. Three rounds of global routing on full-2c's database put 422 of the
remaining counts in three places, all at x = 3,000 to 3,100 um: the top zone
(every row from y = 979 to 1,087 um was full in the horizontal direction),
channel B and channel A. Across a cut at x = 3,070 um through the top zone
506 nets crossed, 370 of them between standard cells.

A map of cell area in 50 by 28 um bins showed why. After global placement the
fences' cells were spread along their channels at 30 to 60% density; after
detailed placement they lay in two heaps at the channels' ends (x = 2,935 to
3,100 um and 3,600 to 3,660 um) at 90 to 108%, with the middle of each
channel empty. Channel A's 911 cells, counted in 50 um columns::

    global placement   47  28  50  69  36  40  93 170  98  37  20  28  16  21  34  13
    legalized          90 186 216  96   0   0   0  25  56  11   0   0   0  53 153  25

The legalizer, given a fence as a region, packs its cells against the
region's ends, and its reported growth in wirelength was 9%.

Legalization in two rounds
--------------------------

``legalize`` in ``flow/fences.tcl`` now takes the fences down and legalizes
in two rounds: first the zones' cells alone, with every other cell held,
cells outside their fence moved to its nearest point and strips round each
fence blocked; then every other cell, with the zones' cells held and the
zones blocked. The fences then go up again with the same members. Every stage
from detailed placement on legalizes this way. On the same global placement
(commit 83879f8)::

    legalized HPWL growth   2% and 2% (was 9%)
    legalize: 2806 zone cells, 50127 others, 0 outside their fence
    channel A, legalized    39  42  61  83  46  52 107 181 112  41  24  26  24  22  45   6

Repair on global routes and ``repair_antennas`` legalize their own cells, and
both stopped on cells that landed in a fence (``DPL-0036``), so they run with
the fences down (``flow/fence_state.tcl``).

Placement, scan and clock tree
------------------------------

::

    timing in functional mode       worst slack max -2.50   tns max -70.69   (full-2b: -3.15, -86.45)
    placed cells: 45155, cell area 1012421 um2, macro area 1529994 um2, utilization 51.0%
    scan: 11222 flops in 8 chains, 4 lockup latches
    after the clock tree and repair worst slack max -1.01   worst slack min 0.05   tns max -2.16
    placed cells: 53522, cell area 1234438 um2, utilization 55.4%

The clock-tree figures are estimated from placement with scan_en free, at
both corners. 13 of 15 SRAMs are within 0.9 +- 0.2 ns of the mean register
arrival at slow; DS0 (0.270 ns) and RL0 (0.289 ns), at the west end, are not.

Global routing
--------------

Global routing ended with no overflow after 14 of 30 rerouting rounds, in
2.5 minutes (full-2c: 519 after 30 rounds)::

    Metal2          326723        124553           38.12%             0 /  0 /  0
    Metal3          784038        316295           40.34%             0 /  0 /  0
    Metal4          808323         74512            9.22%             0 /  0 /  0
    Metal5          982321        149600           15.23%             0 /  0 /  0
    Total wirelength: 6122800 um

The rest of the stage::

    spares: 175 groups, 1400 cells, 2.18% of 64111 instances, 0 cells beyond 150 um
    timing after global routing   worst slack max -2.61   worst slack min -0.48   tns max -118.99
    global route repair: 650 hold buffers
    decap: 5407 cells, 68113 um2, 5.10% of the standard-cell area 1335435 um2, within 20 um of an SRAM
    antennas: 331 nets before repair, 136 diodes, 0 nets after
    setup at slow -0.64 ns (u_labeler.u_lookup.entry_word[16]), tns -38.11; hold at fast -0.06 ns
    placed cells: 55837, cell area 1269594 um2, utilization 56.1%

Detailed routing
----------------

Detailed routing converged in seven iterations, 48 minutes in all on eight
threads::

    iteration 0: 19300   1: 3290   2: 2544   3: 49   4: 15   5: 2   6: 2   7: 0 violations
    detailed routing: 0 violations
    [INFO ANT-0002] Found 38 net violations.

With extracted parasitics, before the ECO (scan_en free, both corners): worst
setup -0.61 ns, worst hold -0.24 ns, TNS -6.83 ns.

The layout after global routing is ``full_pass_3.png``.

The ECO stage
-------------

The ECO's repair works on extracted parasitics. In each attempt below it
gave the same result (scan_en free, both corners, the flow's own view)::

    timing before the ECO   worst slack max -0.61   worst slack min -0.24   tns max -6.83
    repair_design           58 buffers, 4 resized, 77 nets
    setup repair            WNS -0.002 ns, 2 endpoints left (RSZ-0062), worst _69213_/GATE
    hold repair             384 hold buffers, worst hold +0.050 ns
    eco: 442 cells added

Routing the change did not work on the routed database, in three attempts:

1. Rerouting the nets of new, resized and moved cells (2,911 nets): the
   router stopped in its first iteration on 41 wires that it called
   non-orthogonal (``DRT-1010``), each on a net with an SRAM pin, where the
   routed wire leaves the pin with a short off-track jog. The database's DEF
   shows those wires as orthogonal.
2. Also rerouting every net whose pins changed (pin swaps, 2,971 nets): the
   same 41 nets.
3. Also taking up the wires of every net with an SRAM pin (3,665 nets): the
   router then stopped on two nets with a port pin; with those taken up too
   (3,856 nets), its first iteration ended with 589,785 violations (143,134
   Metal2 minimum-area and 256,321 Metal3 shorts), against 19,300 on the
   first route from global routes. That run was stopped.

``flow/eco.tcl`` (commit 1ddeb76) now takes up every signal and clock wire
after the repair and routes the design again from global routing, with
diodes on the global routes, as the routing stages do. Run on this run's
database (directly, not through make, with the constraints of aa8d467), it
took 43 minutes on eight threads::

    eco: 442 cells added
    eco: wires of 61025 nets taken up
    global routing: no overflow, 6,235,538 um
    diodes: 81 and 13 on the global routes
    detailed routing, iterations 0 to 6: 17958, 3280, 2653, 36, 10, 0 violations
    [INFO ANT-0002] Found 39 net violations.
    placed cells: 56373, cell area 1276987 um2, macro area 1529994 um2, utilization 56.3%

It came too late for the recorded sign-off run, which therefore judges the
routed database without the ECO. A partial sign-off run on the ECO's
database is at the end of this record.

Finishing
---------

The finishing stage (commit aa8d467's ``flow/finish.tcl``, which takes the
fences down before filler placement) ran on the detailed-routing database in
a folder of its own::

    [INFO DPL-0001] Placed 159002 filler instances.
    fill_front: Activ density 36.80%, GatPoly density 24.54%

Sign-off
--------

``signoff run signoff/lyssa_lpd.toml -D final=FOLDER -j 6 --out
build/signoff/full_3_noeco --record``, where FOLDER holds the finished
detailed-routing database (no ECO), with the working tree of commit aa8d467
(its ``signoff/pending`` updated to this run's misses) and the constraints
of aa8d467, whose shift mode drops hold on the pixel synchronizers' D inputs.
The flow's stages read only the functional constraints, which that change
leaves as they were.

By check (``report.json`` of that run; the times are seconds from its
start, with six jobs beside the ECO run on eight threads):

* Passed: lock, design, size, bench (17 of 17), structure, placement, equiv,
  crossings, grid, parasitics, corners, exceptions, constrained, routing (6
  of 6, no violations), sdc, gatesim (24 of 24, ``axireset`` included),
  power, macros, ir (static, the five taps per rail), mutants and rtl.
* Slack, on the pending list: setup -0.93 ns at slow in func and mbist (41
  endpoints, -9.18 ns in all, worst ``u_regs.core_start[3]`` to
  ``u_regs.axil_rdata[10]``); hold -0.34 ns at slow, -0.12 ns at typical and
  -0.10 ns at fast in func and mbist, and -0.34 ns in shift, on scan inputs
  of ``u_regs.tree_wdata`` and on tracker records. The synchronizers' -2.29
  ns in shift is gone with the new exception.
* Clocks, on the pending list: 301.8 ps of clock slew at typical on 104 of
  11,226 clock pins (worst ``u_regs.axil_rdata[13]/CLK``), and port skew in
  shift at slow 1.23 ns against 1.2 ns on 16 of 5,226 port registers
  (tree-store read registers, up to 5.01 ns against a mean of 3.78 ns).
* Electrical, on the pending list: 137 pins over the slew limit at slow
  (4.19 ns against 2.51 ns on the tree-store address), 50 over the
  capacitance limit (443 fF against 300 fF on tree-store read registers'
  outputs), and TR0's data inputs at 0.74 ns against 0.48 ns at typical.
* Antenna, on the pending list: 38 nets, worst ratio 333.3.
* LVS: 14 of 15; two faults at the lower edges of TR1 and TR3, where a wire
  touches the macro's inner Metal1 at x = 3,297.68 um, above decap cells in
  the row that abuts the macro. Not on the pending list when the run
  started; added since.
* DRC, failed: 3 of 19 items pass. 1,554 M1.b and 774 M1.e markers, about
  70 for every 100 um along the tree-store macros' edges (for example at
  TR2's lower edge, y = 623.95 um); global density of Metal1 to Metal4 under
  35% (M1.j to M4.j) and 27 windows of 800 um under 25% (M1Fil.h to
  M4Fil.h); 3 NW.b1, 4 NW.d and 12 pSD.c, pSD.d, pSD.f and pSD.g markers at
  macro edges (TR1's and TR3's lower edges among them, near the LVS faults).
  No Activ or GatPoly density item fails. The drc check took 8,003 s, most of it in one deck.

The run ended ``SIGNOFF FAIL lyssa_lpd (not signed off): 23 passed; failed:
drc, lvs; open: antenna, slack, clocks, electrical`` and wrote its figures to
``signoff.csv`` (setup slack -0.93 ns, power 63.1 mW among them).

Partial sign-off on the ECO's database
--------------------------------------

The finishing stage then ran on the ECO's database (outside make), and
``signoff run signoff/lyssa_lpd.toml -j 4 --only
slack,clocks,electrical,antenna,routing,lvs --out
build/signoff/full_3_eco_partial`` (not recorded) gave:

* Slack: setup -1.19 ns at slow in func and mbist, 84 endpoints, -26.68 ns
  in all (worst ``u_mbist.bist_start`` to TR3's BIST collar), worse than
  before the ECO (-0.93 ns, 41 endpoints); hold met at slow, -0.06 ns at
  typical and -0.13 ns at fast on 2 to 5 endpoints (TR4's address register
  into TR4's address pins), against -0.34 ns before. Routing everything again
  changed the wires that the repair had been judged on, so setup moved the
  wrong way; an ECO that keeps the routing needs a router that reads its own
  wires, or a route from DEF.
* Electrical: 122 pins over the slew limit at slow (TR0's data inputs at
  1.89 ns against the SRAM pins' 0.60 ns) and 39 over the capacitance limit
  (the labeler's merge write data, 454 fF against 300 fF).
* Antenna: 39 nets, worst ratio 1016.8 (``_17482_`` on Metal3).
* Routing: 6 of 6 items pass, no violations.
* Clocks: port skew now passes; clock slew at typical 407.8 ps on 119 pins
  (worst ``u_regs.axil_rdata[13]/CLK`` again).
* LVS: the same two faults at TR1's and TR3's lower edges.

That run's verdict was SIGNOFF FAIL, from the clocks check: its pending row
for port skew no longer matched a miss.
