Closure, fifth round: parasitics per RC corner, SRAM taps and useful skew on the routes
=======================================================================================

This round starts from full-9 (``full_pass_9.rst``) and ends with full-10
and full-11. Each cause below was read on full-10's own databases with probe
scripts (outside the repository) before the flow was changed; each change
names what the probe showed.

Parasitics per RC corner (commit 10bdf2b)
-----------------------------------------

full-9's sign-off read ``centre_word[30]`` into the lanes' compare registers
at -0.26 ns where the flow's own extraction read +0.03 ns. The cause: the
sign-off command's timing help says that the slow corner is extracted with
maximum RC and the fast corner with minimum RC, each about 11% from the
platform's single nominal model, while the ECO, the fix stage, the timing
report and the targets check all used one nominal extraction for both
corners. ``flow/parasitics.tcl`` now writes one SPEF per corner, the nominal
extraction scaled by 1.11 (slow) and 0.89 (fast) in resistance, ground and
coupling capacitance, and each stage reads each into its corner. The hand-off
views hold three SPEFs (maximum, nominal, minimum) and each Liberty model
reads its own.

``adjust_rc`` keeps its factors between extractions: with slow written first,
the fast SPEF came out at 0.89 of nominal resistance but 0.80 of nominal
capacitance (totals over all 64,573 nets of full-10's routed database). The
factors are set back to 1 after each corner; slow, fast and typical then
came out at 1.110, 0.890 and 1.000 of nominal in both.

With the true slow corner, full-10's ECO started at -3.06 ns (an axi_clk
clock-gate enable) and its fix stage at -0.84 ns, where full-9's fix stage
had read -0.56 ns.

SRAM clock taps on the routes (commit 3fa3874)
----------------------------------------------

On full-10's routed database (``8_detail_route.odb``, maximum RC) TR0 was
0.659 ns and TR2 0.581 ns early at slow, against 0.933 and 0.884 ns at the
clock tree stage on placement estimates. Their tap lines end in long hops:
TR0's clock buffer hangs on ``delaynet_204_core_clk`` 216 um from its
driver, with 0.29 ns of slew at the buffer, and TR2's last repeater was
legalized 528 um from TR2's buffer, with 0.30 ns of slew. The fix stage now
moves one element of a tap line (the SRAM's clock buffer or a repeater) of
an SRAM more than 0.1 ns off the 0.9 ns offset onto the clock net of the
same root, within 250 um, that brings it nearest the offset, taking the
delay below the element as measured and the wire of its input in proportion
to the hop. At 150 um no net brought TR2 into the band (0.633 ns predicted).

Useful skew at launching registers (commit 06ae87c)
---------------------------------------------------

After full-10's first fix round, 66 of the 69 setup misses started at one
register, ``u_front_end.u_event_fifo.entry[145]`` (clock 4.43 ns, inputs
with 1.68 ns of setup slack), into the labeler's lookup registers and three
clock-gate enables, at worst -0.32 ns; the first round's sizing had not
reached them, since they came with its reroute (-0.08 ns before it). Its gate
``_69080_`` has no earlier branch: the register's clock comes 0.30 ns after
the gate's output. The fix stage now, in each round, moves a register that
starts setup misses onto an earlier branch of its gate or port within 250 um
(at most 0.8 ns earlier, and no more than its own inputs' slack allows), or
moves its whole gate earlier when every register below the gate and the
gate's enable have the room. In a probe on the state before the second
round, ``_69080_`` moved to ``delaynet_365_core_clk``, 0.377 ns earlier.

Port registers (commit 06ae87c)
-------------------------------

full-10's port-register step left ``u_result_out.queue_entry[5][25]`` (the
first register of scan chain 7, which the scan inputs now add to the port
registers) 0.73 ns after core_clk's mean: no branch of its gate ended
before the mean, and one ended 0.37 ns after it. A port register now takes
the branch nearest the mean, from 0.25 ns before to 0.4 ns after it, a
gate's own output included, within 250 um.

Outcome in full-10
------------------

full-10 (``full_pass_10.rst``, scripts of commit 3fa3874, without the
useful skew and port-register changes of commit 06ae87c) gave SIGNOFF OPEN
with 26 checks passed, the first run of this design to leave no check
failed outside its pending rows:

* Setup at slow -0.081 ns on 7 endpoints (full-9 -0.259 ns on 6), all from
  ``entry[145]``; the ``centre_word`` path is gone.
* All 15 SRAMs within 0.9 +- 0.2 ns at slow, on maximum RC (full-9: TR0 out
  at 0.693 ns). The fix stage moved four tap lines: DS4 from 0.783 to a
  predicted 0.892 ns, RL0 from 1.028 to 0.921, TR0 from 0.632 to 0.818 and
  TR2 from 0.673 to 0.889; the targets check then read 0.878, 0.919, 0.924
  and 0.884 ns.
* Routing, LVS and parasitics pass: the incremental global routing that
  starts before the fix stage's clock buffers left no net without guides.
  A_DOUT[50] and the two fanout pins of full-9 are gone; a new capacitance
  pin, DS4's B_DOUT[31] at 69.8 fF, is open.
* Port skew: core_clk 0.84 ns in func (``queue_entry[5][25]``, which the
  port step now counts but found no branch for) and axi_clk 0.66 ns
  (``axil_rdata[19]``, no branch within 150 um); shift 2.09 ns.

Outcome in full-11
------------------

full-11 (``full_pass_11.rst``, the fix stage of commit 06ae87c on
full-10's ECO database) meets setup at slow (+0.050 ns, sign-off) and hold
(+0.073 ns), and closes axi_clk's port skew again: the useful skew moved
seven launching registers over the two rounds, among them ``entry[145]``
(0.13 ns) and ``entry[159]`` (0.30 ns). The fix stage's own figure after
it was -0.17 ns at maximum RC, 0.22 ns below sign-off's; which paths
differ was not read. ``queue_entry[5][25]`` still found no branch and
stays 0.85 ns after core_clk's mean, and a new slew pin appeared, TR1's
A_DIN[19] at 1.08 ns at slow, whose cause was not read.
