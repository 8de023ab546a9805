Twelfth full pass: full-12
==========================

full-12 is ``make signoff SIGNOFF_OUT=build/signoff/full12`` from an empty
build folder in a fresh clone, with ``THREADS`` 4 and ``ROUTE_THREADS`` 8.
The clone started at commit aa34922. Detailed routing and the ECO ran as
``make detail-route`` and ``make eco`` with those scripts; the clone then
moved to commit 0d51d49, which changes only ``flow/fix.tcl``, before the fix
stage started, and to commit 929edad (``signoff/pending`` alone) before the
sign-off step. Every stage therefore ran once, from synthesis to the views,
with the scripts of commit 0d51d49.

.. image:: full_pass_12.png

Verdict
-------

SIGNOFF OPEN with 28 checks passed, open: clocks, on its pending row. Slack,
electrical, routing, antennas, parasitics, LVS (15 of 15) and DRC (862 rules
and density, 4,107 s) pass. make's sign-off step recorded its figures in
``signoff.csv``.

::

    PASS  slack        setup +0.0505 ns at slow in func and mbist, hold +0.0684 ns
                       (fast), recovery and removal met
    PASS  electrical   no pin over at any corner; worst slew 0.489 ns (at most
                       0.595) and worst capacitance 54.5 fF (at most 64) at slow
    OPEN  clocks       port_skew at slow, func and mbist: core_clk 0.64896 ns
                       (u_result_out.queue_entry[5][25], 1 of 82), passing at
                       typical (0.459 ns); shift core_clk 2.0918 ns at slow
                       (55 of 5226) and 1.3806 ns at typical; axi_clk and
                       pix_clk pass

=====================================  ==================================================
Figure                                 full-12 (full-11)
=====================================  ==================================================
Setup at slow, func and mbist          +0.051 ns, met (+0.050)
Hold, every mode                       +0.068 ns at fast (+0.073)
Port skew at slow, func                core_clk 0.649 ns (0.852), axi_clk 0.461 ns (0.470)
Port skew in shift, core_clk           2.092 ns at slow, 55 of 5,226 (2.091, 55)
Clock slew at typical                  114.4 ps, pass (115.9)
Slew and capacitance pins              0 and 0 (1 and 1)
Antenna nets, DRC markers              0 and 0 (0 and 0)
LVS, routing, parasitics               pass (pass)
Power, IR drop                         71.10 mW, 1.28% on VSS and 1.16% on VDD
=====================================  ==================================================

The ECO's figures before the fix (-0.84 ns, TNS -65.59 ns at maximum RC)
are full-10's, so the stages up to the ECO repeated exactly from an empty
folder at the same thread counts. The fix stage's own figures after it were
-0.17 ns and TNS -2.20 ns at maximum RC and +0.03 ns at minimum RC; sign-off
read +0.051 and +0.068 ns. What the fix stage did beyond full-11's steps
(``closure_6.rst``): the first round buffered every SRAM output over its
share, hung ``queue_entry[5][25]`` on a buffer beside its gate, and the
electrical round sized two drivers and routed eight nets again. The fix
stage added 127 cells.

Own checks
----------

``make checks checks-selftest`` ran after the sign-off step, and every
check and self-test passed (make exited 0): four-state reset (21 control
bits known 233 core cycles after reset, RTL and final netlist), scan through
all eight chains at 25 MHz (1,402 and 1,403 flops), BIST on the final
netlist (5,133 core cycles, a fault found in each of the 15 macros), cell
count (58,677 against the ceiling of 64,000), decap (70,988 um2, 5.00% of
the standard-cell area, 5.0015% on the fix database, so about 435 um2 of
cells more would take it under), spares (1,384 cells in 173 groups,
farthest 140.8 um), the SRAM clock offset (15 of 15, 0.848 to 0.989 ns at
slow), the floorplan check, and the views' read-back (each RC corner's SPEF
holds all 66,121 loaded nets, each corner's model within 0.001 ns of the
block).

Release run
-----------

After make's sign-off step, ``signoff run signoff/lyssa_lpd.toml --release
-j 6 --out build/signoff/release12`` ran on the same final database and
views (06:42 to 07:11 UTC). It gave SIGNOFF FAIL with 29 checks passed,
failed: clocks alone, since a release allows nothing open. Its record check
passed against the figures that make's run had written to ``signoff.csv``.
Its drc passed in 1,735 s but left out the kit's extra rules ("this is a
release of over 10,000 cells"); make's run of the same database ran them
(862 rules and density) and found no marker.

::

    FAIL  clocks       29 of 33 items passed
    PASS  drc          3 of 3 items passed, 1735 s
    PASS  record       21 of 21 items passed
    SIGNOFF FAIL lyssa_lpd (not signed off): 29 passed; failed: clocks;
    not applicable: frozen, rebuilt, levels, faults

An earlier ``--release`` run on full-11's final database, made while full-12
ran as a fallback, gave SIGNOFF FAIL with 28 checks passed (clocks and
electrical failed, full-11's two known misses); it is superseded by this one.
