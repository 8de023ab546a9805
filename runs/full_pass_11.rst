Eleventh full pass: full-11
===========================

full-11 is ``make signoff SIGNOFF_OUT=build/signoff/full11`` in a fresh
clone at commit 06ae87c whose build folder held a copy of full-10's results
up to the ECO (``9_eco.odb`` and every stage before it, with their input
hashes). Commit 06ae87c changes only ``flow/fix.tcl`` after full-10's
scripts, so make ran the fix stage, the finishing stage, the views,
sign-off and the own checks, and took the earlier stages from full-10's
empty-folder run. It is therefore not a run from an empty build folder.
``THREADS`` 4 and ``ROUTE_THREADS`` 8.

.. image:: full_pass_11.png

Verdict
-------

make's sign-off step read full-10's ``signoff/pending``, whose setup row
had nothing left under it, and gave SIGNOFF FAIL with 26 checks passed:
slack failed on that row alone ("nothing fails under the pending row ...:
remove the row"), and clocks and electrical were open. The sign-off command
was then run again on the same final database and views with the pending
rows of commit 7392b16 (the setup row taken out), as
``signoff run signoff/lyssa_lpd.toml -j 6 --out build/signoff/full11b
--record``: SIGNOFF OPEN with 27 checks passed, open: clocks and
electrical, each miss on its pending row. DRC passed with 862 rules and
density in 3,672 s, LVS 15 of 15. This second run is the one recorded in
``signoff.csv``. ``signoff/pending`` now carries full-11's figures in the
same two rows.

::

    PASS  slack        setup +0.0499 ns at slow in func and mbist, hold +0.0731 ns
                       (fast), recovery and removal met
    OPEN  clocks       port_skew at slow, func and mbist: core_clk 0.85225 ns
                       (u_result_out.queue_entry[5][25], 1 of 82), 0.5947 ns at typical;
                       axi_clk and pix_clk pass; shift core_clk 2.091 ns at slow
                       (55 of 5226) and 1.3801 ns at typical
    OPEN  electrical   slew u_tree_lanes.g_macro[1].u_tr.g_64x64.u_macro/A_DIN[19]
                       1.083 ns at slow (at most 0.5952) and 0.636 ns at typical;
                       capacitance u_labeler.g_ds[4].u_ds.g_512x32.u_macro/B_DOUT[31]
                       69.79 fF at slow (at most 64)

=====================================  ==================================================
Figure                                 full-11 (full-10)
=====================================  ==================================================
Setup at slow, func and mbist          +0.050 ns, met (-0.081, 7 endpoints)
Hold, every mode                       +0.073 ns at fast (+0.044)
Port skew at slow, func                core_clk 0.852 ns (0.844), axi_clk pass (0.656)
Port skew in shift, core_clk           2.091 ns at slow, 55 of 5,226 (2.093, 59)
Clock slew at typical                  115.9 ps, pass (105.4)
Slew and capacitance pins              1 and 1 (0 and 1)
Antenna nets, DRC markers              0 and 0 (0 and 0)
LVS, routing, parasitics               pass (pass)
Power, IR drop                         71.09 mW, 1.28% on VSS and 1.16% on VDD
Utilization (sign-off's figure)        59.1% of core
=====================================  ==================================================

The fix stage's own figures after it were -0.17 ns and TNS -2.37 ns at
maximum RC; sign-off read +0.050 ns. What the fix stage did:

* Port registers: 26 moved (the axi_clk ones at 4.7 to 5.5 ns onto branches
  ending 4.2 to 4.6 ns), which closed axi_clk's port skew.
  ``queue_entry[5][25]`` found no branch of its gate within 250 um, from
  0.25 ns before to 0.4 ns after the mean, ending 0.1 ns before its own
  clock, and stays 0.85 ns late.
* Launch registers: 5 in the first round (``active``, ``head[0]``,
  ``host_word[1]``, ``tree_req``, ``entry[145]``) and 2 in the second
  (``entry[159]``, ``bist_start``), each onto an earlier branch of its own
  gate or port; no gate was moved as a whole.
* SRAM taps: the same four tap lines as in full-10; all 15 SRAMs within the
  band (0.848 to 0.989 ns at slow).

New in full-11: TR1's A_DIN[19] at 1.08 ns of slew at slow. Its cause was
not read.

Own checks
----------

``make checks checks-selftest`` ran after make's sign-off step, and every
check and self-test passed: four-state reset (21 control bits known 233
core cycles after reset, RTL and final netlist), scan through all eight
chains at 25 MHz, BIST on the final netlist (5,133 core cycles, a fault
found in each of the 15 macros), cell count (58,641), decap (5.00%),
spares (1,384 cells in 173 groups, farthest 140.8 um), the SRAM clock
offset (15 of 15), the floorplan check, and the views' read-back (each RC
corner's SPEF holds all 66,077 loaded nets, each corner's model within
0.002 ns of the block). make itself exited with an error because its
sign-off step had failed on the stale row.
