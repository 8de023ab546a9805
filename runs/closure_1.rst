Closure, first round: reset and control trees, row clearance
=============================================================

These runs start from full-5c (commit 115def0) and were judged at placement
and at the clock tree, each in a build folder of its own under
``build/exp/``. Placement and the clock tree ran with 4 to 8 threads;
``p0`` and ``p1`` ran ``flow/detail_place.tcl`` alone on an earlier global
placement. The figures are the flow's own lines: setup slack at the slow
corner, functional mode, placement estimates.

Reset, scan enable and BIST command nets
----------------------------------------

Timing-driven global placement buffers every net to the kit's fanout limit
of 8 as it places, and on the largest nets it strings its buffers into deep
chains of small cells. A walk through the buffers of full-5's placed
database found the core reset (combined with ``u_mbist.bist_hold``) reaching
4,283 reset pins through 13 levels and 709 buffers, and ``scan_en`` reaching
11,430 scan enables through 11 levels. The recovery miss at sign-off
(-0.52 ns, run full-5c) ran down that reset chain::

    place25092/X (sg13g2_buf_2)   396 fF  1.27 ns slew  0.99 ns
    place25091/X (sg13g2_buf_4)                         0.94 ns
    place25090/X (sg13g2_buf_1) ... 9 more sg13g2_buf_1  0.38 to 0.98 ns each
    u_result_out.res_tdata[31]$_DFF_PN0_/RESET_B  arrival 12.67 ns

``flow/detail_place.tcl`` now takes the buffers out of every net whose loads
are at least 75% reset, set and scan enable pins, and of the BIST
controller's command nets, and builds each again from the bottom: loads
split by halves along the longer side into groups of at most 8, a buffer at
each group's centre, and an sg13g2_buf_16 beside the driver at the top. The
core reset now has 5 levels and ``scan_en`` 5.

==========================================  =========  ========  ==========================================
Run                                         WNS (ns)   TNS (ns)  Note
==========================================  =========  ========  ==========================================
full-5, placement                           -1.72      -24.0     scan_en free: TNS -7,047
p0, every net over 32 loads rebuilt         -4.29      -406      data nets lose the placer's timing order
r2, reset and scan enable nets (18 nets)    -2.85      -148      ``bist_start`` into TR2's collar
r4 (= p1), also the BIST commands (19)      -1.29      -105      scan_en free: TNS -106
full-5, clock tree                          -1.50      -3.2      53,368 cells
r4, clock tree                              -0.64      -26.2     54,592 cells
==========================================  =========  ========  ==========================================

The first form (p0) rebuilt data nets too. There the placer's chains are
its timing-driven buffering, which puts the critical loads first, and the
balanced trees moved ``u_labeler.u_merge.blob_read`` into the tracker to
-4.29 ns, so only reset, scan enable and BIST command nets are rebuilt. The
first driver test of r2 read the driver's name as a Tcl list, whose braces
hid ``^u_mbist``, so r2 left ``bist_start`` as it was (-2.85 ns into TR2's
collar); r4 is the corrected rule.

After r4's clock tree the worst paths are ``bist_start`` into TR2's collar
(-0.64 ns), the event FIFO's read pointer into the run list's write data
(-0.62 ns), clock-gate enables (``u_regs.tree_req``, -0.56 ns),
``u_front_end.active`` into ``u_regs.axil_rdata`` (-0.44 ns) and recovery
into TR0's read data through the tree store's own capture reset (-0.18 ns).
r4's global-routing stage stopped on an error in the shift hold repair below
and gave no repaired figure; the closing run gives it.

Clock gate clones (not kept)
----------------------------

The gated trees reach 0.9 ns under their gates, so a gate's clock pin is
early by that much and its enable loses it. r3 cloned every gate with more
than 8 registers, one clone for each group of 8 beside it: 1,790 clones of
215 gates. After the clock tree and repair, WNS was -2.64 ns (pair builder's
motion features) with 61,756 cells and 62.5% utilization, against -0.64 ns
and 54,592 cells without clones. The enable nets grew to 124 loads each and
their repair buffers took the time back. The clones were taken out again;
larger groups were not tried.

Hold in scan shift (not kept)
-----------------------------

Shift mode times the resets as ordinary inputs, and hold repair never sees
them, since the functional constraints drop their hold. A second hold
repair with ``test_mode`` at 1 and the resets' hold exceptions taken off
was tried. ``reset_path`` does not exist in OpenROAD's timer
(``invalid command name "reset_path"`` in r4's global routing);
``unset_path_exceptions`` does. A timing run on r4's clock-tree database
then showed hold of -4.18 ns at ``u_axi_reset.u_sync.stage`` and -3.0 ns at
the AXI4-Lite outputs, because the functional constraints count those ports
from the clock edge at the pins, while shift counts them from the mean
register arrival. Repair on those figures would have put about 4 ns of
delay on the reset paths, so the pass was taken out. Shift's hold and
removal misses stay open.

Row clearance at the macros
---------------------------

full-5c's two NW.b1 markers came from sg13g2_buf_16 cells in the first row
over TH, 1.44 um above it. The macros' layouts show why: every SRAM used
here has NWell strips running up to its top edge and NWell along its whole
bottom edge, 0.225 um beyond the outline, and a standard cell's NWell
reaches 0.39 um beyond its row. With NW.b1 at 1.8 um between NWells of
different nets, the floorplan now reads both layouts
(``flow/macro_wells.py``) and cuts rows within 2.19 um of a top edge and
2.415 um of a bottom edge, taking the larger for all macros::

    clearance RM_IHPSG13_1P_512x64_c2_bm_bist top 2.190
    clearance RM_IHPSG13_1P_512x64_c2_bm_bist bottom 2.415
    clearance max 2.415

The closing run's DRC shows whether the markers are gone.
