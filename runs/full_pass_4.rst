Fourth full pass: clean LVS and antennas, metal fill, 8 DRC markers
===================================================================

Run ``full-4`` is the first ``make signoff`` from an empty build folder:
every stage from synthesis to the filled GDS, then ``signoff run
signoff/lyssa_lpd.toml --record`` and the own checks, with ``THREADS=8
ROUTE_THREADS=8``. The stages up to the ECO ran on commits df44180 to
c78267f; the finishing
stage ran an earlier state of ``flow/fill_metal.py`` than the one committed
in f80f59d, because that script was not yet among the finishing stage's make
inputs. The figures below come from the stages' logs and the sign-off
run's report as they were read during the run. The build folder of this run
is no longer on hand, so this record has no layout picture and no path
reports of its own; ``full_pass_5.rst`` has both for the next run.

What changed since full-3
-------------------------

* Rows that touch a macro above or below are cut with a vertical halo
  (``cut_rows -halo_width_y``, 1.0 um). Metal1 rails ran into the tree-store
  macros' edges in full-3 and caused its M1.b and M1.e markers and both LVS
  shorts.
* Antenna repair after detailed routing (``repair_routed_antennas`` in
  ``flow/fences.tcl``: up to five rounds of ``check_antennas``,
  ``repair_antennas`` and incremental detailed routing), in both detailed
  routing and the ECO.
* ``repair_design`` with 20% margins on slew and capacitance, before and
  after hold repair, on global routes and in the ECO.
* Metal fill of the project's own in KLayout (``flow/fill_metal.py``) after
  the kit's Activ and GatPoly fill.
* The BIST check plants a stuck-at cell in each of the 15 macros in turn.
* The targets check reads the extracted parasitics through a SPEF.

Stages
------

::

    placement        WNS -1.72 ns, TNS -24.0 ns, 45,130 cells (func, estimated)
    clock tree       WNS -0.75 ns, TNS -1.05 ns, hold +0.05 ns (estimated, both corners)
    global routing   no overflow; WNS -0.86 ns (u_result_out.queue_count[2]), TNS -15.08 ns
                     decap 5.10%; spares 173 groups, 1,384 cells (2.18%); antennas 280 nets -> 0
    detailed routing 0 violations; antennas 33 nets -> 0 after three rounds
    ECO              390 cells; hold -0.19 ns before; routed again; antennas -> 0
    metal fill       Metal1 37.4%, Metal2 39.6%, Metal3 40.1%, Metal4 51.8%, Metal5 55.2%

Sign-off
--------

``SIGNOFF FAIL``, 23 checks passed, recorded in ``signoff.csv``. The drc
check took 7,062 s.

* Passed, among them: lvs (clean for the first time) and antenna (0 nets).
  Their pending rows were removed.
* DRC, failed: 3 of 7 items pass. 4 windows of 800 um under 25% Metal2
  (M2Fil.h, from (2000, 400) um), one M4Fil.b at (3801.36, 1309.95) um, one
  M5Fil.b at (3877.00, 599.44) um, and two NW.b1 at y = 214.66 um (x =
  2,794.20 and 3,216.44 um), by the bottom macro row.
* Slack: setup -0.81 ns at slow in func and mbist, 23 endpoints, TNS -8.74
  ns (``res_tready`` into ``u_result_out.queue_count[2]``, then
  ``u_mbist.bist_start`` into TR4's collar at -0.73 ns); recovery -0.19 ns
  (``u_mbist.bist_hold`` into the result stream's data registers' reset
  pins, 8 endpoints); hold -0.055 ns at fast in func and mbist (TR4's
  ``wdata_q`` into its A_DIN pins) and -0.076 ns at slow in shift
  (``axi_rst_n`` into the AXI reset synchronizer).
* Clocks: clock slew 379.3 ps at typical on 116 pins (worst
  ``u_regs.write_data[19]/CLK``); port skew 0.58 ns for core_clk and 0.503
  ns for axi_clk against 0.5 ns in func and mbist (shift passes).
* Electrical: A_DIN slew on the tree-store macros up to 1.72 ns against
  0.595 ns (90 pins), 420 fF against 300 fF on ``u_regs.tree_wdata``'s
  outputs, 143 fF against 64 fF on TR0's A_DOUT.

Own checks on the final netlist
-------------------------------

The reset simulation (netlist and RTL), the scan shift through all eight
chains (1,402 and 1,403 flops per chain) and BIST with a stuck-at cell in
each of the 15 macros passed; the scan self-test failed as it should. The
targets check's result on the finished database was lost: its self-test on
the placed database wrote the same log file. ``scripts/checks.mk`` now gives
the self-test a log of its own.

Causes found after the run
--------------------------

* Clock slew: 958 clock nets of the tree are longer than 200 um in
  half-perimeter, up to about 2 mm, each driven by one sg13g2_buf_16. The
  tree builder puts repeaters on its own branches only; its leaf buffers sit
  by their sinks, far from the net that drives them.
