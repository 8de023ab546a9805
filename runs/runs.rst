Runs
====

One line for each run that decided something. WNS and TNS are setup slack of
core_clk at the slow corner (1.08 V, 125 C) with 5% derates and 250 ps of
uncertainty. Before the clock tree the clocks are ideal and parasitics are
estimated from placement. Cells are placed standard cells without fill,
decap, tap and tie cells.

==========================  ==========  ======  ======  ========  ====  ========  =====  =========  ======================
Run                         Commit      LANES   Stage   WNS (ns)  TNS   Hold      Ovfl   DRC        Cells, cell area
==========================  ==========  ======  ======  ========  ====  ========  =====  =========  ======================
trial-synth-lanes           (working)   4/6/8   synth   n/a       n/a   n/a       n/a    n/a        46,626 / 51,377 / 56,713
                                                                                                    synthesized cells
trial-place-lanes6          (working)   6       place   -0.48     -14.7 not run   n/a    not run    49,618, 1.086 mm2
trial-place-lanes4          (working)   4       place   -0.10     -0.6  not run   n/a    not run    44,730, 1.008 mm2
ci-place                    5146dcd     4       place   -0.35     -3.3  not run   n/a    not run    45,105, 1.009 mm2
==========================  ==========  ======  ======  ========  ====  ========  =====  =========  ======================

Records: ``trial.rst`` (trial synthesis, LANES and the first placement).
