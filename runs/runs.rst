Runs
====

One line for each run that decided something. WNS and TNS are setup slack of
core_clk at the slow corner (1.08 V, 125 C) with 5% derates and 250 ps of
uncertainty. Before the clock tree the clocks are ideal and parasitics are
estimated from placement. Cells are placed standard cells without fill,
decap, tap and tie cells.

=================  =========  =====  ======  ==========  ======  ==========  ====  =======  ================
Run                Commit     LANES  Stage   WNS (ns)    TNS     Hold (ns)   Ovfl  DRC      Cells
=================  =========  =====  ======  ==========  ======  ==========  ====  =======  ================
trial-synth        working    4      synth   n/a         n/a     n/a         n/a   n/a      46,626 (synth)
trial-synth        working    6      synth   n/a         n/a     n/a         n/a   n/a      51,377 (synth)
trial-synth        working    8      synth   n/a         n/a     n/a         n/a   n/a      56,713 (synth)
trial-place        working    6      place   -0.48       -14.7   not run     n/a   not run  49,618
trial-place        working    4      place   -0.10       -0.6    not run     n/a   not run  44,730
ci-place           5146dcd    4      place   -0.35       -3.3    not run     n/a   not run  45,105
backend-first      working    6      cts     -1.78 (1)   -581    -1.25 (1)   n/a   not run  68,468 instances
ci-place           38717a9    4      place   +0.15       0.0     not run     n/a   not run  44,925
full-1             (2)        4      cts     -0.31       -1.6    +0.05       n/a   not run  53,987
full-1             (2)        4      groute  -0.66       -21.5   -0.41       5549  n/a      56,133
full-1             (2)        4      droute  -1.22 (3)   -14.1   -0.21 (3)   n/a   6,809    56,133
full-2a            4ac9519    4      place   -2.09 (4)   -81.8   not run     n/a   not run  45,186
full-2a            4ac9519    4      cts     -0.37       -1.6    +0.05       n/a   not run  53,632
full-2a            4ac9519    4      groute  n/a         n/a     n/a         6727  not run  n/a (5)
full-2b            (6)        4      place   -3.15 (4)   -86.5   not run     n/a   not run  45,155
full-2b            (6)        4      cts     -0.90       -27.1   +0.05       n/a   not run  54,033
full-2b            (6)        4      groute  n/a         n/a     n/a         3247  not run  n/a (5)
full-2c            (6)        4      groute  n/a         n/a     n/a         519   not run  n/a (5)
full-3             83879f8    4      place   -2.50 (4)   -70.7   not run     n/a   not run  45,155
full-3             83879f8    4      cts     -1.01       -2.2    +0.05       n/a   not run  53,522
full-3             83879f8    4      groute  -0.64       -38.1   -0.06       0     n/a      55,837
full-3             83879f8    4      droute  -0.61 (7)   -6.8    -0.24 (7)   n/a   0        55,837
full-3             aa8d467    4      final   -0.93 (3)   -9.2    -0.34 (3)   n/a   0 (8)    55,837
full-3             1ddeb76    4      eco     -1.19 (3)   -26.7   -0.13 (3)   0     0        56,373
full-4             (9)        4      place   -1.72 (4)   -24.0   not run     n/a   not run  45,130
full-4             (9)        4      cts     -0.75       -1.1    +0.05       n/a   not run  n/a
full-4             (9)        4      groute  -0.86       -15.1   n/a         0     n/a      n/a
full-4             (9)        4      final   -0.81 (3)   -8.7    -0.08 (3)   0     8 (10)   n/a
full-5             3546c41    4      place   -1.72 (4)   -24.0   not run     n/a   not run  45,130
full-5             3546c41    4      cts     -1.50       -3.2    +0.05       n/a   not run  53,368
full-5             3546c41    4      groute  -0.84       -25.8   n/a         0     n/a      55,687
full-5             3546c41    4      droute  -1.06 (7)   -7.2    -0.19 (7)   n/a   0        55,687
full-5             8f56a7b    4      final   -0.95 (3)   -4.9    -0.26 (3)   0     58 (10)  57,197
full-5b            fff7832    4      eco     -1.05 (11)  -7.2    -0.24 (11)  0     n/a      57,212
full-5c            75daeb5    4      final   -1.05 (3)   -7.2    -0.25 (3)   0     2 (10)   57,212
p0                 working    4      place   -4.29 (4)   -406    not run     n/a   not run  45,954
r4                 working    4      place   -1.29 (4)   -105.9  not run     n/a   not run  45,669
r4                 working    4      cts     -0.64       -26.2   +0.05       n/a   not run  54,592
r3                 working    4      cts     -2.64       -116.5  +0.05       n/a   not run  61,756
eco-inc-1          working    4      eco     -0.80 (12)  n/a     -0.02 (12)  0     0        n/a
full-6             f92347f    4      place   -1.29 (4)   -105.9  not run     n/a   not run  45,669
full-6             f92347f    4      cts     -0.64       -26.2   +0.05       n/a   not run  54,592
full-6             f92347f    4      groute  -0.92       -76.0   n/a         0     n/a      57,278
full-6             f92347f    4      droute  -2.32 (7)   -32.3   -0.20 (7)   n/a   0        57,278
full-6             b076694    4      final   -0.88 (3)   -21.1   -0.11 (3)   0     0 (10)   58,627
cts1               working    4      cts     -0.62       -14.2   +0.05       n/a   not run  54,404
cts2               working    4      cts     -0.78       -17.6   +0.05       n/a   not run  54,307
cts3               working    4      cts     -1.09       -66.0   +0.05       n/a   not run  56,714
cts4               working    4      cts     -1.09       -14.8   +0.05       n/a   not run  54,213
fix-1              working    4      fix     -0.82 (13)  -25.3   +0.04 (13)  n/a   0        58,794
full-7             b1bc6d8    4      place   -1.29 (4)   -105.9  not run     n/a   not run  45,669
full-7             b1bc6d8    4      cts     -1.09       -14.8   +0.05       n/a   not run  54,213
full-7             b1bc6d8    4      groute  -0.93       -68.1   n/a         0     n/a      56,850
full-7             b1bc6d8    4      droute  -2.25 (7)   -41.0   -0.15 (7)   n/a   0        56,850
full-7             b1bc6d8    4      final   -0.93 (3)   -29.7   met (3)     0     0 (10)   58,338
full-7b            67be7c0    4      final   -0.73 (3)   -27.9   +0.07 (3)   0     n/a      58,394
fix2               working    4      fix     -1.11 (13)  -68.4   +0.06 (13)  n/a   not run  58,467
fix3               working    4      final   -0.45 (3)   -21.3   -0.08 (3)   n/a   not run  58,547
fix4               working    4      fix     n/a (14)    n/a     n/a         n/a   not run  n/a
fix5               f0cd5d5    4      final   -0.47 (3)   -22.9   +0.03 (3)   n/a   not run  58,492
full-8             6e971dc    4      final   -0.47 (3)   -22.9   +0.03 (3)   0     0 (10)   58,492
full-9             45444a0    4      fix     +0.03 (13)  0.0     +0.05 (13)  n/a   0        n/a
full-9             bffea30    4      final   -0.26 (3)   -0.8    +0.03 (3)   0     0 (10)   58,461
full-10            3fa3874    4      fix     -0.31 (15)  -8.1    +0.03 (15)  n/a   0        58,622
full-10            3fa3874    4      final   -0.08 (3)   -0.2    +0.04 (3)   0     0 (10)   58,622
full-11            06ae87c    4      fix     -0.17 (15)  -2.4    +0.04 (15)  n/a   0        58,641
full-11            06ae87c    4      final   +0.05 (3)   0.0     +0.07 (3)   0     0 (10)   58,641
full-12            0d51d49    4      fix     -0.17 (15)  -2.2    +0.03 (15)  n/a   0        58,677
full-12            0d51d49    4      final   +0.05 (3)   0.0     +0.07 (3)   0     0 (10)   58,677
full-13            b1b6bc4    4      fix     -0.20 (15)  -2.8    +0.03 (15)  n/a   0        58,552
full-13            b1b6bc4    4      final   +0.02 (3)   0.0     +0.04 (3)   0     0 (10)   58,552
full-14            6f1bef8    4      groute  -0.93       -68.1   n/a         0     n/a      56,850
full-14            6f1bef8    4      droute  -3.06 (7)   -67.5   -0.14 (7)   n/a   0        56,850
full-14            6f1bef8    4      eco     -0.84 (15)  -65.6   -0.07 (15)  n/a   n/a      58,550
eco1-trial         2bb6345    4      eco1    -3.06       -67.5   -0.14       n/a   0        unchanged
pre-15             (16)       4      place   -0.02       -0.1    not run     n/a   not run  45,424
pre-15             (16)       4      cts     -1.09       -49.6   -0.01       n/a   not run  54,072
pre-15             (16)       4      groute  -1.42       -148.6  -0.30       0     n/a      56,664
full-15            2c3aa97    4      place   -0.16       -0.2    not run     n/a   not run  46,023
full-15            2c3aa97    4      cts     -0.99       -6.4    +0.05       n/a   not run  54,588
full-15            2c3aa97    4      groute  -0.63       -38.5   -0.18       0     n/a      57,220
full-15            2c3aa97    4      droute  -1.28 (7)   -22.9   -0.17 (7)   n/a   0        57,220
full-15            2c3aa97    4      eco     -1.01 (15)  -21.3   -0.02 (15)  n/a   n/a      59,203
full-15            93a7d72    4      fix     -0.89 (15)  -5.8    -0.04 (15)  n/a   0        59,295
full-15            93a7d72    4      final   +0.18 (3)   0.0     +0.01 (3)   0     n/a(17)  59,295
full-15b           7a345ec    4      fix2    -0.16 (15)  -0.5    -0.06 (15)  n/a   0        59,308
full-15b           b1cde30    4      final   +0.05 (3)   0.0     -0.01 (3)   0     n/a(17)  59,308
full-16            36e309a    4      place   -0.16       -0.2    not run     n/a   not run  46,023
full-16            36e309a    4      cts     -0.99       -6.4    +0.05       n/a   not run  54,588
full-16            36e309a    4      groute  -0.63       -38.5   -0.18       0     n/a      57,220
full-16            36e309a    4      droute  -1.28 (7)   -22.9   -0.17 (7)   n/a   0        57,220
full-16            36e309a    4      eco     -1.01 (15)  -21.3   -0.02 (15)  n/a   n/a      59,203
full-16            d204b9d    4      fix     -0.15 (15)  -0.2    -0.01 (15)  n/a   0        n/a (18)
full-16            c221b43    4      fix2    -0.06 (15)  -0.1    -0.07 (15)  n/a   0        59,501
full-16            c221b43    4      fix3    -0.05 (15)  -0.1    -0.05 (15)  n/a   0        59,507
full-16            c221b43    4      final   +0.18 (3)   0.0     +0.00 (3)   0     0        59,507
full-16b           0073689    4      fix3    0.00 (15)   0.0     -0.05 (15)  n/a   0        59,506
full-17            47024ba    4      place   -0.55       -1.8    not run     n/a   not run  48,607
full-17            47024ba    4      cts     -0.89       -60.4   +0.05       n/a   not run  57,782
full-17            47024ba    4      groute  -0.93       -129.4  -0.43       0     n/a      60,083
full-17            47024ba    4      droute  -1.23 (7)   -118.5  -0.20 (7)   n/a   0        60,083
full-17            0059302    4      eco     -3.32 (15)  -138.4  -1.35 (15)  0     0        62,361
full-17            5eb207c    4      fix     -0.27 (15)  -3.4    -0.60 (15)  n/a   0        63,025
full-17            5eb207c    4      fix2    -0.20 (15)  -1.4    -0.04 (15)  n/a   0        63,209
full-17            5eb207c    4      fix3    -0.13 (15)  -0.7    -0.06 (15)  n/a   0        63,252
full-17            5eb207c    4      final   +0.10 (3)   0.0     -0.09 (3)   0     0        63,252
full-18            683c61e    4      place   -0.61       -12.1   not run     n/a   not run  50,059
full-18            683c61e    4      cts     -1.33       -139.4  +0.05       n/a   not run  58,525
full-18            683c61e    4      groute  -1.75       -260.7  -0.43       0     n/a      61,208
full-18            683c61e    4      droute  -2.03 (7)   -241.7  -0.23 (7)   n/a   0        61,208
full-19            (19)       4      place   -0.61       -12.1   not run     n/a   not run  50,059
full-19            (19)       4      cts     -1.33       -139.4  +0.05       n/a   not run  58,525
full-19            (19)       4      groute  -1.75       -260.7  -0.43       0     n/a      61,208
full-19            (19)       4      droute  -2.03 (7)   -241.7  -0.23 (7)   n/a   0        61,208
full-19            (19)       4      eco     -8.52 (15)  -275.6  +0.04 (15)  0     0        63,975
full-19            (19)       4      fix     -1.21 (15)  -110.7  -0.11 (15)  n/a   0        63,913
full-19            (19)       4      fix3    -1.16 (15)  -107.7  +0.04 (15)  n/a   0        63,941
full-19            (19)       4      fix4    -1.16 (15)  -108.4  -0.00 (15)  n/a   0        63,958
full-19            (19)       4      final   -0.92 (3)   -59.4   met (3)     0     n/a(20)  63,958
full-20            519804a    4      place   -2.59       -332.1  not run     n/a   not run  51,947
full-21            76548d8    4      place   -1.78       -16.6   not run     n/a   not run  50,913
d980653-repro      d980653    4      place   -1.78       -16.4   not run     n/a   not run  50,913
d980653-repro      d980653    4      cts     -1.12       -114.3  +0.05       n/a   not run  60,049
d980653-repro      d980653    4      groute  -1.87       -243.0  -0.39       0     n/a      62,226
full-22            5509302    4      place   -0.62       -41.4   not run     n/a   not run  51,349
full-22            5509302    4      cts     -0.51       -6.5    +0.05       n/a   not run  59,833
full-23            (21)       4      cts     -0.51       -6.5    +0.05       n/a   not run  59,838
full-24            dc299e4    4      groute  -1.54 (22)  -113.8  -2.04 (22)  0     n/a      62,567
full-24            dc299e4    4      droute  n/a         n/a     n/a         n/a   0        63,381 (23)
full-24            dc299e4    4      eco     -2.37 (24)  n/a     +0.10 (24)  593   n/a      n/a (24)
full-25            4aace05    4      groute  -0.92 (25)  -101.0  -0.33 (25)  0     n/a      62,391
full-25            4aace05    4      droute  n/a         n/a     n/a         n/a   1        63,232 (26)
=================  =========  =====  ======  ==========  ======  ==========  ====  =======  ================

(16) Commit a00a66d with the two clock-tree fixes of commit faf61cd in its
working tree: the repaired RTL without the tracker's new record path, run to
global routing to try the flow on a new machine; see ``full_pass_15.rst``.
full-15 is ``make signoff`` from an empty build folder in a fresh clone of
commit 2c3aa97, the first layout of the repaired RTL; see
``full_pass_15.rst``. Its first fix-stage start (scripts of commit 2c3aa97)
stopped in its first round before routing, with one new clock branch
(clock_shift_net_24) without a global route; the fix and final rows are the
second start, with the mend of commit 93a7d72. full-15b runs the fix stage
again on full-15's fix database (``make fix-again``, row fix2) and then the
finishing stage and sign-off, in a second folder at commit b1cde30. (17) Recovery at slow, which the setup column leaves out,
was -0.78 ns at 8 endpoints in full-15 and -0.05 ns at one in full-15b; the
DRC check of either sign-off run had not finished when the runs were
stopped.

full-16 is ``make signoff THREADS=8 ROUTE_THREADS=14`` from an empty build
folder in a fresh clone of commit 36e309a, the layout of the current RTL
with a third pass of the fix stage (``make fix-last``, row fix3). Its fix
stage ran again with the mends of commits 5a9b6ca and d204b9d, and its two
later fix passes with that of commit c221b43; see ``full_pass_16.rst``.
(18) The fix stage's log was overwritten before its cell count was read.
full-16b runs the third fix pass again with commit 0073689 on full-16's
second fix pass, and then the finishing stage and sign-off, in a second
folder; it was stopped before its sign-off step ended.

full-17 is ``make signoff THREADS=8 ROUTE_THREADS=14`` from an empty build
folder in a fresh clone of commit 47024ba, the layout of the eight-entry
lookup. Its ECO stage ran again with commit 0059302 (100 rerouting rounds;
one gcell was still over after 30) and its fix passes with commit 5eb207c;
see ``full_pass_17.rst``. Its eco row is the ECO's database as the fix
stage's first extraction reads it.

full-18 is ``make eco`` and then ``make signoff``, both with THREADS=8
ROUTE_THREADS=14, from an empty build folder in a fresh clone, the layout of
the lookup's shortcuts (RTL of commit 588e5c1); every stage ran with the
scripts of commit 683c61e, and its first ECO start, with commit 9758bb8, was
stopped in antenna repair (``full_pass_18.rst``).

(19) The RTL of commit 588e5c1 with the flow of commit 25d3a9f: full-19 is
``make detail-route`` and then ``make signoff``, both with THREADS=8
ROUTE_THREADS=14, from an empty build folder in a fresh clone of commit
c235153 with main's flow commits 80bdde0, c0190a2, 6316691, 57f4866,
e00bc79, 24f613b and 25d3a9f applied; it repeats full-18's stages to detailed routing
(``full_pass_19.rst``); its fix-last pass started from the fix stage's
database, without fix-again. (20) Sign-off's DRC had not ended when this was
written. full-20 and full-21 are ``make detail-route`` from
empty build folders in fresh clones of commits 519804a and 76548d8, the
lookup's shortcut words, stopped in their clock tree stage
(``lookup_words.rst``); full-21 ran with THREADS=7.

d980653-repro is ``make final`` from an empty build folder in a fresh clone
of commit d980653 with the Makefile's thread counts, stopped in detailed
routing to read its clock tree database (``full_pass_24.rst``). full-22 is
``make final`` in a fresh clone of commit 5509302, the event FIFO's head
register, stopped in its global route stage's incremental update. (21)
full-23 takes full-22's scan database and runs the clock tree stage of
commit 77de710; its global route stage, with commits cae9d2d and 863b335,
was stopped in antenna repair. (22) full-24 takes full-23's clock tree
database and runs the global route stage of commit dc299e4 and the later
stages with ROUTE_THREADS=14; the groute row is the stage's last timing on
the second routing's estimates. (23) 62,567 cells and the 814 diodes of the
stage's antenna repair. (24) The ECO's repair on the detailed routes'
extraction; its global routing then left 593 gcells over and the stage
failed (``full_pass_24.rst``). (25) full-25 takes full-24's clock tree
database and runs the global route stage of commit 4aace05 (less reserve
on Metal2 and Metal4) with THREADS=4; the row is the stage's last timing,
setup and hold at slow on the second routing's estimates (hold at fast
-0.32 ns), with the stage in 10 minutes against full-24's 83
(``full_pass_25.rst``). (26) 62,391 cells and the detailed routing
stage's 841 diodes; one net stays over the antenna ratio after five rounds.
The ECO stage was stopped unfinished.

eco1-trial is release 1.1's layout stage on full-14's routed database taken
through the finishing stage, timed in func mode by ``flow/report_timing.tcl``
(``eco1.rst``).

(1) After the clock tree and before repair; the repaired slack was not
recorded. (2) Working trees of commits d94a813 to dcde819 with the frozen RTL;
``full_pass_1.rst`` says which stage ran with which script. (3) Sign-off's
figures with extracted parasitics, func mode; the earlier rows of full-1 are
the flow's estimates with scan_en free. The ci-place row moved to the fixed
outline (3,869.76 by 1,288.98 um of core, 52.0% at placement). (4) Functional
mode, with the tree-store fences; full-2a used 60 um channels. (5) Global
routing stopped on overflow, before repair and decap. (6) Working tree of the
commit that records full-2b and full-2c in ``full_pass_2.rst``: 120 um channels;
full-2c also with global-routing adjustments of 0.3 on Metal3 and 0.1 on
Metal5 and 30 rerouting rounds.
(7) With extracted parasitics at the
start of the ECO stage, scan_en free, both corners. (8) Sign-off's routing
check on the routed database before the ECO; see ``full_pass_3.rst`` for its
drc and lvs. full-3's eco row is a partial sign-off run (slack, clocks,
electrical, antenna, routing, lvs) on the ECO's finished database, which
routes the whole design again after the repair. (9) ``make signoff`` from an
empty build folder, commits df44180 to c78267f, with an earlier state of
``flow/fill_metal.py`` for the finishing stage; see ``full_pass_4.rst``. Its
cell counts were not kept. (10) Markers in sign-off's drc check. (11) Partial
sign-off run (slack, clocks, electrical) on the ECO of commit fff7832, run on
full-5's routed database; see ``full_pass_5.rst``. full-5c is that ECO and
commit 75daeb5's fill through the whole sign-off, on full-5's routed
database. (12) ``flow/report_timing.tcl`` on the incremental ECO's database
of full-5's routed database, func mode, setup at slow and hold at fast; see
``eco_incremental.rst``. p0, r3 and r4 are ``closure_1.rst``'s runs; r4's
stages are repeated exactly by full-6. full-6 is ``make signoff`` from an
empty build folder in a clean clone; see ``full_pass_6.rst``. cts1 to cts4
ran the clock-tree stage alone on full-6's scan database and fix-1 the fix
stage on full-6's ECO database; see ``closure_2.rst``. (13) A fresh
extraction with the functional constraints at both corners, scan_en free. full-7 is ``make
signoff`` from an empty build folder in a clean clone, and full-7b the fix
stage and the finishing stage on a copy of full-7's stages with a partial
sign-off run (slack, clocks, electrical, antenna, routing); see
``full_pass_7.rst``; drc did not run on full-7b.
fix2 to fix5 ran the fix stage alone on full-7's ECO database, and fix3 and
fix5 a partial sign-off run after the finishing stage; see
``closure_3.rst``. (14) Stopped in its second round. full-8 is ``make
signoff`` from an empty build folder in a clean clone, its stages from commit
f0cd5d5; see ``full_pass_8.rst``. full-9 is ``make signoff`` in full-8's
clone at commit 45444a0, which ran the fix stage and the stages after it and
took the earlier stages from full-8; see ``full_pass_9.rst`` and
``closure_4.rst``. (15) The fix stage's own figures on its extraction, from
full-10 on with maximum RC at slow and minimum RC at fast (before it, one
nominal extraction for both). full-10 is ``make signoff`` from an empty
build folder in a fresh clone, every stage run once with the scripts of
commit 3fa3874; see ``full_pass_10.rst`` and ``closure_5.rst``. full-11 is ``make signoff`` at commit 06ae87c in a clone that took the
stages up to the ECO from full-10, with its sign-off step run again under
the pending rows of commit 7392b16; see ``full_pass_11.rst``. full-12 is
``make signoff`` from an empty build folder in a fresh clone, every stage
run once with the scripts of commit 0d51d49; see ``full_pass_12.rst`` and
``closure_6.rst``.
full-13 is ``make signoff`` from an empty build folder in a fresh clone,
every stage run once with the scripts of commit b1b6bc4, and the first run
with SIGNOFF PASS; see ``full_pass_13.rst`` and ``closure_7.rst``.
full-14 is ``make signoff`` from an empty build folder in a fresh clone of
commit 6f1bef8, the rebuild of release 1.0, stopped in its fix stage at the
end of the round; its eco row gives the fix stage's figures before its first
round, which equal full-10's to full-13's. See ``full_pass_14.rst`` and
``timing_gap.rst``.
Cell area at placement: 1.008 mm2 (trial-place, 4 lanes), 1.086 mm2
(6 lanes), 1.009 mm2 (ci-place). "working" means a working tree between
commits, so the run cannot be repeated exactly.

Records: ``trial.rst`` (trial synthesis, LANES and the first placement),
``backend_first.rst`` (scan, clock tree and spares, not routed) and
``full_pass_1.rst`` (the first pass to GDS and sign-off),
``closure_1.rst`` (reset trees, clock gate clones, shift hold repair and row
clearance), ``eco_incremental.rst`` (an ECO that routes only what it touches),
``closure_2.rst`` (planned clock taps, shift hold and the fix stage),
``closure_3.rst`` (the fix stage on the extraction, in rounds),
``closure_4.rst`` (the causes of full-8's misses: useful skew, port
registers, diodes, SRAM taps),
``closure_5.rst`` (parasitics per RC corner, SRAM taps and useful skew on
the routes), ``closure_6.rst`` (electrical pins on the routes and a port
register on its gate's output),
``full_pass_6.rst`` (the first release run), ``full_pass_13.rst`` (SIGNOFF PASS),
``full_pass_14.rst`` (the rebuild of release 1.0, to the fix stage),
``full_pass_15.rst`` (the first layout of the repaired RTL, with a second
fix pass), ``full_pass_16.rst`` (a third fix pass and the layout rebuilt),
``timing_gap.rst`` (the flow's setup figure against sign-off's), ``closure_7.rst``, ``full_pass_12.rst`` (the
closing run of release 1.0, with its release run) and
``full_pass_2.rst`` (fences round the tree-store column and wider channels,
to global routing) and ``full_pass_3.rst`` (legalization that keeps the
fences' cells spread, clean global and detailed routing, the GDS and the
first recorded sign-off run, in ``signoff.csv``), ``full_pass_4.rst`` (the
first ``make signoff`` from an empty build folder: clean LVS and antennas,
metal fill) and ``full_pass_5.rst`` (repeaters on long clock nets, the ECO's
parasitics for new nets). full-1's sign-off run did
not finish its drc, lvs, ir, rtl, goals and record checks and was not
recorded.
