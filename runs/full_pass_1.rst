First full pass: scan, clock tree, routing, GDS and sign-off
=============================================================

This pass took the frozen RTL (the RTL of commit 5146dcd, LANES = 4) on the
fixed outline through every stage of the flow, from synthesis to the filled
GDS, and then ran the full sign-off command. It is the run ``full-1`` in
``runs.rst``. The stages ran with ``make final THREADS=8 ROUTE_THREADS=8`` on
the working tree of the commits named below, and the figures come from their
logs in ``build/flow/``.

Outline and placement
---------------------

The outline is fixed at RTL freeze from the measured area (``doc/plan.rst``,
Floorplan). At detailed placement the cells take 1,063,707 um2 with tie
cells and the macros 1,529,994 um2, so a core of 3,869.76 by 1,288.98 um
gives 52.0%::

    NOTE: utilization 52.0% (cells 1063707 um2, macros 1529994 um2, core 4988043 um2), target 52%
    placed cells: 44925, cell area 1007257 um2, macro area 1529994 um2, utilization 50.9%

The second line leaves out the tie cells. The wider outline also eased timing
at placement, from -0.35 ns on the trial outline to +0.15 ns (ideal clocks).

Scan
----

Eight chains of 1,402 or 1,403 flops, with four lockup latches where chains 0
and 7 pass through the pixel and AXI domains::

    scan: 11222 flops in 8 chains, 4 lockup latches

The stitched scan outputs now pass through an AND with test_mode, so the
four-state reset check passes on the stitched netlist
(``RESET CHECK PASS: 21 control bits known in 233 core cycles``). A first
run of this pass also wrote scan-chain records into the database. OpenROAD
gives them no name and its Tcl and Python interfaces cannot set one, and
write_def then stops (``basic_string: construction from null is not
valid``), which stopped sign-off's export. The scan stage no longer writes the
records, and the floorplan check now traces each chain through the netlist
instead.

Clock tree
----------

Trees for the three clocks, at most 8 sinks a net, with 100 buffers that
split root nets above that limit and 21 delay buffers that bring axi_clk onto
core_clk::

    axi_clk: 21 delay buffers, means now core_clk 4.533 and axi_clk 4.557 ns at slow, 2.383 and 2.250 at fast

The SRAM clock pins are hung on early taps of the ungated core_clk tree. The
first search, limited to taps within 250 um, left RL0, RL1 and MT only 0.21
to 0.45 ns early, because the nets near the bottom row's west end are all
late leaves. The search now widens to 1,000 um while no tap comes within
0.1 ns of the target. Offsets at the slow and fast corners after the change
(estimated parasitics)::

    DS0 0.550 0.264   DS1 1.118 0.536   DS2 0.918 0.506   DS3 1.028 0.479   DS4 1.133 0.526
    RL0 0.212 0.121   RL1 1.136 0.554   MT  1.053 0.569   TS  0.940 0.452   TH  1.131 0.452
    TR0 1.034 0.403   TR1 1.037 0.405   TR2 1.070 0.389   TR3 1.068 0.387   TR4 1.081 0.487

RL0 and DS0, at the west end, still find no early tap within 1,000 um, since
the core_clk trunk comes from the east edge. This is open.

Repair at both corners after the tree added 26 cells for setup and 4,287 hold
buffers, and 280 more hold buffers at the SRAM pins once the taps were in
place. Timing after the stage (estimated parasitics, scan_en free)::

    worst slack max -0.31   (u_labeler.u_clock_gate.u_cell/GATE)
    worst slack min 0.05
    tns max -1.63

The one failing path is the labeler's clock-gate enable. It starts at the
core reset synchronizer, which the tree clocks 4.52 ns late, passes a hold
buffer and eight levels of the reset net's buffer tree, and ends at a gate
whose clock arrives 1.97 ns after the edge, with 0.56 ns of setup. The
asynchronous reset and BIST inputs had shown -0.77 ns as well, because their
budgets counted from the mean register arrival and so put the tree's latency
inside their one-period bound. They now count from the clock edge at the
pins.

Global routing
--------------

The first global route did not end: after 37 minutes it was still in
FastRoute's maze rerouting. A run limited to three rounds finished in 45 s
and showed why::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          326169        107783           33.05%             1 /  4 / 1289
    Metal3          571821        231295           40.45%             2 /  1 / 300
    Metal4          807103         89800           11.13%             1 /  5 / 4651
    Metal5          921797        166061           18.01%             4 /  1 / 365
    Total          2626890        594939           22.65%             8 / 11 / 6605

Every vertical overflow entry (5,938 of 6,605) has a capacity of zero and a
usage of one to five, and lies over a tree-store macro (y = 393 to 458, 518
to 583, 624 to 689, 748 to 813 and 854 to 919 um). We first read these as the
macros' pins, which lie in gcells that the blockage leaves with no vertical
capacity, and so as overflow that no rerouting could remove. Halving the
layer adjustments only brought the total to 4,504, and a region adjustment
over the tree store lowers capacity further rather than raising it. The
remaining 667 horizontal entries, one or two over a capacity of 16 to 22, sit
in the tree-store channels.

On that reading the flow routes with ``-allow_congestion`` and ten rounds of
rerouting (3.5 minutes), and detailed routing was left to decide. Detailed
routing showed the reading to be wrong (below): the entries are vertical
routes across the macros.

After the repair at global routing (estimated from the global routes, both
corners, scan_en free)::

    res_tready (input)                u_result_out.reserved[2]/D     -0.66
    u_regs.core_start[3]/Q            u_regs.axil_rdata[2]/D         -0.46
    u_front_end.u_event_fifo.read_pointer[0]/Q   clock gate _69213_/GATE   -0.42
    worst hold at slow -0.41 ns, at fast -0.15 ns (scan inputs of the tree store's write registers)
    tns max -21.53

Repair left setup 84 endpoints short (``RSZ-0062``) and hold 5 (``RSZ-0064``).
The electrical report shows the register file's tree write data reaching the
five tree-store wrappers at 4.2 to 5.7 ns of slew against 2.5 ns; the ECO
stage now runs repair_design for this. Decap and spares::

    spares: 180 groups, 1440 cells, 2.23% of 64656 instances, 0 cells beyond 150 um
    decap: 5418 cells, 63789 um2, 5.00% of the standard-cell area 1275561 um2, within 40 um of an SRAM

Three faults of the stage were found on the way and fixed: one tie cell fed a
whole spare group's 18 inputs (repair_design then stopped on the dont_touch
spares, ``RSZ-3006``, and the fanout limit of 8 was broken), decap ran past
the end of cut rows into macro area (3,740 cells outside rows, one overlapping
TR0), and ``repair_antennas`` after its first 132 diodes stayed over ten
minutes in the incremental rerouting, again against the pin-edge overflow.
The stage now inserts no diodes; 197 nets broke the antenna rules after
global routing. This run's global-route database was completed from the
stage's checkpoint before decap with the committed second half of the script.

Detailed routing
----------------

The first detailed route, with up to 64 iterations, converged slowly::

    iteration 0: 19514 violations   iteration 1: 9560   iteration 2: 8999   iteration 3: 7008   iteration 4: 6915

At about ten minutes an iteration it would not have finished in this
session, so it was stopped and run again with at most six iterations, to give
a routed database for the sign-off run. The committed stage still allows 64.

The second run ended after seven iterations with 6,809 violations::

    [INFO DRT-0198] Complete detail routing.
    [INFO ANT-0002] Found 153 net violations.
    detailed routing: 6809 violations
    Short 5708, Metal Spacing 1055, Cut Spacing 46; Metal4 6149, Metal5 589, Via4 46

6,738 of them lie over the five tree-store macros (TR3 2,557, TR2 2,269, TR1
951, TR0 850, TR4 111) and 5,643 involve VDD or VSS. They are signal wires on
Metal4 that cross a macro over its Metal4 supply pins, for example::

    violation type: Short
        srcs: net:_17778_ net:VDD
        bbox = (2989.8200, 671.0150) - (2990.0200, 674.6650) on Layer Metal4

So global routing's zero-capacity entries were real routes across the macros,
and allowing congestion handed them to detailed routing, which cannot remove
them. Only Metal5 (horizontal) may cross a macro, so in the tree-store column
every vertical connection between two channels, or between a channel and the
logic above or below the column, has to go round the column's ends. The
placer put collar, driver and capture registers, clock-tree leaves and scan
neighbours in different channels with nets between them. The next pass needs
the column's vertical traffic taken out of the channels: a placement fence
for each tree-store wrapper in its own channel, scan ordering and clock
clusters that do not cross the column, and a vertical routing gap through the
column, or fewer macros a column. Global routing must then end without
overflow, and ``-allow_congestion`` goes.

GDS
---

The ECO stage was not run in this pass: the routed database went straight to
the finishing stage, which placed 157,981 filler cells, added metal fill on
Metal1 to Metal5, and merged the GDS. The flow adds no Activ or GatPoly fill
yet. The clock-tree nets that were named like their buffers (which Verilog
rejects) were renamed in this run's routed database by a one-off script; the
committed clock-tree stage now names them apart. The layout picture is
``full_pass_1.png``.

Sign-off
--------

``signoff run signoff/lyssa_lpd.toml -D final=<this run's folder> --record``
ran every check on the routed database and the filled GDS. By class:

* Passed: lock, design, size, bench, coverage, mutants, structure, equiv,
  crossings, placement, macros, grid, parasitics, corners, sdc, constrained,
  exceptions, power.
* Timing (slack): setup -1.22 ns at slow in func and mbist (30 endpoints,
  worst ``u_regs.core_start[3]`` to ``u_regs.axil_rdata[2]``); hold -0.21 ns
  in func and mbist on scan inputs in the tree store; hold -2.66 ns in shift
  from the pixel FIFO's entries into its core-side read register.
* Clocks: 823 ps of clock slew at typical on 210 tree-store register clock
  pins (limit 150 ps).
* Electrical: the tree write data from the register file, 903 fF and 6.35 ns
  at slow, and TR4's mask pins at 0.69 ns against 0.6 ns.
* Antenna: 153 nets, worst ratio 675.6.
* Routing: 4 of 13 items; 5,599 Metal4 shorts, 891 Metal4 and 171 Metal5
  spacing markers, 416 Metal5 shorts and 878 traced shorts, nearly all over
  the tree-store macros, as detailed routing left them.
* Gate-level simulation: ``axireset`` on both netlists, from the inferred
  clock gates' test enable (fixed in synthesis since, not rebuilt).

The drc, lvs, ir, rtl, goals and record checks had not finished when this
record was written (the routing check alone took 33 minutes), so no line of
``signoff.csv`` comes from this pass. The same netlist's rtl check
passed on the global-routed database of this pass, whose cells are the routed
database's.

Own checks
----------

On the routed netlist and database (``make check-scan check-reset-netlist
check-bist check-targets`` with this run's files):

* Four-state reset: ``RESET CHECK PASS: 21 control bits known in 233 core
  cycles``.
* Scan shift through all eight chains: ``SCAN CHECK PASS: 8 chains shifted
  at 25 MHz, lengths 1402 1403 1403 1403 1402 1403 1403 1403``.
* BIST entered in mid-frame, with a good run and one with a stuck-at cell in
  TH: ``BIST CHECK PASS: 5133 core cycles from mbist_en to mbist_done, fault
  in TH found``.
* Targets, 10 misses: decap 4.75% of the standard-cell area when tie cells
  count (the flow's own count, without them, gave 5.00%); 37 of 180 spare
  groups no longer complete after legalization, with one cell 279 um from a
  complete group; and the SRAM clock offset, which with extracted parasitics
  and the register mean of 2.91 ns at slow is within 0.9 +- 0.2 ns for only 7
  of 15 macros (RL0 is 0.09 ns late).

Not run
-------

The ECO stage, diode insertion, and a second pass with
the synthesis fix for the inferred clock gates. The floorplan check on the
final database (chains traced through the netlist) had not finished.

Activ and GatPoly fill (``flow/fill_front.py``) joined the finishing stage
after this run. On this run's GDS it placed 13,064 Activ squares and 13,619
GatPoly bars in 72 s, for 36.8% Activ and 24.5% GatPoly over the die. On a GDS
of the same design made from the global-routed database, the kit's density
deck found AFil.g (33.2% against at least 35%) failing without the fill and
passing with it, and its fill-rule tables found no AFil or GFil violation.
The squares are 3.8 um on a 5 um grid rather than the kit's 3.4 um, since
3.4 um reached only 36.2%.
