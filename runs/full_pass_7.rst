Seventh full pass: planned clock taps and the fix stage
=======================================================

Run ``full-7`` is ``make signoff THREADS=8 ROUTE_THREADS=8
SIGNOFF_OUT=build/signoff/full7`` in a clean clone of commit b1bc6d8, from
an empty build folder. Run ``full-7b`` is the fix stage of commit 67be7c0
(``make fix final`` in a second clean clone, commit 4a3be43, whose build
folder held a copy of full-7's stages; make found every earlier stage's
inputs unchanged) followed by a partial sign-off run (``signoff run
--only slack,clocks,electrical,antenna,routing``) on its finished database.
The figures come from the stages' logs and the sign-off reports.

The picture is full-7's global-routing database.

.. image:: full_pass_7.png

What changed since full-6
-------------------------

* The SRAMs' clock buffers and the port registers' clock gates hang on
  planned taps through repeater lines (``runs/closure_2.rst``).
* Shift drops hold on the reset synchronizers' first-stage D inputs.
* full-7b adds the fix stage after the ECO (``runs/closure_2.rst``).

Stages
------

=============  ==========  ========  ==========  ======  ==========================================
Stage          WNS (ns)    TNS (ns)  Hold (ns)   Cells   Note
=============  ==========  ========  ==========  ======  ==========================================
place          -1.29       -105.9    n/a         45,669  as full-6
cts            -1.09       -14.8     +0.05       54,213  as run cts4; 15 of 15 SRAMs in band
groute         -0.93       -68.1     n/a         56,850  0 overflow; full-6: -0.92, -76.0
droute         n/a         n/a       n/a         56,850  0 violations, 0 antenna nets
eco (before)   -2.25       -41.0     -0.15       56,850  extracted, scan_en free, both corners
full-7 final   -0.93 (1)   -29.7     met (1)     58,338  1,233 cells added, 0 antenna nets
fix (before)   -0.56       -31.9     -0.00       58,338  extracted, scan_en free, both corners
full-7b final  -0.73 (1)   -27.9     +0.074 (1)  58,394  44 cells added, 129 nets routed again
=============  ==========  ========  ==========  ======  ==========================================

(1) Sign-off, func mode, slow for setup and fast for hold.

Sign-off
--------

``make signoff``'s run gave::

    SIGNOFF FAIL lyssa_lpd (not signed off): 25 passed; failed: antenna, slack;
    open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

antenna failed only on its pending row (no antenna net is left), and slack on
setup and on the pending rows of hold in func, mbist and shift, which had
nothing left under them. drc found no marker (3,643 s, the kit's extra rules
and density included), LVS passed 15 of 15, IR drop was 1.27% on VSS and
1.15% on VDD at 70.9 mW, and sign-off's utilization figure was 59.0%.
full-7b's partial run gave the same items for slack and antenna, with setup
at -0.73 ns, and passed routing.

The misses that remain, with full-6 for comparison:

=============================  ================  ================  ================
Figure                         full-6            full-7            full-7b
=============================  ================  ================  ================
Setup, slow                    -0.88 ns, 103     -0.93 ns, 108     -0.73 ns, 107
Hold, fast, func               -0.111 ns, 83     met               +0.074 ns
Hold, shift                    -0.31 ns          met               met
Clock slew, typical            354.3 ps, 22      351.8 ps, 36      352.1 ps, 36
Port skew axi / core, slow     1.48 / 0.99 ns    1.01 / 0.64 ns    1.02 / 0.64 ns
Port registers over, axi/core  16 / 66           11 / 1            11 / 1
Slew / cap pins, slow          38 / 18           52 / 22           14 / 14
Antenna nets                   1                 0                 0
Cells, finished                58,627            58,338            58,394
=============================  ================  ================  ================

Hold is met in every mode: the SRAMs' taps no longer hang on long unbuffered
wires, and shift no longer times the reset pins into D inputs that capture
nothing. The port gates brought 65 of the 66 late result registers within
0.5 ns of core_clk's mean, but the AXI4-Lite read data registers are still
1 ns late on the routed tree, against 0.58 ns on the estimates that the gate
was aimed with. The worst setup paths are now those between the tree
lanes and the register file's core-clock registers of the tree-store load
path, which cross the tree-store column (``u_tree_lanes.host_word`` into
``u_regs.tree_data``, 8.5 ns from clock to data, and ``u_regs.tree_req``
into TR2's address), then ``u_front_end.active`` into ``u_regs.axil_rdata``
(-0.42 ns) and the event FIFO's read pointer into the labeler (-0.47 ns) in
full-7b. Their causes were not read further in this round.

full-7's slew and capacitance misses (52 and 22 pins at slow, worst
3.65 ns on TR0's ``wdata_q[39]``) come from the ECO's full reroute after its
repair. The fix stage repaired them on the routes that stay and left 14 and
14, most at the tree store's data input pins.

The sign-off verdicts failed on pending rows with nothing left under them
(hold in func, mbist and shift, and antennas), which ``signoff/pending`` no
longer has. Its rows now give full-7b's figures where full-7b measured them.
With those rows (commit f8298a7), the same partial run on full-7b's database
(slack, clocks, electrical, antenna) gave SIGNOFF PARTIAL: antenna passes,
and slack, clocks and electrical are open with nothing failing outside a
pending row.

Own checks
----------

``make signoff`` ran the own checks after the sign-off run, on full-7's
final netlist and database, and every one passed: the four-state reset
(21 control bits known 233 core cycles after reset, RTL and netlist), scan
through all eight chains (1,402 and 1,403 flops), BIST (5,133 core cycles, a
fault in each of the 15 macros), the targets (58,338 cells, decap 5.02%, 173
spare groups with the farthest cell at 140.8 um, and all 15 SRAMs within
0.9 +- 0.2 ns at slow, 0.705 to 0.993 ns, and 0.240 to 0.435 ns early at
fast), the floorplan and the views. Each of the four self-tests failed on
its broken input. ``make signoff`` ended with make's error status, since the
sign-off verdict was FAIL.

Not run
-------

full-7b's database did not go through drc, lvs, power, IR drop or the own
checks. Its changes from full-7 are 44 cells and the wires of 129 nets.
The release run (``--release``) was not repeated on full-7.
