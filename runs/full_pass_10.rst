Tenth full pass: full-10
========================

full-10 is ``make signoff SIGNOFF_OUT=build/signoff/full10`` in a fresh
clone with an empty build folder, on a machine with no earlier results.
make ran in two invocations in that clone: ``make detail-route`` at commit
588dbdb, then ``make signoff``, which ran the ECO and everything after it.
The clone moved to commit 10bdf2b before the ECO started and to 3fa3874
before the fix stage started. Neither commit changes an input of a stage
up to detailed routing (their input hashes are the same at 3fa3874), so
every stage ran once, from an empty folder, with the scripts of commit
3fa3874; ``signoff/pending`` was still full-9's. ``THREADS`` 4 and
``ROUTE_THREADS`` 8. The causes behind this round's flow changes are in
``closure_5.rst``.

.. image:: full_pass_10.png

Verdict
-------

SIGNOFF OPEN, 26 checks passed; open: slack, clocks and electrical, each
miss on its pending row. Routing, LVS (15 of 15) and parasitics pass again:
full-9's open net is gone with incremental global routing started before
the fix stage's clock buffers. DRC passed with 862 rules and density in
3,487 s.

::

    OPEN  slack        setup/func/slow_1p08V_125C: -0.080861 ns,
                       u_front_end.u_event_fifo.entry[145]$_DFF_PN0_/Q to _69208_/GATE;
                       7 of 24810 endpoints miss, by 0.198 ns in all (mbist the same)
    OPEN  clocks       port_skew at slow, func and mbist: core_clk 0.84448 ns
                       (u_result_out.queue_entry[5][25], 1 of 82), axi_clk 0.65603 ns
                       (u_regs.axil_rdata[19], 1 of 111); at typical core_clk 0.58964 ns;
                       shift core_clk 2.0926 ns at slow (59 of 5226) and 1.3806 ns at typical
    OPEN  electrical   capacitance at slow: u_labeler.g_ds[4].u_ds.g_512x32.u_macro/B_DOUT[31]
                       69.79 fF (at most 64)

=====================================  ==================================================
Figure                                 full-10 (full-9)
=====================================  ==================================================
Setup at slow, func and mbist          -0.081 ns, 7 endpoints, TNS -0.198 ns (-0.259, 6, -0.78)
Hold, every mode                       +0.044 ns (func, shift and mbist at fast) (+0.032)
Recovery and removal                   met, at least +1.15 ns and +0.115 ns
Port skew at slow, func                core_clk 0.844 ns (0.609), axi_clk 0.656 ns (pass)
Port skew in shift, core_clk           2.093 ns at slow, 59 of 5,226 (2.065, 55)
Clock slew at typical                  105.4 ps, pass (pass)
Capacitance and fanout pins            1 and 0 (1 and 2)
Antenna nets, DRC markers              0 and 0 (0 and 0)
LVS, routing, parasitics               pass (each failed on one open net)
Power, IR drop                         71.11 mW, 1.28% on VSS and 1.16% on VDD (71.02, 1.27%)
Utilization (sign-off's figure)        59.1% of core, cells without fill plus macros
Mutants, coverage                      96.7% (85% control), 98.9% lines, 96.2% branches
=====================================  ==================================================

The flow's own figure after the fix stage, now at maximum RC for slow, was
-0.31 ns and TNS -8.14 ns; sign-off read -0.081 ns. Where the two differ
on the same path was not read in this round (full-9's difference was the
RC corner, ``closure_5.rst``).

Own checks
----------

``make checks checks-selftest`` ran after sign-off.

* Passed: four-state reset (21 control bits known 233 core cycles after
  reset, RTL and final netlist), scan through all eight chains at 25 MHz
  (1,402 and 1,403 flops), BIST on the final netlist (5,133 core cycles, a
  stuck-at cell found in each of the 15 macros), cell count (58,622),
  decap (5.00%), spares (1,384 cells in 173 groups, farthest 140.8 um), the
  floorplan check, and the SRAM clock offset: all 15 SRAMs within
  0.9 +- 0.2 ns at slow, now on maximum-RC parasitics (0.847 to 0.987 ns;
  TR0 0.924 ns, TR2 0.884 ns), and early at fast.
* Passed: the views' read-back check. The LEF, the netlist and the GDS's
  top cell agree; each of the three RC corners' SPEFs holds every one of
  the netlist's 66,073 loaded nets; each corner's Liberty model matches the
  block's own timing within 0.002 ns on res_tdata[0] from core_clk and
  pix_tdata[0]'s setup to pix_clk.
* Every self-test (``checks-selftest``) passed: the reset check fails with
  a flop without reset, the scan check with a cut chain, the targets check
  on the placed database, and the views check with a LEF pin missing and a
  slow-model arc 0.1 ns late.
