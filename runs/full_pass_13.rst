Full pass 13: SIGNOFF PASS
==========================

Run full-13: ``make signoff`` from an empty build folder in a fresh clone,
at 8 routing threads. Detailed routing and the ECO ran with the scripts of
commit 9c488dd, which are the same as commit b1b6bc4's for those stages; the
clone moved to b1b6bc4 before the fix stage started and to 1064412 (the
clocks row out of ``signoff/pending``, an empty file since) before the
sign-off step. The first start of the sign-off step, made before 1064412
was pulled, was stopped after a few minutes, since an early
``signoff run --only clocks,timing`` on the final database had shown that
nothing failed under the pending row any more; ``make signoff`` was then
started again in the same folder, found every stage's inputs unchanged and
ran only the sign-off step and the own checks. Every stage ran once.

Verdict
-------

``SIGNOFF PASS lyssa_lpd: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record`` (make exited 0). Recorded with ``--record`` in
``runs/signoff.csv``.

Figures (sign-off's report)
---------------------------

- Setup +0.021 ns at slow (``entry[145]`` into gate ``_69208_``'s enable);
  hold +0.043 ns at fast.
- Clocks: core_clk port skew at slow 0.459 ns in func and mbist (at most
  0.5 ns) and 1.110 ns in shift (at most 1.2 ns, 0 of 5,226 over); axi_clk
  and pix_clk pass.
- Electrical: no pin over; worst slew 0.503 ns against 0.595 ns (DS4's
  ``A_DIN[26]``), worst capacitance 54.6 fF against 64 fF at slow.
- DRC passes in 3,318 s; LVS passes; IR drop 1.20% on VSS and 1.06% on VDD
  (at most 1.6%); power 68.87 mW at typical on the workload.

Own checks (make signoff)
-------------------------

Placed standard cells 58,552 (ceiling 64,000); decap 5.02% of the
standard-cell area; spare cells 1,384 in 173 complete groups, farthest
140.8 um; every SRAM's clock offset within 0.9 +- 0.2 ns at slow (0.870 to
0.974 ns on the macros listed first) and early at fast; the views read back
(each SPEF holds all 66,005 loaded nets); the reset, scan and BIST checks
and every self-test pass.

Fix stage
---------

Before the first round -0.84 ns and -0.07 ns (setup and hold at maximum and
minimum RC), the same as full-12. After it -0.20 ns and +0.03 ns. See
``closure_7.rst``.

Release run
-----------

``signoff run signoff/lyssa_lpd.toml --release -j 6`` on full-13's final
database, started while ``make signoff`` ran, gave SIGNOFF FAIL with 29
passed, failed: record alone (``power_mw: 68.873, recorded as 71.103``),
because the record then held full-12's figures. It was not run again after
the record of this run was committed.

Not run: an equivalence or simulation run beyond what ``make signoff`` does.
Layout picture: ``full_pass_13.png``.
