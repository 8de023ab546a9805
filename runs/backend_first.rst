First back-end run: scan, clock tree, spares
============================================

The back-end stages (``flow/scan.tcl``, ``flow/cts.tcl``,
``flow/global_route.tcl`` and the later ones) were first run on a working-tree
placement at LANES = 6 (49,618 placed cells, 11,880 flops), before LANES moved
to 4. The figures below are from that run and are not from a committed state.
Global routing did not finish in this session, so nothing was routed.

Scan
----

Eight chains of 1,485 flops each, stitched by placement, with four lockup
latches (chains 0 and 7 hold the pixel and AXI domains between two latches
and start and end in core_clk flops)::

    scan: 11880 flops in 8 chains, 4 lockup latches

The first run reconnected every SCE pin to the scan_en port and undid the
buffer tree that placement had built for its 11,880 loads (2,277 buffers
inserted again). The script now leaves SCE as placement connected it.

The chain ends drive scan_out directly. One chain ends on a flop without
reset, so scan_out[5] is unknown after reset in functional mode, and the
four-state reset check fails on the stitched netlist. The interface requires
scan_out low while test_mode is low, so the stitching must gate scan_out with
test_mode. This is open.

Clock tree
----------

With a buffer distance of 100 um the mean core_clk insertion delay was
6.29 ns at the slow corner, set by the gated branches (gate at 0.59 ns, then
up to six levels at about 0.2 ns) and matched on the ungated registers by 539
delay buffers. At 400 um and with buf_8 and buf_16 it came down to 4.98 ns
(4.10 to 5.79 ns). A tree without insertion-delay balancing shortened the
mean to 3.58 ns but spread the sinks over 3.2 ns, so the balanced tree was
kept. A flatter gating structure in the RTL would shorten it further.

The tree builder balances each clock alone, so axi_clk came out 2.47 ns
earlier than core_clk. A buffer chain at the axi_clk port now matches them::

    axi_clk: 28 delay buffers, means now core_clk 4.997 and axi_clk 5.049 ns at slow, 2.579 and 2.484 at fast

Root nets of 35 small gated trees had 16 or 32 sinks, above the kit's fanout
limit of 8, and were split behind 76 buffers.

The SRAM clock pins are taken off the tree and hung on taps within 250 um,
chosen for an offset near 0.9 ns at the slow corner. A first pick by arrival
alone gave offsets down to -0.47 ns at the fast corner, since long wires to
distant taps scale differently between corners. After the change::

    macro clock offset, slow and fast (ns): DS0 1.136 0.436 ... MT 0.902 0.539 ... TH 0.944 0.325
    range over the 15 macros: 0.90 to 1.14 at slow, 0.31 to 0.56 at fast

Timing after the tree, before repair, was -1.78 ns setup and -1.25 ns hold.
Repair at the slow and fast corners together added 98 cells for setup and
4,767 hold buffers. The first repair never left its first iteration because
scan_en, left free, gates every clock through the clock gates' test enable;
the flow now disables that arc, which is static in every mode. The report of
timing after repair stopped on an unsupported option (``report_worst_slack
-corner``), so the repaired slack was not recorded.

Spares and routing
------------------

Spare groups were placed at a 140 um pitch::

    spares: 140 groups, 700 cells, 1.02% of 68468 instances, 0 cells beyond 150 um

Global routing was stopped after 20 minutes in the detailed router's pin
access, which it runs for the antenna check. Decap, detailed routing, fill,
GDS and every sign-off check of the layout were not reached.
