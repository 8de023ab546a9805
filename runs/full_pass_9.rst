Ninth full pass: full-9
=======================

full-9 is ``make signoff SIGNOFF_OUT=build/signoff/full9`` in full-8's clean
clone, moved to commit 45444a0. Only ``flow/fix.tcl`` differs from full-8 in
the inputs of a flow stage, so make ran the fix stage, the finishing stage,
the hand-off views, sign-off and the own checks, and took every stage up to
the ECO from full-8's empty-folder run (their input hashes unchanged). It is
therefore not a run from an empty build folder. Before the sign-off step
started, the clone moved to commit bffea30, which only takes the setup row
out of ``signoff/pending``. ``ROUTE_THREADS`` 8 and ``THREADS`` 4, as in
full-8. The fix stage's causes and its own figures are in
``closure_4.rst``.

.. image:: full_pass_9.png

Verdict
-------

SIGNOFF FAIL, 23 checks passed. Failed: routing, lvs, parasitics and
slack. Open (every miss on its pending row): clocks and electrical. DRC
passed with 862 rules and density in 3,760 s.

::

    FAIL  routing      opens: 1 of 65845 signal nets open: clock_fix_net_2_0 (clock_fix_1_12/A
                       on Metal1 at 3355.970 467.035 um does not reach clock_fix_2_0/X)
    FAIL  lvs          opens: clock_fix_net_2_0 is in 2 pieces, the smallest with clock_fix_1_12/A
    FAIL  parasitics   1 of 65841 loaded nets have no or partial parasitics: clock_fix_net_2_0
    FAIL  slack        setup/func/slow_1p08V_125C: -0.25871 ns, u_tree_lanes.centre_word[30]$_DFF_P_/Q
                       to u_tree_lanes.g_lane[1].u_lane.compare_leaf[2]$_DFF_PN0_/D; 6 of 24810
                       endpoints miss, by 0.7808 ns in all (mbist the same)
    OPEN  clocks       port_skew core_clk 0.60875 ns (func and mbist, 1 of 82), shift core_clk
                       2.0647 ns at slow (55 of 5226) and 1.36 ns at typical
    OPEN  electrical   A_DOUT[50] 84.22 fF (at most 64); fanout clock_repeat_272/X 10 and
                       clock_repeat_285/X 10 (at most 8)

The open net is a second defect of the fix stage. Its round 2 made a clock
buffer (``clock_fix_2_0``) before incremental global routing started, and
nothing changed the branch afterwards, so global routing gave it no guides
and the detailed router no wire: in the fix database it is the only one of
65,841 nets with two or more pins and no guide (read with a probe). The
flow now starts incremental global routing before the clock buffers and
stops a round when a net to route again has no global route (commit
6373589, not yet run). full-8's open net had another cause (a branch of
diodes alone), fixed in this run.

The setup row had left ``signoff/pending`` on the flow's own figure (+0.03
ns after the fix), so the six new misses fail the slack check instead of
standing open. They are a different path from full-8's: full-8's 96
endpoints, all from the event FIFO read pointer, are gone. The new path runs
through single-strength gates on long wires (``centre_word[30]`` on 87 fF,
a nor2_1 on 134 fF at 1.7 ns slew) that the flow's extraction put above
zero. The cause of the 0.29 ns between the two extractions on this path
was not read.

=====================================  ==================================================
Figure                                 full-9 (full-8)
=====================================  ==================================================
Setup at slow, func and mbist          -0.259 ns, 6 endpoints, TNS -0.78 ns (-0.469, 96, -22.87)
Hold, every mode                       +0.032 ns (shift, fast), func and mbist +0.078 ns (+0.025)
Port skew at slow, func                axi_clk pass (1.06 ns), core_clk 0.609 ns (0.611)
Port skew in shift, core_clk           2.065 ns at slow, 55 of 5,226 (2.093, 59)
Clock slew at typical                  pass (pass)
Capacitance and fanout pins            1 and 2 (1 and 0)
Antenna nets, DRC markers              0 and 0 (0 and 0)
LVS                                    14 of 15 (the open above) (14 of 15)
Power, IR drop                         71.02 mW, 1.27% on VSS (71.07 mW, 1.27%)
Mutants, coverage                      96.7% (85% control), 98.9% lines, 96.2% branches
=====================================  ==================================================

Own checks
----------

``make checks checks-selftest`` ran after sign-off.

* Passed: four-state reset (21 control bits known 233 core cycles after
  reset, RTL and final netlist), scan through all eight chains at 25 MHz
  (1,402 and 1,403 flops), BIST on the final netlist (5,133 core cycles, a
  fault found in each of the 15 macros), cell count (58,461), decap
  (5.02%), spares (1,384 cells in 173 groups, farthest 140.8 um) and the
  floorplan check.
* Failed: the SRAM clock offset of TR0, 0.693 ns early at slow against
  0.9 +- 0.2 ns (full-8 0.612 ns). TR2 is back in the band (0.705 ns, was
  0.513 ns), and the other 13 are within it. The fix stage no longer puts a
  buffer in front of the taps (both taps hang on the nets the clock tree
  gave them); what moved TR0's tap by the remaining 0.2 ns against full-7
  was not read.
* Failed: the views' read-back check, because the SPEF has no entry for the
  open net (65,840 of 65,841 loaded nets).
* Every self-test (``checks-selftest``) passed.
