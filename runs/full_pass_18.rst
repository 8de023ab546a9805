Full pass 18: the lookup's shortcuts, and clock routes kept short
==================================================================

The RTL change
--------------

Previous runs under bridged arches lost events. In the line after the
bridges, every tooth of a comb inside two arches holds the comb's slot,
which links to the inner arch's set, then to the outer one's, which is
mapped into the current line. With one previous run every three core cycles
the merge table's one read port gives each lookup at most three reads, and
these took four to six. Commit 588e5c1 gives the lookup four shortcuts, from
a slot whose walk took two steps or more to the root that it reached
(``rtl/lpd_labeler_lookup.sv``; plan, Labeling, Joining sets).

The new case ``arches`` runs nine frames. Each was also run on its own,
on the RTL before the change and after it (Verilator, as sign-off's bench
builds it), with EVENTS_DROPPED read where 0 is expected:

=================================================  ==============  ===============  =====
Frame                                              12.5 ns before  12.55 ns before  after
=================================================  ==============  ===============  =====
one arch around the comb                           0               0                0
two arches (the input of the case's first miss)    163             162              0
three arches                                       190             190              0
four arches                                        199             198              0
two arches, a blob between each two teeth          0               0                0
three arches, blobs                                48              47               0
four arches, blobs                                 143             139              0
four arches from column 0, 8 idle cycles a line    202             201              0
the same with blobs                                143             141              0
=================================================  ==============  ===============  =====

"After" holds at both periods. Outside the committed cases, 48 generated
cases of six random frames each (one or two nests of one to four bridged
arches around combs with teeth at every second to sixth column, some with
blobs between the teeth, specks around them, at 8, 20 or 82 idle cycles a
line) passed at pix_clk periods of 12.5, 12.55 and 12.8 ns (144 runs). On
the RTL before the change, 18 of 48 runs of the first 24 cases failed.
Five arches around the comb (six levels, beyond the rule) from column 0 at
8 idle cycles a line still lose 2 events.

Sign-off's lock, design, bench, mutants and coverage checks on commit
588e5c1 pass: bench 17 of 17 items, mutants 2 of 2 items. The mutants check
lists a new survivor, 26: bit 0 of the shortcut's place inverted when a
lookup records its slot. That mutant writes a slot recorded again into the
place beside its own, so it loses one other slot's shortcut. On the arches
frames moved to column 20 at 8 idle cycles a line, its event FIFO held up
to 5 events where the design's held 2, and on probes with combs nested in
the gaps of a wider comb, built to need the lost shortcut, the two did not
differ. Neither lost an event, so no case catches it yet. ``make mutant-proofs`` proves 17, 96, 102 and 104 again on
this RTL.

The shortcuts add 662 cells to the lookup in a synthesis of that module
alone (3,822 against 3,160), and the whole netlist has 50,547 cells after
synthesis against full-17's 49,347.

The layout
----------

.. image:: floorplan_18.png

The picture is ``make floorplan-png`` on full-18's routed database before
the ECO stage.

Run full-18 is ``make eco THREADS=8 ROUTE_THREADS=14`` and then ``make
signoff`` with the same settings, from an empty build folder in a fresh
clone. Synthesis ran at commit 588e5c1. The clone moved to commit 7f85a27
before global placement, to commit cdf33cc during the clock tree stage
(changes to the fix stage and the targets check only), to commit 9758bb8
before the ECO stage started, and to commit 683c61e when that ECO was
stopped (section ECO stage). Every stage therefore ran with the scripts of
commit 683c61e, and ``make`` at that commit finds each finished stage's
inputs unchanged.

Run full-17's misses at sign-off came mostly from clock nets routed far
round, found by comparing each clock net's routed length in the DEF with
the half perimeter of its pins:

- three leaf nets of the result registers' clock gate, along the east edge,
  routed 3.2 to 4.3 mm for 540 to 570 um apart by the ECO's global routing
  of every net (after the routing stage they had been direct). The edge's
  vertical tracks were 50 to 70% used on Metal4, and the routes went 1 mm
  west through the tree store's channels and back. The result registers
  came 1.3 to 1.6 ns after the clock's mean, the port skew that sign-off
  failed;
- four SRAM tap lines whose two ends lay on two sides of a macro row, routed
  round the row's end, 1.2 to 1.6 mm for 190 to 520 um, already at the
  routing stage. TR2's and TR3's clocks came 0.35 and 0.51 ns ahead of the
  registers instead of 0.9 ns;
- 20 repeaters that the clock tree stage's last round of long-net repair had
  put beside their drivers, 790 to 880 um from their single loads.

The fanout misses came from the fix stage's own clock steps. The last
incomplete spare group was an antenna diode on a spare cell's tie net.

Commits 7f85a27, aa4d52c, cdf33cc and 9758bb8 change the flow for these:

==============================  ===============================================================
Stage                           Change
==============================  ===============================================================
clock tree                      SRAM and port-gate taps only from points whose line to them
                                passes no macro, where there are such points within reach; a
                                repeater that takes over a net has its loads grouped at once
ECO                             clock nets that the repair leaves alone keep their global
                                routes, and their cells stay put through legalization; chain
                                buffers whose output misses setup go before the repair
fix                             at most 8 loads on a gate output or a slow-clock buffer
targets check                   antenna diodes are not spare cells
==============================  ===============================================================

Stages
------

=================  ===========  ========  =======  ==========  ========================================
Stage              Setup (ns)   TNS       Hold     Cells       Ended; notes
=================  ===========  ========  =======  ==========  ========================================
place              -0.61        -12.10    n/a      50,059      17:04; 52.9% utilization
cts                -1.33        -139.36   +0.05    58,525      17:16
groute             -1.75        -260.65   n/a      61,208      17:29; 58.8%, no overflow
droute             -2.03        -241.69   -0.23    61,208      17:54; 0 violations
=================  ===========  ========  =======  ==========  ========================================

The droute row is the ECO stage's reading of the routed database with
extracted parasitics. The shortcuts cost setup margin: 1,452 more cells at
placement than full-17 (48,607), and the worst paths after the clock tree,
from the event FIFO's read pointer through the labeler's event decision and
the merge-table write to the lookup's entries (among them the new
``entry_hops``), about 0.8 ns worse than full-17's at global routing. The
path to RL0's write data also ran through 31 single-load ``sg13g2_buf_1``
within 20 um that the clock tree stage's setup repair had left under
``rebuffer`` names, 3.2 ns of that path.

The SRAM taps chosen among points on their own side of the macros came out
0.58 ns (RL0), 0.65 ns (DS4) and 0.74 ns (DS1) ahead at slow at the clock
tree stage, against 0.89 to 0.93 ns in full-17; the other twelve 0.81 to
0.96 ns.

ECO stage
---------

The ECO's start at commit 9758bb8 (17:55) removed 136 hold and chain
buffers on failing setup paths, and its repair took setup from -2.03 to
-1.03 ns (TNS -130.4, at ``u_labeler.u_lookup.entry_addr[8]``) with 1,946
cells added, 1,145 of them for hold. It kept the routes of 4,408 clock nets.
Global routing then left 67 gcells over after 100 rounds, in the tree
store's channels and along its east side::

    Total          2800345        652942           23.32%             8 /  6 / 67
    [ERROR GRT-0116] Global routing finished with congestion.

and none with Metal5's reserve halved. Antenna repair on those global
routes took the violations from 293 to 82, 18 and 7 in its first two
rounds, but its third round stayed in incremental global routing from
19:26 until the stage was stopped at 20:32 (24 passes, rerouting 685 nets).
Commit 683c61e runs two rounds there and leaves the rest to the repair on
the detailed routes. The ECO began again at 20:33 and repeated the same
repair and global routing; at 21:45, when this record was written, it was
still rerouting 411 nets in its second round of antenna repair, so the run
has no ECO, fix or sign-off figures yet.

Not done
--------

- The ECO's result, the three fix passes, the finishing stage, the views,
  sign-off and our own checks on full-18. ``make signoff`` in its build
  folder goes on from the ECO.
- A check that the kept clock routes come out short after the ECO and that
  the port registers sit within 0.5 ns of their clock's mean.
- RL0's SRAM clock, 0.58 ns ahead at the clock tree stage with the new tap
  rule, is outside 0.9 +- 0.2 ns unless the fix stage's tap step moves it.
- Hold at fast and removal in shift, which full-17's sign-off failed, have
  no mend: the flow times func mode only.
- Setup: the paths from the event FIFO to the lookup are about 0.8 ns worse
  than full-17's at global routing.
