Full passes 22 to 24: the event FIFO's head register and the shift clock gates
==============================================================================

``make signoff`` on a clean checkout of commit d980653 (the RTL of commit
76548d8) failed sign-off on items that ``signoff/pending`` does not cover.
These are the figures of that run's sign-off report; the run is not
recorded here and its databases are not kept:

.. code-block:: text

    lyssa_lpd:slack:setup/func/slow_1p08V_125C: -0.32652 ns (at least 0),
      u_front_end.u_event_fifo.entry[163]$_DFF_PN0_/Q to _78160_/GATE; 148 of 25783 endpoints miss
    lyssa_lpd:clocks:port_skew/func/slow_1p08V_125C/core_clk: 0.50314 ns (at most 0.5),
      u_labeler.u_mt.u_collar.count[2]$_SDFFE_PN0P_/CLK at 3.39, mean 3.893; 1 of 82 port registers over
    lyssa_lpd:clocks:port_skew/shift/slow_1p08V_125C/core_clk: 1.5277 ns (at most 1.2),
      u_labeler.g_ds[4].u_ds.read_addr_q[7]$_DFF_PN0_/CLK at 5.421, mean 3.893; 9 of 5700 port registers over

mbist repeats func's two items. We ran the same commit again here with the
Makefile's thread counts (``d980653-repro`` in ``runs.rst``) to read its
clock tree database, and stopped it in detailed routing.

.. image:: floorplan_24.png

The picture is ``make floorplan-png`` on full-24's clock tree database.

Setup
-----

On d980653's clock tree database every one of the worst setup paths starts
at the event FIFO's read pointer (``u_front_end.u_event_fifo.read_pointer``),
and ends at the lookup's entries, the lookup's clock gates and DS4's read
request and address. The path to the shortcut gate ``_78160_`` has 7.5 ns of
logic in a period of 8.33 ns, and 1.8 ns of it go to the pointer's fan-out
and the FIFO's 16-to-1 read multiplexer before the labeler's event decision.

Commit 9d16042 gives the event FIFO a head register. It holds the entry at
the read pointer and is loaded every cycle with the entry that the cycle's
push and pop leave there, so the head is the same in every cycle as before
and the multiplexer now lies ahead of a register. The bench gives the same
figures as before (tail 85,785 cycles, scoring 65,557), and sign-off's
design, bench, coverage and mutants checks pass with the same five
survivors (17, 26, 96, 102, 104). The read pointer's 0.7 ns clock advance in
the fix stage went with it.

==================  ==========  ===========  ==========================================
Database            d980653     full-22      Worst endpoint (full-22)
==================  ==========  ===========  ==========================================
place (ideal)       -1.78       -0.62        the lookup's entry_addr[16], from its head
cts, repaired       -1.12       -0.51        TNS -114.27 ns against -6.51 ns
groute, repaired    -1.234      -0.655       ``_79558_/GATE``, from the labeler's finish_set
==================  ==========  ===========  ==========================================

Port skew in shift
------------------

DS4's nine read address registers came 1.785 ns after core_clk's mean at
slow on d980653's clock tree database. Their gate ``_78165_`` takes its clock
from a leaf buffer at the east edge, about 700 um away, through the tree
builder's delay buffers and six long-net repeaters; the gate's own output
was already 1.34 ns after the mean. The fix stage's shift step shortens
subtrees below a gate, so it left them. Hold repair had put a 1.3 ns delay
cell and setup repair a chain of 22 buffers on the read address paths, for
the late capture clock.

The clock tree stage now hangs a gate whose own output comes more than
0.3 ns after its clock's mean on a tap, aimed so that its registers reset
from the ports meet the mean (commits 5509302 and 77de710; the first, at
0.6 ns, hung no gate in full-22). In full-23 it hung DS4's gate ``_79561_``
(0.587 ns after the mean when the step ran) and the tree lane gate
``_79420_`` (0.408 ns). On full-23's finished clock tree database neither
gate's registers are among the late ones, where in full-22 DS4's were at
1.339 ns. The fix stage's first round also moves such a gate's clock to an
earlier branch when the tree stage leaves one (commit db770ad); tried on
full-22's clock tree database, it moved ``_79561_`` to a branch predicted at
0.746 ns after the mean.

Port skew in func
-----------------

``u_labeler.u_mt.u_collar.count[2]`` is an MT collar register on the path to
``mbist_done``, 0.503 ns before the mean at sign-off against at most 0.5 ns.
The fix stage's port register step took only late registers. It now also
moves one that is more than 0.4 ns before the mean later, by a buffer of its
clock line or a later branch of its gate, where the paths that it starts
keep their setup slack (commit 5509302). On d980653's clock tree database
the step runs and finds no early core_clk port register (count[2] at
-0.275 ns); it acts in the fix passes on the routed databases.

DS4's SRAM clock
----------------

DS4's clock is 0.541 ns ahead of the mean on full-22's clock tree database
(0.519 ns on full-23's), against 0.9 +- 0.2 ns, and full-19 ended with it at
0.614 ns. Its clock buffer stands 370 um east of DS4's clock pins: the
clock tree stage placed it beside them, in the fenced zone between TR4's
pins and DS4's, which it does not belong to, and legalization moved it out.
The fix stage now moves an SRAM's clock buffer that stands more than 100 um
from its pins back beside them, into the zone that holds the spot, and the
next round with clock steps searches for a tap within twice the usual
radius (commit 8d41cbf). On full-22's clock tree database with placement
estimates the move gave 0.667 ns and the second search 1.063 ns.

Global routing stage
--------------------

After its setup and hold repair (about 1,100 cells, against 474 on
d980653), full-22's global route stage stayed in the incremental update that
follows the repair's legalization for over 90 minutes, in maze routing on
one thread (``grt::GlobalRouter::updateDirtyRoutes`` in a stack sample), and
was stopped. The stage now routes every net again after the repair (commit
cae9d2d). With the first routing's 30 rounds that left 9 gcells over, so the
second routing takes the ECO stage's 100 rounds and half of Metal5's reserve
(commit 863b335). Its antenna repair on the global routes then stayed in
the same incremental maze routing for over 20 minutes in its second round
(915 nets), and full-23 was stopped. The stage now only reports antennas
(commit dc299e4), which the detailed routing stage repairs on its routes.

full-24 ran the stage from full-23's clock tree database at 06:53 and ended
it at 07:15. The second routing needed 22 extra rounds and left no gcell
over::

    Metal5         1052082        179551           17.07%             0 /  0 /  0
    Total          2971251        768854           25.88%             0 /  0 /  0

The stage ended with 62,567 placed cells, decap at 5.10% and 1,384 spare
cells (1.97%). Its last timing, on the second routing's estimates, reads
setup -1.54 ns (TNS -113.8 ns, worst at the result queue's output register
``res_tdata[40]``) and hold -2.04 ns at fast (the result queue's scan
input ``queue_entry[1][55]/SCD``), where the first routing's estimates had
read -1.15 ns and -0.63 ns before the repair. The repair ran on the first
routing, and the clock nets' routes of the second are others. d980653's
stage had ended at -1.87 ns and -0.39 ns. The ECO stage repairs on the
extracted detailed routes, and the fix passes after it repair hold.

Detailed routing
----------------

full-24's detailed routing stage ran from 07:15 to 07:58 on 14 threads. The
router ended with no violations, and the antenna repair on its routes took
the nets over the ratio from 326 to 19, 6 and 0 in three rounds with 767,
34 and 13 diodes, with no violations left after each reroute. d980653's
global route stage had mended its 291 antenna nets with 332 jumpers and 91
diodes; here the 814 diodes of the detailed routing stage count against the
targets check's ceiling of 64,000 cells.

ECO stage
---------

full-24's ECO stage started at 07:58 and failed at 08:53. On the detailed
routes' extraction it read setup at -3.43 ns, and its setup repair left
-2.374 ns (81 endpoints) at the result queue's output registers
(``u_result_out.res_tdata[62]`` from ``queue_read[0]``), a path that
placement estimates put at +3.96 ns, so its routed wires are long; that was
not looked into further. Hold repair added 858 buffers (hold at fast from
-1.498 ns to +0.100 ns), and the stage added 2,351 cells in all. Its global
routing with the 4,366 clock nets' routes kept stopped after 65 extra rounds
with gcells over, and the stage failed on it::

    Metal2          300229        121038           40.32%             1 /  1 / 206
    Metal5         1028976        176866           17.19%             3 /  0 / 124
    Total          2860350        729117           25.49%             8 /  3 / 593
    [ERROR GRT-0116] Global routing finished with congestion.

full-19's ECO had converged in 78 rounds with no overflow. full-24 carries
the 814 diodes of its detailed routing stage and about 1,000 more cells
from the hold repairs than d980653's layout; which of these fills the
gcells over was not read from the congestion report before this was
written.

Runs
----

==============  =======================================  ===========================================
Run             Commit                                   Reached
==============  =======================================  ===========================================
d980653-repro   d980653                                  stopped in detailed routing (04:01)
full-22         5509302 (head register), db770ad         stopped in the global route stage (06:07)
full-23         77de710, cae9d2d, 863b335 (from CTS)     stopped in the global route stage (07:15)
full-24         dc299e4 (from full-23's CTS database)    failed in the ECO stage on overflow (08:53)
==============  =======================================  ===========================================

All four ran ``make final`` with THREADS=4, full-22 with ROUTE_THREADS=8
and full-24 with 14, the Makefile's default from commit 53f9542. full-23
and full-24 took the synthesis to scan databases of full-22, whose inputs
the later commits leave unchanged, and full-24 took full-23's clock tree
database.

What is not done
----------------

No layout of this RTL has reached sign-off. full-24 failed in its ECO
stage's global routing, so setup, the three port skew items and DS4's SRAM
clock are open, and the changes above have been tried only on the
databases named, with the flow's own estimates or extraction, not with
sign-off's. The ECO's overflow and the result queue's routed paths are the
next things to read.
