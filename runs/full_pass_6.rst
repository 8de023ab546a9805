Sixth full pass: reset trees and row clearance
==============================================

Run ``full-6`` is ``make detail-route`` and then ``make signoff THREADS=8
ROUTE_THREADS=8 SIGNOFF_OUT=build/signoff/full6`` in a clean clone, from an
empty build folder. Synthesis to detailed routing ran on commit f92347f. The
ECO stage stopped once on that commit (below) and ran again, with the rest
of the flow and the sign-off run, on commit b076694, which changes only
``flow/eco.tcl``; make found every earlier stage's inputs unchanged. The
release run (``signoff run --release``) ran beside it on the same database.
The figures come from the stages' logs and the sign-off report.

The picture is the global-routing database.

.. image:: full_pass_6.png

What changed since full-5
-------------------------

* Reset, scan enable and BIST command nets are rebuilt as balanced trees at
  placement (``runs/closure_1.rst``).
* Rows keep 2.415 um from the macros, from NW.b1 and the NWell of the
  macros' and cells' own layouts (``flow/macro_wells.py``).
* The ECO repairs without incremental global routing. On f92347f its setup
  repair stopped on a routed net::

      [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

  ``runs/eco_incremental.rst`` gives the likely cause: the ECO's extraction
  rewrites the routed wires in place. The full reroute after the repair did
  not need incremental routing, so it was turned off.

Stages
------

=============  ==========  ========  =========  ======  ==========================================
Stage          WNS (ns)    TNS (ns)  Hold (ns)  Cells   Note
=============  ==========  ========  =========  ======  ==========================================
place          -1.29       -105.9    n/a        45,669  19 nets rebuilt; full-5: -1.72, -24.0
cts            -0.64       -26.2     +0.05      54,592  full-5: -1.50, -3.2
groute         -0.92       -76.0     n/a        57,278  0 overflow; full-5: -0.84, -25.8
droute         n/a         n/a       n/a        57,278  0 violations, 0 antenna nets
eco (before)   -2.32       -32.3     -0.20      57,278  extracted, scan_en free, both corners
final          -0.88 (1)   -21.1     -0.11 (1)  58,627  1,146 cells added, 1 antenna net left
=============  ==========  ========  =========  ======  ==========================================

(1) Sign-off, func mode, slow for setup and fast for hold.

Recovery and removal are met in every mode (full-5c: -0.52 ns of recovery
on ``u_mbist.bist_hold``'s resets, -0.25 ns of removal at fast in shift).
The worst setup path now runs from the event FIFO's read pointer into RL0's
write data, 8.27 ns of logic with a capture clock 0.48 ns earlier than the
launch (103 endpoints, the same class as at global routing).

New misses
----------

Two misses are new and have no pending row, so the verdict is FAIL:

* Hold at fast in func and mbist, -0.111 ns on 83 endpoints, at TR3's
  write data and mask pins (``wdata_q[36]`` into ``A_DIN[36]``): the ECO
  repairs hold on the extracted routes and then routes every net again, as
  full-4 found at TR4 (-0.055 ns), and the doubled margin did not cover it.
* One antenna net: ``tree_wdata[5]`` at ``hold30727/A``, ratio 262.87
  against 200 on Metal2's cumulative area. The ECO's antenna rounds added a
  diode to it in each of five rounds and it stayed over.

Clocks are worse than in full-5c: slew 354.3 ps at typical on 22 pins
(``u_labeler.g_ds[4].u_ds.write_data_q[26]``), port skew 1.48 ns for
axi_clk and 0.99 ns for core_clk at slow.

Sign-off
--------

``make signoff``'s run gave::

    SIGNOFF FAIL lyssa_lpd (not signed off): 24 passed; failed: antenna, drc, slack;
    open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

drc failed only on its pending row: the deck, the kit's extra rules and
density found no marker (3,663 s), so the NW.b1 markers of full-5c are gone.
LVS passed 15 of 15, IR drop 1.27% on VSS and 1.15% on VDD at 70.2 mW, and
the recovery and removal rows had nothing left under them. The release run
on the same database (``--release``, beside it) gave the same 24 passes, and
failed record as well, since it compared with full-5c's figures before this
run recorded its own; it leaves out the kit's extra DRC rules at this size.

=======================  ================  ================
Figure                   full-5c           full-6
=======================  ================  ================
Setup, slow              -1.05 ns, 43      -0.88 ns, 103
Recovery, slow           -0.52 ns          met
Hold, fast, func         +0.007 ns         -0.111 ns, 83
Hold, shift, slow        -0.24 ns          -0.31 ns
Removal, shift, fast     -0.25 ns          met
Clock slew, typical      210.5 ps, 36      354.3 ps, 22
Port skew axi / core     1.14 / 0.62 ns    1.48 / 0.99 ns
Slew / cap pins, slow    26 / 29           38 / 18
Antenna nets             0                 1
DRC markers              2 (NW.b1)         0
SRAM offsets in band     10 of 15          12 of 15
Cells, finished          57,212            58,627
=======================  ================  ================

The own checks ran on the final netlist and database by hand in the same
clone, beside the sign-off run (``make -k checks checks-selftest
CHECKS_DIR=build/checks_now``); ``make signoff``'s own call of them was
stopped after the sign-off verdict, once these figures were in: reset, scan through all eight chains (1,402 and 1,403
flops), BIST (5,133 core cycles, a fault in each of the 15 macros), cell
count, decap (5.03%), spares (172 groups, 140.8 um), the floorplan and the
views pass; the targets check fails on the SRAM clock offset of DS0, RL0 and
TR3. Every self-test fails on its broken input.
