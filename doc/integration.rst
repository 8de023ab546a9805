Lyssa-LPD integration notes
===========================

Lyssa-LPD is delivered as one hard macro, ``lyssa_lpd``, with its GDS, LEF,
Liberty timing views, final netlist, SPEF and the SDC of each mode. This page
says what the chip needs to provide around it.

Placement and pins
------------------

The block is a 3:1 strip placed between the ISP and the video encoder. The
pixel stream and pix_clk enter on the west edge. Results, AXI4-Lite, the other
clocks, resets and test pins are on the east edge. Every pin lies within the
height of the centre band. Signals use Metal1 to Metal5 inside the block.

Power
-----

The block's grid ends on TopMetal1 straps running north to south. The chip's
TopMetal2 straps must feed each rail at five taps on the block's centreline, at
a tenth, three tenths, half, seven tenths and nine tenths of its length. The
block's static IR-drop limit is 1.6% at its measured peak power. The
requirement of 2% at 1.25 times peak power is shared between the levels, so the
chip grid above the taps must keep its own share.

Clocks and resets
-----------------

axi_clk must be core_clk divided by two with rising edges aligned at the
block's pins, because the block times the two as one synchronous pair. pix_clk
is asynchronous. Each reset may be asserted at any time. Its assertion and
release are synchronized inside the block, so a reset must stay low for at
least three cycles of its own clock, and that clock must run.

After a core reset or a memory BIST run, software must reload the tree store
and set CTRL.TREES_VALID before it enables detection (see the interface
specification).

Test
----

Scan uses eight chains on scan_in and scan_out with test_mode and scan_en high,
and every clock port at up to 25 MHz. Memory BIST runs while mbist_en is high at
the 120 MHz core clock, and reports on mbist_done and mbist_fail.
