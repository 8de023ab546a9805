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

The fix stage stopped in its first round, before routing::

    fix round 1: wires of 595 nets taken up, 66035 restored
    [INFO GRT-0014] Routed nets: 384
    Error: fix.tcl, 1176 fix round 1: 1 nets to route again have no global route: clock_shift_net_24

The round hangs late registers reset from the ports on new clock buffers
(25 of them here, ``clock_shift_0`` to ``clock_shift_24``) before
incremental global routing starts, and ``route_new_branches`` then takes
each of their pins off its net and puts it back so that the update routes
their nets. The update routed 24 of the 25 branches. The 25th buffer is the
one that legalization left where it was placed, and on a copy of the
database taken just before the update started, neither putting its pins
back nor swapping its master made a standalone update route anything, so
which change the update follows in this version was not found.

A first repair ran a plain global route after the update for the nets
still without guides. It did not route that net alone but every net, with
overflow iterations and missing routes to pins, and the run was stopped and
the change taken out (commit 0941ee3). The second repair (commit f01fe43)
set each new branch buffer half a site off the grid once the update had
started, so that legalization would move every one of them. Legalization
ran (``legalize: 89 zone cells, 144 others``), but the update again
rerouted 384 nets and stopped on the same net, so that change was taken out
too (commit 7ebb149). A third try, tried in the clone and not kept, handed
each net of the new buffers to the update with ``grt::add_net_to_route``:
the update again rerouted 384 nets and stopped on the same net. The net is
routable, since a plain global route on the copy gave it ten guides, so the
update leaves it out for a reason that these changes do not reach.
``flow/fix.tcl`` is again the script of commit 2c3aa97.

State at the end of the round
-----------------------------

full-15 stands at its ECO database (``9_eco.odb``: 59,203 cells, -1.01 ns,
TNS -21.3 ns and -0.02 ns of hold on the fix stage's extraction) in its
build folder. The fix stage, the finishing stage, the views, the sign-off
step and the own checks have not run, so there is no sign-off verdict,
power or IR figure for the repaired design. The next step is a fix stage
that gives every branch it makes before the incremental update a global
route, for example by making the branches after the update has started and
taking out the emptied buffers only afterwards, or by routing the remaining
nets in a second incremental session started after a global route.

Not checked
-----------

Release 1.0's margins at sign-off came with the platform's Liberty
revision 0.1.3 (``timing_gap.rst``). The fix stage's figures on full-15 will
be the flow's, with the kit's revision 0.1.4.
