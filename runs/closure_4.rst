Closure, fourth round: the causes of full-8's misses
====================================================

Every cause below was read on full-8's own databases (``9_eco.odb``,
``9_fix.odb`` and ``9_fix.spef`` of the clean clone of that run), with the
flow's views and constraints loaded into OpenROAD by a probe script and both
corners annotated. Nothing here was read off a layout picture alone. The
changes went into ``flow/fix.tcl`` (commits 86c2fe4, dba9051 and 45444a0);
no other stage changed, so every stage up to the ECO is full-8's.

The open net
------------

``clock_fix_net_1_5`` held only the fix stage's buffer ``clock_fix_1_5`` and
two antenna diodes, ``ANTENNA_317`` and ``ANTENNA_322``. The diodes had been
on the slow clock net ``clknet_5_25_0__33982_``; the clock-buffer step counted
them among the sinks, grouped two of them far from the driver, and gave the
group a buffer of its own. The router left ANTENNA_317 apart and reported no
violation. Fix: antenna diodes are no loads of the clock or electrical
buffers and stay on the net that they protect.

A first version also took every diode off the nets that were to be routed
again, for the antenna repair to put in new ones. That was done after
``global_route -start_incremental``, and the antenna repair after detailed
routing then stopped with a segmentation fault in
``RepairAntennas::setDiodeLoc`` (``dbInst::getBBox`` on a removed diode).
That version is not kept: the diodes stay.

TR0 and TR2's clock offset
--------------------------

The taps that the clock tree stage builds for TR0 and TR2
(``macro_clock_10`` and ``macro_clock_12``) were unchanged, but the fix
stage had put ``clock_fix_1_14`` and ``clock_fix_1_20`` in front of them,
since a tap buffer's input counted as a slow sink. Each adds a buffer and a
wire, 0.29 and 0.39 ns at slow. Sign-off judges clock slew at register and
SRAM clock pins, not at a tap buffer's input. Fix: a buffer that leads to
SRAM clock pins is not moved onto a new clock buffer.

Setup
-----

All 96 endpoints of full-8's setup misses start at one register,
``u_front_end.u_event_fifo.read_pointer[0]``, and end in the labeler's
lookup and merge registers, ``finish_set`` and two labeler clock gates. The
launch clock arrives at 4.44 ns at slow and the capture clock at 3.33 ns:
the clock tree balanced the read pointer's gate (``_69086_``, four registers)
behind two chains of ten delay buffers each. Paths into the read pointer have
6.0 ns of setup slack, its gate's enable 2.2 ns, and hold out of it is
0.19 ns at fast on scan data pins only.

Fix (useful skew): the read pointer's clock gate takes its clock from the
delay chain 0.7 ns earlier. On the flow's extraction it moved to
``delaynet_362_core_clk``, 0.779 ns earlier at slow, and the worst setup
slack after the round's clock buffers went from -0.56 to -0.28 ns (trial
fix6, without the port-register change below). The hold repair that follows
covers the scan data pins.

Port skew
---------

The AXI4-Lite read data registers hang under one clock gate (``_69244_``) at
(3267, 299) um. Its tree has its root east of the tree-store column, at
(3722, 665) um, and reaches the western registers (x 2711 to 2816 um) through
chains of up to nine repeaters that run along the channels; they arrive from
4.5 to 5.3 ns at slow, while other branches of the same gate end among them
at 4.1 to 4.2 ns.

Fix: a register on a port path more than 0.25 ns after its clock's mean
arrival takes its clock from the latest branch of the same gate (or of the
ungated tree) that ends within 150 um of it and within 0.25 ns before the
mean, with at most ten loads a branch, and the repeaters left without loads
go. The port registers are found from the ports with budgets in func and
mbist and the scan and BIST outputs: 82 for core_clk, 111 for axi_clk and
35 for pix_clk, the counts in sign-off's report. On full-8's fix database
the step moves 17 AXI4-Lite registers and removes 65 repeaters.

The same step over every register, with sign-off's shift window, was tried
as a probe on full-8's fix database: of the 251 registers more than 0.9 ns
after core_clk's mean (TR3 and TR4's read data, write data and collars, and
``u_regs.tree_wdata``) only 33 have an earlier branch of their own gate
within reach. Their gates' subtrees are late as a whole, so shift's port skew
needs the gates themselves moved; that was not done.

A_DOUT[50]
----------

TR0's A_DOUT[50] lies on the macro's top edge (y 396.87 um) and its reader
is below the macro. The fix stage placed the buffer at the pin, where it fell
inside the zone under TR0; the rows just above the macro (y 400.7 to
415.8 um, the read data registers) are 94 to 100% full, and the zone's
nearest free site was at y 302 um, below the macro: 90 fF on the pin. The
rows from y 419.6 um up are 6 to 14% full. Fix: a buffer for an SRAM output
stands 25 um outside the macro edge that its pin lies on.

Results
-------

The fix stage of commit 45444a0 ran as part of run full-9 (``make signoff``
in full-8's clean clone, whose stages up to the ECO were unchanged and were
not run again; ``full_pass_9.rst``). Its own lines, on fresh extractions with
both corners and scan_en free::

    timing before fix round 1            setup -0.56 ns   hold -0.00 ns   TNS -31.85
    clock advance: _69086_ moved to delaynet_362_core_clk, 0.779 ns before at slow
    port registers: 21 moved to earlier branches, 65 clock buffers removed
    fix round 1: 17 clock buffers added (full-8: 21)
    timing after the clock buffers       setup -0.75 ns   hold -0.15 ns   TNS -2.82
    fix round 1: 27 drivers sized up or buffered, 59 cells added, 290 nets rerouted
    timing before fix round 2            setup +0.03 ns   hold +0.00 ns   TNS 0
    fix round 2: 1 clock buffer, 4 drivers sized up or buffered, 55 nets rerouted
    timing after the fix                 setup +0.03 ns   hold +0.05 ns   TNS 0

The -0.75 ns after round 1's clock buffers is on the estimates of the nets
that the round had just changed; the setup repair that follows (sizing only)
ended at +0.022 ns on its own table, and the routed extraction before round 2
gave +0.03 ns.

TR0's A_DOUT[50] read 111 fF after round 1 and 77 fF after round 2 on the
flow's extraction: the buffer now stands above the macro (y 419.6 um), but
the net's antenna diode ``ANTENNA_352`` stayed on the pin's net below the
macro (y 302.4 um), since the first fix of the open net kept diodes out of
every buffer's loads. A buffer that takes all loads of a net now takes its
diodes too (commit df05bb2); that change has not run yet.

Sign-off of full-9 (``full_pass_9.rst``) against full-8:

* Setup: full-8's 96 misses from the read pointer are gone. Six others
  fail by up to -0.259 ns at slow (``u_tree_lanes.centre_word[30]`` into
  the lanes' ``compare_leaf`` registers), where the flow's extraction read
  above zero; the difference between the two extractions on this path was
  not read.
* Port skew at slow in func: axi_clk passes (was 1.06 ns on 11 of 111);
  core_clk 0.609 ns on ``u_result_out.queue_entry[5][25]`` (was 0.611),
  which the step did not move: by the flow's arrivals that register is not
  among its 82 port registers, or not late enough, and which of the two
  was not read. Shift: core_clk 2.065 ns on 55 of 5,226 (was 2.093 on 59).
* Fanout: the step filled ``clock_repeat_272`` and ``clock_repeat_285`` to
  10 loads against sign-off's 8, which holds on clock nets too. The step
  now stops at 8 loads (commit 0af5bd5, not yet run).
* SRAM offsets and the open net: see ``full_pass_9.rst``.

Not run: the changes after full-9 (commits df05bb2, 6373589 and 0af5bd5).
