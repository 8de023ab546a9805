Runs
====

One line for each run that decided something. WNS and TNS are setup slack of
core_clk at the slow corner (1.08 V, 125 C) with 5% derates and 250 ps of
uncertainty. Before the clock tree the clocks are ideal and parasitics are
estimated from placement. Cells are placed standard cells without fill,
decap, tap and tie cells.

=================  =========  =====  =====  =========  ======  =========  ====  =======  ================
Run                Commit     LANES  Stage  WNS (ns)   TNS     Hold (ns)  Ovfl  DRC      Cells
=================  =========  =====  =====  =========  ======  =========  ====  =======  ================
trial-synth        working    4      synth  n/a        n/a     n/a        n/a   n/a      46,626 (synth)
trial-synth        working    6      synth  n/a        n/a     n/a        n/a   n/a      51,377 (synth)
trial-synth        working    8      synth  n/a        n/a     n/a        n/a   n/a      56,713 (synth)
trial-place        working    6      place  -0.48      -14.7   not run    n/a   not run  49,618
trial-place        working    4      place  -0.10      -0.6    not run    n/a   not run  44,730
ci-place           5146dcd    4      place  -0.35      -3.3    not run    n/a   not run  45,105
backend-first      working    6      cts    -1.78 (1)  -581    -1.25 (1)  n/a   not run  68,468 instances
=================  =========  =====  =====  =========  ======  =========  ====  =======  ================

(1) After the clock tree and before repair; the repaired slack was not
recorded. Cell area at placement: 1.008 mm2 (trial-place, 4 lanes), 1.086 mm2
(6 lanes), 1.009 mm2 (ci-place). "working" means a working tree between
commits, so the run cannot be repeated exactly.

Records: ``trial.rst`` (trial synthesis, LANES and the first placement) and
``backend_first.rst`` (scan, clock tree and spares, not routed).
