Lyssa-LPD integration notes
===========================

Lyssa-LPD is delivered as one hard block, ``lyssa_lpd``, a strip of 3,910.08 by
1,334.34 um placed between the ISP and the video encoder. Pixels, pix_clk and
pix_rst_n enter on the west edge, and every other pin is on the east edge.
Inside its outline the block routes signals on Metal1 to Metal5 and its supply
grid on Metal5 and TopMetal1. TopMetal2 is left to the chip, which brings the
supply down on it.

The block delivered now is the repaired design of commit 47024ba (RTL), laid
out by run full-17. It has no SIGNOFF PASS (section Open). Its ports, pin
sides, clocks, modes and power taps are those of release 1.0, which run
full-13 signed off; the pins' positions along the edges are new. Every
figure names its run. Power, current, IR drop, pins, the clock latencies,
the cross-domain slacks, the scan chains and the scan and BIST runs are
full-17's.

Pins
----

The signal pins are on Metal3 at a pitch of 0.84 um, within the height of the
centre band between the two macro rows: y = 651.84 to 679.56 um on the west
edge and 262.92 to 751.80 um on the east edge. The placer put each pin next to
the logic behind it, so the bits of a bus are not in order along the edge. The
tables below are written from the final database by ``scripts/pin_table.tcl``
and are written again for every new database.

.. include:: pins.rst

Clocks
------

========  =========  ===========================================================
Clock     Frequency  Relation
========  =========  ===========================================================
pix_clk   80 MHz     Asynchronous to the others
core_clk  120 MHz    Main clock
axi_clk   60 MHz     core_clk divided by two, rising edges aligned with core_clk
                     at the block's pins
========  =========  ===========================================================

pix_clk needs no relation to the other clocks. Its only crossings are the pixel
FIFO's Gray pointers, its reset handshake and FIFO words qualified by a
synchronized pointer, and the block bounds their delay itself.

The block times core_clk and axi_clk as one synchronous pair. Its constraints
create both clocks at their pins with the same phase and no skew, and the clock
uncertainty of 250 ps for setup and 50 ps for hold stands for jitter. Any skew
that the chip leaves between the two pins comes out of the slack of the paths
between the two domains (register reads of core status, the settings and the
tree store's load path). ``make crossing-slack`` timed those paths on run
full-17's final database and its views' SPEF, with the uncertainty applied
and the kit's Liberty revision 0.1.4, which the flow uses:

===========================  =====  ======  ======  =========================
Paths                        Check  Corner  Slack   Lost when axi_clk comes
===========================  =====  ======  ======  =========================
core_clk to axi_clk          setup  slow    0.11    early
axi_clk to core_clk          hold   fast    0.05    early
core_clk to axi_clk          hold   fast    0.09    late
axi_clk to core_clk          setup  slow    2.05    late
===========================  =====  ======  ======  =========================

The tightest of them are the core_clk to axi_clk setup path into clock gate
``_73857_`` and the axi_clk to core_clk hold path into
``u_tree_lanes.g_macro[0].u_tr.wdata_q[62]``. At the block's pins a rising
edge of axi_clk may therefore come at most 0.05 ns before the rising edge of
core_clk that it coincides with, and at most 0.09 ns after it, at every
corner.
Note that the chip's divider flop delays axi_clk by its own clock-to-output
time, which the chip's clock tree must balance on core_clk.

The block's clock trees add the following mean latency from each pin to its
clock pins (run full-17: the mean arrival over every register and SRAM clock
pin of the clock in sign-off's timing of func mode, the mean against which
sign-off judges port skew). The Liberty models carry it, and the port
budgets are counted from these mean arrivals, not from the pins.

========  ========  ========  ========
Clock     Slow      Typical   Fast
========  ========  ========  ========
pix_clk   1.23 ns   0.77 ns   0.51 ns
core_clk  3.86 ns   2.46 ns   1.69 ns
axi_clk   3.83 ns   2.48 ns   1.73 ns
========  ========  ========  ========

============  ======================================================  =======  =======  ========
Interface     Ports                                                   Input    Output   Clock
============  ======================================================  =======  =======  ========
Pixels        pix_tdata, pix_tvalid, pix_tuser, pix_tlast             5.0 ns            pix_clk
Results       res_tdata, res_tvalid, res_tlast, res_tready            3.75 ns  3.75 ns  core_clk
AXI4-Lite     axil_*                                                  8.0 ns   8.0 ns   axi_clk
Test          test_mode, scan_en, scan_in, scan_out, mbist_done,      3.33 ns  3.33 ns  core_clk
              mbist_fail
============  ======================================================  =======  =======  ========

The budgets are maximum delays outside the block, and the minimum delays are
zero. Sign-off drives the inputs through sg13g2_buf_4 and loads the outputs
with 20 fF. In scan shift each port's budget is 40% of the 40 ns shift
period.

Resets
------

Each domain has an active-low reset pin. The block takes both the assertion
and the release through a two-flop synchronizer in the domain's own clock, so
a reset must stay low for at least three cycles of its clock, and that clock
must run. In test_mode the synchronizers are bypassed and the pins drive the
flops directly. No port accepts a transfer while the logic behind it is in
reset.

==========  ========  =======================================================================
Reset       Domain    What it does alone
==========  ========  =======================================================================
pix_rst_n   pix_clk   Stops the pixel side and clears both FIFO pointers and their
                      synchronizers. The core discards the frame whose pixels are still
                      arriving and counts it in FRAMES_DISCARDED. A frame that has ended
                      completes, unless it ended just before the reset (design plan,
                      Clocks, resets and modes).
core_rst_n  core_clk  Clears every core register, counters and CTRL.TREES_VALID included.
                      The pixel side stops writing the FIFO and res_tvalid is low. AXI4-Lite
                      accesses to core registers and the tree store return SLVERR. The
                      tree store's contents can be disturbed.
axi_rst_n   axi_clk   The AXI4-Lite port takes nothing, and the settings, CTRL.ENABLE
                      included, return to their defaults. CTRL.TREES_VALID is kept, and a
                      frame in progress keeps its copy of the settings.
==========  ========  =======================================================================

After a pixel or a core reset the FIFO's writer waits for a synchronized ready
from its reader and resumes at the next pix_tuser. The exact behaviour at each
port, cycle by cycle, is in the interface specification.

At power-up the order of the three releases is free, since each side waits
for the other:

#. Hold the three resets low, and test_mode, scan_en and mbist_en low, while
   the supplies come up.
#. Start the three clocks and keep the resets low for at least three cycles of
   each clock after that.
#. Release the resets.
#. Wait five axi_clk cycles after core_rst_n rises before the first access to
   a core register or the tree store. An earlier access can return SLVERR.
#. Write the settings, load all 64 trees, set CTRL.TREES_VALID and then set
   CTRL.ENABLE. The first frame processed is the first whose pix_tuser comes
   after that.

Power
-----

The block's grid ends on 51 TopMetal1 straps a rail, running north to south
at 75.6 um pitch (last of the pin tables). The chip's TopMetal2 straps must
land on each rail at five taps on the strip's centreline, at a tenth, three
tenths, half, seven tenths and nine tenths of its length, each on the rail's
TopMetal1 strap nearest that point:

====  ==========================================================  =========
Rail  Taps, x (um)                                                y (um)
====  ==========================================================  =========
VDD   398.16, 1,154.16, 1,985.76, 2,741.76, 3,497.76              667.17
VSS   360.36, 1,191.96, 1,947.96, 2,703.96, 3,535.56              667.17
====  ==========================================================  =========

The block's IR analysis takes these ten points as its only sources, so a chip
that feeds the block anywhere else must repeat the analysis.

Peak power is measured on the testbench's sustained run (``workload``) over the
interval in which every lane is busy, from the frame's first pair entering a
lane to its last score (391,118 to 937,470 ns of the run), at the typical
corner (1.2 V, 25 C) with extracted parasitics. The activity comes from a
simulation without cell delays, so glitch power is left out. Run full-17
measured 80.5 mW on its final database (the sum of sign-off's per-instance
table), of which the 15 SRAMs take 23.9 mW. Release 1.0's 68.9 mW (run full-13) was the mean over the whole tail,
in which the lanes are idle for 23.6% of the time, and is replaced by this
figure.

Static drop scales with current. The requirement of 2% at 1.25 times peak
power holds from the chip's supply to every cell, and the drops of the block's
grid and of the chip's grid up to the taps add, so the chip's grid keeps what
the block leaves. VSS is the tighter rail.

==================================================  ==========  ==========
Figure (run full-17)                                VDD         VSS
==================================================  ==========  ==========
Current at peak power (80.5 mW)                     67.1 mA     67.1 mA
Current at 1.25 times peak                          83.8 mA     83.8 mA
Block's static drop at peak                         1.26%       1.42%
                                                    (15.1 mV)   (17.0 mV)
Block's static drop at 1.25 times peak              1.57%       1.77%
Left to the chip's grid at 1.25 times peak          0.43%       0.23%
                                                    (5.1 mV)    (2.8 mV)
==================================================  ==========  ==========

The drops at 1.25 times peak are the drops at peak scaled by 1.25. For
example, on VSS the chip's grid may drop 2.8 mV up to the taps while it
carries the block's 83.8 mA, about 17 mA a tap. The block's own limit is
1.6% at peak, so VSS passes with 0.18% to spare.

Test
----

Scan
~~~~

Every functional flop is a scan flop on one of eight chains, from scan_in[n]
to scan_out[n]. test_mode stays high for the whole scan test. It bypasses the
reset synchronizers, opens the clock gates' test enable and lets the last flop
of each chain drive scan_out, which is held low while test_mode is low.
scan_en is high while the chains shift. The tester drives all three clock
ports at 25 MHz from one source, in phase.

=======  ======  ========================================  =======
Chain    Flops   Clock domains, from scan_in               Lockups
=======  ======  ========================================  =======
0        1,440   core_clk 553, pix_clk 333, core_clk 554   2
1 to 6   1,441   core_clk                                  0
7        1,441   core_clk 559, axi_clk 322, core_clk 560   2
=======  ======  ========================================  =======

Where a chain changes domain, a lockup latch (sg13g2_dllrq_1), open while the
launching clock is low, holds the bit for half a shift cycle, so that skew
between the two trees cannot cause a hold miss. The chains above are
full-17's scan stage's. Our scan check shifts every chain at 25 MHz through
the final netlist and passed on full-17's netlist. The flops of the spare-cell groups
are on no chain.

Memory BIST
~~~~~~~~~~~

With core_clk running at 120 MHz, core_rst_n high and test_mode and scan_en
low, the tester raises mbist_en, which is synchronized into core_clk. The
controller holds the functional core logic in reset, enables the macros' BIST
ports after an idle cycle and runs March C- on all 15 SRAMs at once. In the
gate-level run on full-17's final netlist mbist_done rose 5,133 core cycles
(42.8 us) after mbist_en, and a stuck-at cell in each of the 15 macros was
found. mbist_fail is valid with mbist_done, and MBIST_STATUS names the failing
macros. Both outputs hold until mbist_en falls, and the controller then leaves
BIST by the same steps in reverse.

The March test overwrites every macro and BIST clears CTRL.TREES_VALID.
Software must therefore reload all 64 trees and set CTRL.TREES_VALID before
it sets CTRL.ENABLE again.

Spare cells
-----------

The block carries 173 spare-cell groups, 1,384 cells or 2.42% of its
instances. A group holds two sg13g2_nand2_1, two sg13g2_nor2_1, two
sg13g2_inv_1, one sg13g2_mux2_1 and one sg13g2_sdfrbpq_1, packed in two
abutting rows and fixed there. Its cells are named
``spare_<group>_<kind>`` (nand0, nand1, nor0, nor1, inverter0, inverter1,
mux, flop). Every input is tied low, the flop's clock and reset included,
and each cell has its own tie cell (``spare_<group>_<kind>_tie``) because
one tie for a group's 18 inputs would break the kit's fanout limit of 8.

Groups stand on a 140 um grid wherever a grid point is clear of the macros and
their 20 um halos: 151 in seven rows across the centre band (y = 238 to
1,085 um), and three in each corner east of the macro rows (y = 98 and
1,217 um, x = 3,595 to 3,869 um). Another 16 groups were added beside cells that
the grid left farther than 150 um from a group, most of them around the
tree-store column (x = 2,855 to 3,580 um). No standard cell is farther
than 141.0 um from a group.

A metal-only change takes the nearest group's cells. It cuts an input's wire
from its tie cell, which stays in place, and wires the input and the output
to the nets of the fix on Metal1 to Metal5 and their vias. A high level comes
from a spare inverter whose input stays tied low. A flop that is used needs
its clock from a nearby clock-tree net and its reset from the domain's reset
net, and, unlike the functional flops, it is not scanned. The base layers stay
as they are, and the change is followed by extraction, timing and a full
sign-off on the new GDS.

Timing model and views
----------------------

``make views`` builds every view from the final database:

=======  ====================================================================
View     Contents
=======  ====================================================================
GDS      The finished layout with metal fill
LEF      Abstract with the outline, pins, supply straps and obstructions
Liberty  One model per corner, slow, typical and fast
Netlist  The final netlist, once with power pins and once without
SPEF     One file per RC corner: maximum (slow), nominal (typical), minimum (fast)
SDC      One file per mode, func, shift and mbist
=======  ====================================================================

Each Liberty model is written in a session of its own corner, from the
functional constraints without the input drivers and output loads that
sign-off assumes. The chip's own drivers then set the slew at the inputs, and
its loads are not counted twice.

================  =======  ===========
Corner            Supply   Temperature
================  =======  ===========
slow_1p08V_125C   1.08 V   125 C
typ_1p20V_25C     1.20 V   25 C
fast_1p32V_m40C   1.32 V   -40 C
================  =======  ===========

The kit's fast view of the SRAMs is characterized at -55 C, and the fast corner
uses it. Sign-off times each mode at all three corners with 5% OCV on cells
and wires. Setup is worst at slow and hold at fast, and power, IR drop and
clock slew are taken at typical.

=====  ==================================================  ===============================
Mode   Case                                                Clocks
=====  ==================================================  ===============================
func   test_mode and scan_en low                           80, 120 and 60 MHz
shift  test_mode and scan_en high                          Every clock port at 25 MHz
mbist  test_mode and scan_en low, mbist_en free            80, 120 and 60 MHz
=====  ==================================================  ===============================

Open
----

The current design is not signed off. Run full-17's sign-off run fails on
these items, which the next layout pass must mend:

=================================  ==========================  ==============================================
Item                               Figure in full-17           Effect at the chip
=================================  ==========================  ==============================================
core_clk port skew, func and       1.638 ns at slow (bound     The result and test ports' registers take
mbist                              0.5 ns), 66 of 82 port      their clock up to 1.6 ns after core_clk's
                                   registers                   mean, so the port budgets do not hold
core_clk port skew in shift        1.638 ns (bound 1.2 ns),    The same registers in scan shift
                                   3 registers
Clock slew at typical              229.7 ps (bound 150 ps),    One register of DS4's write data
                                   one pin
Fanout                             11 and 9 (bound 8),         Two clock buffer outputs
                                   two pins
Hold at fast                       -0.012 ns, 2 endpoints      Scan input of two tree-store write registers
Removal in shift at fast           -0.088 ns, 5 endpoints      axi_rst_n to tree-store write registers
=================================  ==========================  ==============================================

Setup and recovery are met in every mode, DRC with fill and LVS pass, and
power and IR drop pass (section Power, run full-17). Release 1.0 (run full-13) had nothing open at sign-off.

Sign-off times the standard cells with revision 0.1.3 of the kit's Liberty,
as the OpenROAD flow's platform folder holds it, while the kit itself holds
revision 0.1.4. On the same database the newer revision reads setup on the
worst endpoints 0.11 ns worse on average and up to 0.27 ns, so a chip team
that times the block's netlist and SPEF against revision 0.1.4 will find
setup at slow missed by about 0.2 ns inside the block. The figures on this
page are sign-off's, with revision 0.1.3.
