Eighth full pass: full-8
========================

full-8 is ``make signoff`` in a clean clone from an empty build folder. The
flow's stages ran from commit f0cd5d5 (the fix stage in rounds), with
``ROUTE_THREADS`` 8 and ``THREADS`` 4. Before the sign-off step started, the
clone moved to commit 6e971dc, which changes only the pending rows, the run
records, the README, the plan and the mutant proofs. No input of a flow stage
differs between the two commits. The verdict is recorded in ``signoff.csv``.

.. image:: full_pass_8.png

Every stage up to the ECO repeated full-7 exactly (45,669 cells at placement,
56,850 at global routing, 0 overflow, 0 detailed-routing violations, the ECO
at -2.25 ns before its repair and 1,233 cells added). The fix stage then
repeated run fix5 (``closure_3.rst``) line for line: 21 clock buffers, 27 and
then 2 drivers sized up or buffered, 418 and 85 nets rerouted, and -0.51 ns
and +0.05 ns on the flow's own extraction.

Verdict
-------

SIGNOFF FAIL, 23 checks passed. Failed: routing, lvs and parasitics. Open
(every miss on its pending row): slack, clocks and electrical.

::

    FAIL  routing      fail opens: 1 of 65904 signal nets open: clock_fix_net_1_5 (ANTENNA_317/A on
                       Metal1 at 3241.945 1064.055 um does not reach clock_fix_1_5/X)
    FAIL  lvs          fail opens: 1 opens: clock_fix_net_1_5 is in 3 pieces, the smallest with ANTENNA_317/A
    FAIL  parasitics   1 of 65900 loaded nets have no or partial parasitics: clock_fix_net_1_5

The three failures are one defect of the fix stage. A clock buffer of round 1
took over a group of loads that included an antenna diode (``ANTENNA_317``),
and the reroute of the branch net left the diode's pin apart from the rest
of the net. The detailed router reported no violation. The fix (keep diodes
out of the moved loads, or check every touched net for opens before the
database is written) was not made in this session, so the defect stands in
the committed flow.

=====================================  ==================================================
Figure                                 full-8
=====================================  ==================================================
Setup at slow, func and mbist          -0.469 ns, 96 endpoints, TNS -22.87 ns (full-7 -0.93)
Hold, every mode                       +0.025 ns (shift, fast), func and mbist +0.078 ns
Clock slew at typical                  pass (full-7 352 ps on 36 pins)
Port skew at slow                      axi_clk 1.06 ns (11 of 111), core_clk 0.61 ns (1 of 82)
Slew and capacitance pins              0 and 1 (TR0's A_DOUT[50], 90.1 fF against 64 fF)
Antenna nets, DRC markers              0 and 0 (DRC 3,085 s)
LVS                                    14 of 15 (the open above)
Power, IR drop                         71.07 mW, 1.27% on VSS
Utilization (sign-off)                 59.1%
Mutants                                96.7% overall (29 of 30), 85% in control logic
Coverage                               98.9% lines, 96.2% branches
=====================================  ==================================================

Own checks
----------

``make checks checks-selftest`` ran after sign-off.

* Passed: four-state reset (21 control bits known 233 core cycles after
  reset), scan through all eight chains at 25 MHz (1,402 and 1,403 flops),
  BIST on the final netlist (5,133 core cycles, a fault found in each of the
  15 macros), cell count (58,492), decap (5.01%), spares (1,384 cells in 173
  groups, farthest 140.8 um), the floorplan check, and every self-test.
* Failed: the SRAM clock offset for TR0 (0.612 ns early at slow) and TR2
  (0.513 ns) against 0.9 +- 0.2 ns, the other 13 within the band, so the
  targets check fails. Full-7 had all 15 in band, so the fix stage's
  changes in the tree-store channels moved these two. The cause was not
  read.
* Failed: the views' read-back check, because the SPEF has no entry for the
  open net above.

Not run: ``--release`` and the integration notes' figures were not renewed
from this run.
