Closure, second round: planned clock taps and shift hold
========================================================

These runs start from full-6 and were judged at the clock tree, each running
``flow/cts.tcl`` alone in a build folder of its own on full-6's scan
database (``5_scan.odb`` of commit f92347f), with 6 or 8 threads. The figures
are the stage's own lines: setup and hold slack at the slow and fast corners,
functional mode, placement estimates, after the stage's repair.

SRAM taps
---------

full-6 missed hold at fast on TR3's data and mask pins by 0.111 ns, and the
targets check found DS0, RL0 and TR3 out of the 0.9 +- 0.2 ns band. The
sign-off report shows the cause at TR3. Its tap buffer hung on a net that a
tree repeater drove for 1.3 mm to three loads::

    clock_repeat_529/X (sg13g2_buf_16)   510.9 fF   1.2845
    macro_clock_13/X (sg13g2_buf_8)       21.1 fF   1.7659   (0.48 ns, mostly wire)
    u_tree_lanes.g_macro[3].u_tr.g_64x64.u_macro/A_CLK      1.7673

A long wire's delay falls less than the cells' from the slow corner to the
fast one, so TR3 was 0.35 ns early at slow but 0.04 ns late at fast, and the
routes after the ECO moved it again. At the clock tree the same macro had
stood at 0.93 ns and 0.43 ns. DS0 and RL0 were out of band already at the
clock tree (0.30 and 0.08 ns): at the bottom row's west end no tap within
the 1,000 um reach was early enough.

``flow/cts.tcl`` now reaches every tap farther than 300 um through a line of
sg13g2_buf_16 repeaters, one every 300 um with the first beside the tap, and
counts 0.1 ns a repeater in its first estimate. With the wire buffered, the
search may look up to 4,000 um away.

Port registers
--------------

Port skew is measured against each clock's mean register arrival. In full-6
the result registers stood up to 0.99 ns after core_clk's mean and the
AXI4-Lite read data registers 1.48 ns after axi_clk's, at slow. At the clock
tree the script now finds the port registers (fanout of the result and
AXI4-Lite inputs, fanin of their outputs), follows each one's clock up to the
clock gate whose input sits on the ungated tree, and hangs that gate on a tap
as it does an SRAM's buffer, aimed so that the gate's port registers meet the
mean. It found 183 port registers under 5 gates and 20 on ungated branches.
The two gates that were late moved as follows (slow corner, estimates):

==========================  ======  ==========  ===========
Gate (clock)                Ports   As built    Hung on tap
==========================  ======  ==========  ===========
``_69244_`` (axi_clk)       34      +0.583 ns   +0.016 ns
``_69174_`` (core_clk)      65      +0.436 ns   +0.002 ns
==========================  ======  ==========  ===========

The other three stood within 0.11 ns and stay within 0.13 ns. The buffers
that fed only a moved gate (7) are removed.

Runs
----

======  =============================================  =========  ========  ======  ==========  ======
Run     Change from full-6                             WNS (ns)   TNS (ns)  Hold    SRAMs (1)   Cells
======  =============================================  =========  ========  ======  ==========  ======
full-6  none                                           -0.64      -26.2     +0.05   13 of 15    54,592
cts1    repeater lines to the SRAM taps                -0.62      -14.2     +0.05   13 of 15    54,404
cts2    and reach 4,000 um, port gates after repair    -0.78      -17.6     +0.05   15 of 15    54,307
cts3    as cts2, clock_repeat_slew 0.12 ns             -1.09      -66.0     +0.05   15 of 15    56,714
cts4    as cts2, port gates before the repair          -1.09 (2)  -14.8     +0.05   15 of 15    54,213
======  =============================================  =========  ========  ======  ==========  ======

(1) SRAMs within 0.9 +- 0.2 ns of the mean register arrival at slow.
(2) One endpoint, the event FIFO's read pointer into ``u_labeler.finish_set[6]``; the next is -0.58 ns.

cts2 moved the gates after the stage's timing repair, so nothing repaired the
paths that the earlier capture of ``u_regs.axil_rdata`` shortened (core
status into the read data, -0.24 ns in cts1). cts4 hangs the gates before the
repair, and its TNS is back at cts1's. cts4 is the committed form (commit
e4cbc7b).

cts3 was an attempt at the clock slew miss (354 ps at typical, full-6). The
worst pin, ``u_labeler.g_ds[4].u_ds.write_data_q[26]/CLK``, had 0.147 ns on
the clock tree's estimates at slow, under the 0.18 ns at which long clock
nets get repeaters, and 0.352 ns at typical on the extracted routes. At
0.12 ns the stage added 1,744 repeaters instead of 610 and setup fell to
-1.09 ns with a TNS of -66 ns, so the threshold was left at 0.18 ns. The
clock slew miss stays open with that figure.

Shift hold on the reset pins
----------------------------

The shift miss at slow (-0.31 ns, full-6) is ``axi_rst_n`` into the D input
of its synchronizer's first stage. The pins are sampled as data there, and
in shift scan_en holds every scan flop on its scan input, so that D captures
nothing. Shift now drops hold from the three reset pins to their
synchronizers' first-stage D inputs, with that reason in
``constraints/ports.sdc``. The three flops are in the chains, and the scan
shift simulation on the final netlist shows every chain flop taking its scan
input while scan_en is high. The first form took in mbist_en and its
synchronizer too, and the early sign-off run in CI failed on it::

    fail port_hold: 1 ports are timed against a clock for setup, with hold cut
    (give an asynchronous one a set_max_delay): mbist_en

since that pin reaches nothing else in shift. mbist_en had no hold miss, so
it keeps its hold check.

Fix stage after the ECO
-----------------------

The ECO repairs on extracted parasitics and then routes every net again, so
its figures move after its own repair: full-6's sign-off found hold 0.111 ns
short at fast on TR3's data and mask pins, 38 pins over slew and 18 over
capacitance. A new stage, ``flow/fix.tcl`` (``make fix``), runs after it on
the rerouted database. It extracts, repairs slew, capacitance and hold with
the plain margins, and routes again only the nets whose pins or cells the
repair changed. Every other net gets its wire back from the database as the
router wrote it, since the extraction rewrites wires in place
(``runs/eco_incremental.rst``).

Run ``fix-1`` tried it on full-6's ECO database (``9_eco.odb``) with 6
threads, in a build folder of its own. The repair added 129 cells, and 288
nets lost their wires while 65,974 got them back. Detailed routing went
1,932, 279, 238, 17 and 0 violations, and ended each antenna round with 0.
The figures below come from a fresh extraction of each database and the
functional constraints with both corners (the flow's view, scan_en free):

=========================  ==============  =============
Figure                     full-6's ECO    fix-1
=========================  ==============  =============
Setup, worst / TNS         -0.82 / -24.4   -0.82 / -25.3
Hold, worst                -0.16 (1)       +0.04
Slew violators             5               3
Capacitance violators      11              5
Antenna nets               1               1
Cells                      58,627          58,794
=========================  ==============  =============

(1) TR3's A_BM pins at fast, the sign-off miss of full-6.

The remaining slew and capacitance pins are SRAM pins (TR0's A_DIN[52] at
0.70 ns against 0.60 ns, TR0's A_DOUT[50] at 140 fF against 64 fF) and two
repair buffers. The antenna net ends at the same hold buffer as full-6's
(``hold30727``), now with a Metal2 ratio of 341 against 200. The antenna
rounds put nine diodes on its net, and every one stands 83 to 87 um above
the buffer (y = 933.7 and 937.4 um against 850.5 um), so none of them
shortens the Metal2 that the buffer's input sees. Why they land there was
not found. Decap is not the cause, since none stands within 10 um of the
buffer. Sign-off did not run on fix-1.

Not run
-------

None of the clock-tree databases was routed. Runs full-7 and full-7b
(``full_pass_7.rst``) give the routed figures of cts4's form and of the fix
stage.
