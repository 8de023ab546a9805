Closure, seventh round: core_clk's port skew in func and in shift
==================================================================

This round starts from full-12 (``full_pass_12.rst``), whose one open item
was core_clk's port skew: ``u_result_out.queue_entry[5][25]`` 0.65 ns after
the mean at slow in func and mbist (limit 0.5 ns), and 2.09 ns on 55 of
5,226 registers in shift (limit 1.2 ns). Both were read on full-12's own
databases with probe scripts (outside the repository) before the fix stage
was changed, and the changes were tried on copies of full-12's ECO database
(``9_eco.odb``), whose stages before the fix stage are those of this round's
commits too.

queue_entry[5][25] in func and mbist
------------------------------------

Trial t13 (the fix stage of commit 9c488dd with only the new buffer changed
from sg13g2_buf_16 to sg13g2_buf_4, at 8 threads, then ``make final`` and
``signoff run signoff/lyssa_lpd.toml --only clocks,timing``): the register
came 0.575 ns after the mean at slow (0.65 ns in full-12), and setup and hold
read +0.064 and +0.067 ns. A probe of the trial's fix database shows the gate
output ``_69144_/GCLK`` at 4.485 ns with 0.23 ns of slew (full-12: 4.59 ns and
0.41 ns), the buf_4 beside the gate at (3817, 546) um this time, and the
buffer with its 330 um wire taking 0.32 ns, against the mean of the port
registers at 4.21 ns. The gate itself ends 0.28 ns after the mean: its clock
comes through three of the clock tree's delay buffers (``delaybuf_190`` to
``delaybuf_192``, 0.12 ns each), and its enable has 2.88 ns of setup slack.
Of the 65 registers below the gate only this one is a port register; hold
out of them was 0.085 ns at worst.

Fix (commit b1b6bc4): a late port register's gate whose output comes more
than 0.1 ns after the mean first takes its clock that much earlier, up its
chain of clock buffers, when its enable has that much setup slack and 0.5 ns
more; the register's own buffer is an sg13g2_buf_4, and the fix stage now
predicts it with the 0.3 ns that t13 measured.

The shift mode's port skew
--------------------------

In shift, test_mode bypasses the reset synchronizers, so the reset ports
reach every register that they reset, and those count as port registers.
Walking from ``core_rst_n``, ``axi_rst_n`` and ``pix_rst_n`` through logic to
reset and set pins gives 5,219 core_clk registers on full-12's final
database (sign-off's report: 5,226). The probe put 316 of them more than
0.9 ns after the mean. They hang under eleven clock gates in the channels of
the tree-store column and one branch of the ungated tree. Below each gate
the clock tree builder put its subtree's root at the column's east mouth,
and the registers at the channel's west end are reached through chains of
repeaters that run round the macro: gate ``_69120_``'s output is at 4.46 ns,
TR3's ``rdata[0]`` at 6.42 ns on the fix stage's extraction, 13 buffers
below, with three repeaters stacked at one spot at each macro edge
(``clock_repeat_495``, ``556`` and ``594`` at (3710, 832) um). Sign-off's
arrivals for these registers are about 0.3 to 0.4 ns earlier than the fix
stage's (6.02 ns for ``rdata[0]``), which scales the wires' resistance too.

Fix (commit b1b6bc4): the last buffer above each register reset from a port
and more than 0.9 ns after its clock's mean takes its clock from a new
sg13g2_buf_16 beside its anchor: the first buffer output up its chain that
arrives early enough for the new buffer (0.4 ns) and the last one (0.2 ns)
to end within 0.9 ns of the mean, with room for another load, or else the
clock gate; at most eight buffers a new buffer. The chains left without
loads are removed at once, before incremental global routing starts, and
once it has started each pin of the new buffers is taken off its net and put
back, so that their nets get global routes. On full-12's ECO database the
step hung 79 buffers on 23 new ones and removed 165.

A first trial removed the chains at the start of the second round instead,
after the first round's repair had run; ``repair_design`` then stopped with
a segmentation fault (``sta::dbNetwork::net`` inside
``RepairDesign::repairDriver``). A second trial of the present order routed
the first round with no net left without a global route. It was stopped by
hand during its last antenna step, before it wrote its database, so it has
no sign-off figures; its fix-stage timing before the electrical round read
-0.21 ns and +0.05 ns at maximum and minimum RC (full-12: -0.17 and
+0.02 ns). Its worst setup paths are the clock-gate enables ``_69208_`` and
``_69218_`` and the labeler's lookup registers, the same class as in
full-12.

Outcome in full-13
------------------

full-13 (``full_pass_13.rst``) ran the fix stage of commit b1b6bc4 as part
of ``make signoff`` from an empty build folder. Its ECO repeated full-12's
(-0.84 ns before the first round). The first round moved gate ``_69144_``'s
clock 0.245 ns earlier (to ``delaynet_191_core_clk``), hung
``queue_entry[5][25]`` on its buf_4, and hung 79 buffers on 23 new ones
with 165 removed; no touched net was left without a global route. The fix
stage ended at -0.20 ns and +0.03 ns on its own extraction.

Sign-off passed the clocks check at every corner in every mode. core_clk's
port skew at slow is 0.459 ns in func and mbist (limit 0.5 ns; the worst is
now an early register, ``u_pair_builder.f1_b[57]``) and 1.110 ns in shift
(limit 1.2 ns; 0 of 5,226 over, the worst again an early one,
``u_labeler.u_lookup.head[0]``). Setup is +0.021 ns and hold +0.043 ns;
electrical passes. The verdict was SIGNOFF PASS.
