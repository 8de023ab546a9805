The flow's setup figure against sign-off's
==========================================

The fix stage has read setup about 0.2 ns worse than sign-off on the same
database in every recent run (-0.20 ns against +0.021 ns in full-13). We
looked for the cause on run full-14's ECO database (``9_eco.odb``, the same
database as full-13's, since every figure up to it repeated) and, first, on
its detailed-routing database. The final database of full-14 was not reached
in this round, so the figures below are the ECO database's, before the fix
stage.

Method
------

Sign-off's timing run was made with ``signoff run signoff/lyssa_lpd.toml
--only timing -D final=DIR``, where DIR held the ECO database as
``final.odb``. Its logs show how it extracts: the kit's OpenRCX rules
(the same file as the platform's ``rcx_patterns.rules``), the via
resistances of the technology LEF, and, by its own note, capacitance alone
scaled by 1.12 at slow. They also show that it reads the standard cells'
Liberty from the OpenROAD flow's platform folder, which holds revision 0.1.3
of ``sg13g2_stdcell``, while the kit in ``$PDK_ROOT`` holds revision 0.1.4.
The SRAM views are the same in both.

A probe script (outside the repository) then timed func at slow on the same
database four ways, crossing the two Liberty revisions with the two
extraction settings, with the project's SDC and propagated clocks.

Results
-------

Worst setup slack and TNS at slow in func, and the mean and range of the
difference from sign-off over the 147 endpoints that all four reports list
(the 30 worst of each path group):

=====================  ===========================  ========  =======  =====================
Liberty                Extraction scaling           WNS (ns)  TNS      Against sign-off (ns)
=====================  ===========================  ========  =======  =====================
kit, 0.1.4             R and C by 1.11 (the flow)   -0.84     -65.59   -0.123 (-0.26 to 0)
kit, 0.1.4             C by 1.12 (sign-off)         -0.86     -67.58   -0.107 (-0.27 to 0)
platform, 0.1.3        R and C by 1.11 (the flow)   -0.68     -38.21   -0.015 (-0.13 to +0.08)
platform, 0.1.3        C by 1.12 (sign-off)         -0.71     -40.17   0
sign-off's own run                                  -0.711    -40.17
=====================  ===========================  ========  =======  =====================

The last probe repeats sign-off's worst slack and TNS exactly, and the first
repeats the fix stage's own figure before its first round (-0.84 ns, TNS
-65.59 ns). On the detailed-routing database the four read -3.06, -3.10,
-2.95 and -2.99 ns against sign-off's -2.993 ns.

Cause
-----

The gap is the Liberty revision, not the extraction. Revision 0.1.4 changes
the tables of 28 cells, among them every flop the design uses
(sg13g2_sdfrbpq_1 and its relatives), the clock gate sg13g2_slgcp_1,
sg13g2_a21oi and sg13g2_o21ai, and for 193 of the 206 input pins that list a
range of capacitance it gives a real range, where 0.1.3 gives one value. Setup takes the upper end of the
range, so each net carries a little more load. On the worst path the
difference is spread over every stage: the launching clock arrives 0.028 ns
later, and each gate on the data path is 3 to 13 ps slower.

The extraction settings differ by 0.015 ns on average and in both
directions. Scaling resistance by 1.11 slows long wires, and scaling
capacitance by 1.11 instead of 1.12 speeds every net a little. The flow's
worst path reads 0.03 ns better with its own scaling.

What follows
------------

The flow's timing is the pessimistic one, by 0.11 ns on average and by up
to 0.27 ns, and nearly all of that comes from timing against the kit's current
Liberty. We keep that library in the flow. The margin it held back is
what let sign-off pass with +0.021 ns where the fix stage read -0.20 ns, and
it means that under the kit's current revision the release database would
miss setup at slow by about 0.2 ns. This is a weakness of the release as
signed off, and it is listed in the README.

The extraction's scaling should follow sign-off's (capacitance alone, 1.12
at slow and 0.88 at fast) in the next flow run. It is not changed in this
round, because ``flow/parasitics.tcl`` is an input of the ECO, fix and
finishing stages, and a change would make ``make signoff`` build a database
other than release 1.0's. The change is worth 0.015 ns on average, so the
old setting held back almost nothing.

Not done: the same comparison on the final database and at the fast corner
for hold.
