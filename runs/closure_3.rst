Closure, third round: the fix stage on the extraction
=====================================================

These runs take full-7's ECO database (``9_eco.odb`` of commit b1bc6d8, the
database under full-7b) and run only ``flow/fix.tcl`` in a build folder of
their own with 8 threads, from working copies of the flow between commits
78ab3cc and f0cd5d5. fix3 and fix5 then ran the finishing stage and a partial
sign-off run (slack, clocks and electrical, and for fix5 antenna too) with
``-D final=`` pointing at their folder. The "flow" figures are the stage's
own lines on a fresh extraction with both corners and scan_en free.

Causes
------

full-7b left setup at -0.73 ns, clock slew at 352 ps on 36 pins, and 14
slew and 14 capacitance pins. Reading its reports gave one cause for most of
them: the flow's estimates are far lighter than the extraction.

* The setup paths that full-7b's record left unread carry weak repair
  buffers on long wires, placed before routing and never sized again,
  because the fix stage repaired hold alone::

      place22465/X (sg13g2_buf_1)   362.1 fF   1.5915   (host_word[3] into tree_data[18])
      place23796/X (sg13g2_buf_2)   695.8 fF   1.4930   (tree_req into TR2's addr_q[1])
      place22539/X (sg13g2_buf_1)   301.3 fF   1.1814   (front_end.active into axil_rdata[29])

* The slow clock pins sit on ten nets: DS4's write data leaf (32 sinks over
  457 um, 0.45 ns at slow), five leaves of TR0 and TR1's collars and read
  data whose sinks lie on both sides of TR0, and the lines to three clock
  gates. The placement estimates count 2 ohm a via against the kit's 20 ohm
  a cut, so a net that climbs to Metal5 to cross a macro was built as fast.
  At slow the same pins read about 1.2 times their typical slew (0.451
  against 0.375 ns at DS4), so 150 ps at typical is about 0.18 ns at slow.
* repair_design reports the SRAM data pins (TR0's A_DIN[52] behind a buf_2
  on 155 fF) but changes nothing, because it judges its own estimate of the
  net, on which the pin is within its limit.

Trials
------

fix2 added setup repair ahead of the hold repair. With the flow's usual moves
(``unbuffer,sizeup,swap,buffer``) it stopped in global routing's incremental
update (``GRT-0703 No segment was found in the routing that connects to the
pin position``), the same stop that the ECO meets on removed buffers. With
``sizeup,swap,buffer`` the repair's own table went the wrong way, from -0.565
to -1.052 ns (worst at ``_69218_/GATE``), and the routed result was -1.11 ns.
It was not kept.

fix3 repairs setup with ``sizeup`` alone, and first gives every clock net with
a load over 0.16 ns at slow a buffer at the centre of each group of loads
within 100 um that is farther than that from the driver (107 buffers). Sign-off
passed clock slew for the first time and gave setup -0.453 ns, but hold at
fast was 0.078 ns short at one register, because the touched nets' new routes
differ from the estimates that the hold repair used.

fix4 ran two rounds, each on a fresh extraction of the last round's routes.
Its second round put 54 more clock buffers in front of the first round's
buffers, whose inputs were still slow behind the same long wires: a buffer
there adds delay and fixes nothing, since sign-off judges register clock pins.
It was stopped.

fix5 is the committed form (commit f0cd5d5): two rounds, clock buffers judged
on sinks alone (21 buffers), sizing for setup, and a last step for pins over
85% of their slew or capacitance limit (sign-off's extraction reads about a
tenth higher): the driver goes up to two sizes, and where it has none, a
buffer goes beside the driver (a capacitance miss) or beside the pin (a slew
miss). Round 1 sized or buffered 27 drivers and round 2 two more, and round 2
added no clock buffer. The rounds rerouted 418 and 85 nets and restored the
others' wires.

=============================  ===========  ==============  ==============
Figure                         full-7b      fix3            fix5
=============================  ===========  ==============  ==============
Setup, flow (WNS / TNS)        -0.56 (1)    -0.50 / -26.8   -0.51 / -28.2
Hold, flow                     -0.00 (1)    -0.09           +0.05
Setup, sign-off                -0.734       -0.453 (95)     -0.469 (96)
Hold, sign-off                 +0.074       -0.078 (1)      +0.025
Clock slew, sign-off           352 ps, 36   pass            pass
Port skew axi_clk at slow      1.02 ns      1.16 ns         1.06 ns
Slew pins at slow              14           12              0
Capacitance pins at slow       14           9               1
Cells                          58,394       58,547          58,492
=============================  ===========  ==============  ==============

(1) The fix stage's figures before its repair, on full-7's ECO database.

What is left
------------

Setup: every endpoint left is the event FIFO's read pointer into the
labeler's lookup and merge registers and three labeler clock gates. The
paths hold about 35 gates, and the launch clock on the event FIFO's gated
branch arrives 1.2 ns after the lookup's capture clock (4.39 against 3.17 ns
at slow). finish_set[6]'s path also runs through a chain of 25 single-size
buffers (``rebuffer29248`` to ``rebuffer29292``, 3.1 ns), made by an earlier
stage's setup repair, with 1.50 ns of hold slack at fast. Neither was changed
in this round.

Capacitance: TR0's A_DOUT[50] stays at 90 fF against 64 fF. The buffer put
beside it is legalized 93 um from the pin (y = 302.4 against 397 um), as the
earlier buffer was, and why no nearer site is free was not found.

Port skew: unchanged in kind. Half of the AXI4-Lite read data registers
stand west of the tree-store column (x = 2,711 to 2,816 um) and the other
half east of it by the pins, while their clock gate hangs on one tap, so the
western ones arrive 0.5 to 1.3 ns after axi_clk's mean through a line of
repeaters.

Not run: DRC, LVS and the own checks on these databases. ``make signoff``
on commit f0cd5d5 (full-8) runs them.
