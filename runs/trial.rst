Trial synthesis and placement
=============================

The first full-size runs took the complete RTL through Yosys and OpenROAD to
detailed placement on the plan's trial outline (core 3,680 by 1,200 um), to
set LANES and to find the long paths. The runs named "(working)" were made on
the working tree while the RTL still changed; the figures that the README
quotes come from ``ci-place``, the clean-clone CI run of commit 5146dcd.

Cell count and LANES
--------------------

Synthesis (``make synth LANES=N``) gave, with buffers and tie cells included::

    LANES 4: 46,626 cells, 0.862 mm2, 11,222 flops (63.6% of the area)
    LANES 6: 51,377 cells, 0.931 mm2, 11,880 flops
    LANES 8: 56,713 cells, 1.003 mm2, 12,538 flops

Each lane costs about 2,000 placed cells. Placement gave 44,730 cells at
LANES = 4 and 49,618 at LANES = 6, both well above the planned 32,000, so
LANES = 4 is the value nearest the plan and is now the top's default. The
sustained testbench run confirms the throughput at 4 lanes::

    FIGURE lanes 4
    FIGURE score_cycles 65557      (262,144 / 4 = 65,536, ratio 1.0003)
    FIGURE tail_cycles 85787       (limit 156,000)

The excess over the plan's estimate is mostly flops: the SRAM wrappers'
driver and capture registers and collars (about 2,500 flops), the front end's
run-statistics FIFO (1,096 flops), the tree word's three register stages (960
flops) and each lane's feature registers. Every flop becomes a scan flop with
a reset pin, and the flops without an RTL reset each take a tie cell (about
8,300 tie cells, not counted above).

Placement
---------

At LANES = 4 the CI run placed 45,105 cells with 1.009 mm2 of cell area, which
with 1.530 mm2 of macros is 57.6% of the trial core (58.9% with tie cells).
The 52% target is for the outline fixed at RTL freeze, so the trial outline is
reported and not held to it. The layout picture is ``trial_place.png``.

The worst paths at the slow corner (``reports/place_worst_paths.rpt``)::

    u_front_end.u_event_fifo.read_pointer[0] -> u_labeler.u_lookup.entry_addr[33]   -0.35
    u_front_end.u_event_fifo.read_pointer[0] -> u_labeler.u_lookup.entry_addr[26]   -0.26
    u_front_end.u_event_fifo.read_pointer[0] -> u_labeler.u_lookup.entry_addr[21]   -0.24

They all run from the event FIFO's head through the labeler's decision logic
into the look-ahead registers. Earlier working-tree runs at LANES = 6 also
showed the broadcast tree word into the lanes' compare stage at -0.60 ns and
the labeler's blob output into the tracker's divider at -0.19 ns. WNS of
-0.35 ns is inside the 5% of the period (0.42 ns) set for this step, with no
timing repair yet in the flow. With scan_en left free, its 11,222-load net
reached -0.81 to -1.91 ns in two of the working runs; sign-off times func
with scan_en held low, and shift at 40 ns.

The SRAM and tree-word paths (review findings 11 and 13) were read on the same
database with ideal clocks::

    DS4 read data into its capture register (u_ds.rd_data[31])        +0.13
    centre tree word into a lane's compare stage (compare_leaf[0])      +0.67
    hold into TS data pins (A_DIN[17]) at the slow corner               -0.76

The read path meets timing with the macro clocked like the registers, so the
early macro tap of the plan will add its 0.9 ns to this margin. The hold
misses at the macros' data pins are the ones the early tap is meant to cover.
Both are to be measured again after the clock tree.

Not run: clock tree, routing, extraction, the fast corner.
