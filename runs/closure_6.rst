Closure, sixth round: electrical pins on the routes and a port register without a branch
==========================================================================================

This round starts from full-11 (``full_pass_11.rst``). Both electrical
misses and the one core_clk port register in func were read on full-11's
own databases with probe scripts (outside the repository) before the fix
stage was changed.

DS4's B_DOUT[31] (commit 0d51d49)
---------------------------------

Before full-11's second fix round, on the first round's routes at maximum
RC, the fix stage's electrical repair found twelve pins over 85% of their
limit, four of them outputs of DS4 (``B_DOUT[20]``, ``[21]``, ``[30]`` and
``[31]``, up to 69.4 fF against 64 fF). The repair marks a driver once it has
sized it or buffered it, and it marked the cell, so the SRAM counted as done
after ``B_DOUT[20]`` and the other three waited for a round that never came.
It now marks the driver pin, so every SRAM output over its share gets its
buffer in the same round.

TR1's A_DIN[19] (commit 0d51d49)
--------------------------------

On full-11's final database the pin hangs on ``net35452``, driven by
``load_slew35460``, an sg13g2_buf_1 that the second round's
``repair_design`` put 210 um below the pin behind a second buf_1
(``fanout35458``). Routed, the net holds 119 fF of wire, and the buf_1
gives 1.10 ns of slew at slow; ``fanout35456``, a third buf_1 from the same
step, drives 292 fF against its 300 fF limit. ``repair_design`` judged these
new nets on placement estimates, and no round judged them again on their
routes. The fix stage now ends with an electrical round: it extracts the last
timing round's routes and, only when a pin is over its share, sizes the
driver up or adds a buffer, legalizes and routes the touched nets again.

On full-11's ECO database (``9_eco.odb``) with the fix stage of commit
0d51d49 run at 6 threads as a trial, the first round handled 54 drivers
(51 in full-11), and the electrical round sized two drivers and routed four
nets again. Its result had no pin over its share at slow: the worst slew
0.486 ns against 0.595 ns, the worst SRAM output 54.3 fF against 64 fF.
The trial's own timing after the fix read -0.16 ns and +0.03 ns at maximum
and minimum RC (full-11's fix stage: -0.17 and +0.04 ns). Decap stayed at
5.004% of the standard-cell area. The trial ended with a Tcl error after its
last command, because this file was edited while it ran; its databases
were written before that.

queue_entry[5][25]
------------------

Sign-off put ``u_result_out.queue_entry[5][25]`` 0.85 ns after core_clk's
mean at slow in full-11. Its gate ``_69144_`` stands 330 um from it, and the
register hangs 0.68 ns below the gate's output, through four buffers. No
branch of that gate within 250 um ends between 0.25 ns before and 0.4 ns
after the mean. A late port register that finds no branch now gets a
buffer of its own on its gate's output, beside the gate, when the gate's
output plus 0.1 ns for the buffer and its wire lies within 0.4 ns of the
mean. The buffer is made after incremental global routing starts, since a
net made before it gets no guides (run full-9's open net). On full-11's ECO
database a probe of the first round's steps hung one register this way
(``u_labeler.u_rl1.write_data_q[27]``, from 4.42 ns to a predicted 4.12
ns); in that probe ``queue_entry[5][25]`` found an earlier branch of its own
gate, since the probe, which reads the stored SPEFs without the fix
stage's placement estimates first, put the register at 4.87 ns and the mean
at 4.14 ns, where full-11's fix stage had 5.10 and 4.22 ns.

Outcome in full-12
------------------

full-12 (``full_pass_12.rst``) ran the fix stage of commit 0d51d49 as part of
``make signoff`` from an empty build folder. Its ECO repeated full-10's
exactly (-0.84 ns and TNS -65.59 ns before the first round). The electrical
round sized two drivers and routed eight nets again, and sign-off's
electrical check passed with no pin over at any corner.

The first round hung ``queue_entry[5][25]`` on ``clock_port_net_0`` beside
gate ``_69144_``, predicting 4.52 ns against the fix stage's mean of
4.22 ns. Sign-off read it at 0.65 ns after its mean at slow (0.85 ns in
full-11), and it passes at typical. A probe of the final database shows why
the gain fell short: the new sg13g2_buf_16 loads the gate's sg13g2_slgcp_1
output, which went from 4.43 to 4.59 ns with 0.41 ns of slew, and the
buffer then takes 0.26 ns, so the register came at 4.89 ns, 0.37 ns after
the prediction. Legalization also moved the buffer 92 um west of the gate.
A smaller buffer (sg13g2_buf_2 or buf_4) on the gate's output is the next
step and was not run in this round.

Not done: the shift mode's port skew (55 registers under late subtrees) and
the gap between the fix stage's setup figure and sign-off's.
