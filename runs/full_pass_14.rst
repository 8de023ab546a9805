Full pass 14: the rebuild of release 1.0, to the fix stage
==========================================================

Run full-14 is ``make signoff THREADS=4 ROUTE_THREADS=8`` from an empty
build folder in a fresh clone of commit 6f1bef8, on a machine that held no
earlier build. It is meant as the release run of release 1.0: the database
on which ``signoff run signoff/lyssa_lpd.toml --release`` is to be made,
after the record of full-13 was committed. It started at 21:13 and was
stopped in its fix stage at the end of the round, so it has no sign-off
verdict, and no ``--release`` run was made.

.. image:: floorplan_14.png

The picture is drawn without fill by ``make floorplan-png`` from full-14's
ECO database (``9_eco.odb``), the last stage that it finished. The final
database differs from it only by the fix stage's buffers and resized cells.

Stages
------

==============================  =======  ======================================================================================
Stage                           Time     Figures
==============================  =======  ======================================================================================
Synthesis to placement          8 min    45,669 placed cells, 51.6% utilization
Scan, clock tree, global route  31 min   no overflow; setup -0.93 ns, TNS -68.1 ns after repair (flow's estimate); 56,850 cells
Detailed routing                85 min   0 violations, 5,058,886 um of wire
Timing ECO                      143 min  58,550 cells; five antenna rounds
Fix stage                       stopped  before round 1: -0.84 ns and -0.07 ns
==============================  =======  ======================================================================================

The figures that earlier records give for the same stages are repeated:
45,669 cells at placement (full-12), -0.93 ns, TNS -68.1 ns and 56,850 cells
after global routing (full-7's row in ``runs.rst``), and -0.84 ns with TNS
-65.59 ns before the fix stage's first round (full-10, full-12 and full-13).

Time
----

Detailed routing took 85 minutes and the timing ECO 143 minutes, against
about 55 and 57 minutes in full-13. Each antenna round of the ECO reruns the
router's first passes. A probe of the detailed-routing and ECO databases
and a sign-off timing run on each (``timing_gap.rst``), and other work, ran
beside it, and the machine itself may be slower. At this
pace the run would have reached the end of its own checks about eight hours
after it started, beyond this round.

Not done
--------

The fix stage, the finishing stage, the views, the sign-off step, the own
checks and the ``--release`` run. The next round restarts ``make signoff``
in the same build folder, where every finished stage is kept and is taken as
it is because its inputs are unchanged.
