Second full pass: fences round the tree-store column
=====================================================

The first full pass (``full_pass_1.rst``) left 6,809 detailed-routing
violations over the tree-store macros. Its placement had filled the column's
channels with lane, register and pair-builder logic, and 486 nets crossed the
macros in global routing, where nothing below Metal5 can cross. This pass
changes the floorplan of the column and the placement around it, and takes
the design to global routing. The runs named here are ``full-2a`` (commit
4ac9519, 60 um channels), ``full-2b`` (120 um channels) and ``full-2c``
(120 um channels and lower global-routing adjustments on Metal3 and Metal5),
each with ``make global-route THREADS=8``; full-2b and full-2c ran on the
working tree of the commit that records them. The figures come from their
logs in ``build/flow/``. Detailed routing, the ECO stage, the GDS and the
sign-off run were not run in this pass.

Fences
------

The column is cut into zones: the one between TH's pins and TR0's back,
channel A between TR0 and TR1, channel B between TR2 and TR3, and the one
between TR4's pins and DS4's. Channels A and B and the top zone are exclusive
fences (``flow/fences.tcl``) that hold the wrappers of TR0 and TR1, of TR2 and
TR3, and of TR4 and DS4: their registers, the tie cells that serve them, and
every gate whose fan-out reaches only the fence's registers and macros.
``report_column_crossings`` counts, at each stage, the nets with pins in two
zones of the column; those must go round the column's west end or through the
I/O column.

Four placement schemes were tried on the way, each judged at placement
(functional WNS, ideal clocks, estimated parasitics):

- The placer's own fences diverged (``GPL-0305``): it counted every placement
  blockage of the core (macro halos and channel mouths) into each fence's
  fixed area, and the fences' utilization came out negative.
- Fences made after one timing-driven placement, with the wrappers' named
  registers only: the BIST collars' gates, which synthesis names by number,
  were pushed out of the channels, -4.29 ns on the collars' pattern registers.
- Two placement passes, the second with the zones blocked, and gates joining
  a zone by where the first pass put them: a majority vote over neighbours
  pulled the pair builder's and the tree read-back mux's gates into the zones
  (-6.81 ns), and a flood fill from the wrappers split the pair builder's
  logic between the bottom zone and outside (-5.56 ns). The bottom zone is
  therefore not fenced.
- Placement for wirelength only with the fences in place (the placer's
  timing-driven buffering stopped there with ``RSZ-2008``): the tracker's
  dividers missed by 8.45 ns.

The flow now uses two passes. The first, for wirelength, places the fences'
cells inside them (blockages lifted, so that the fences' areas are right) and
the rest outside. The second holds the fences' cells, blocks the zones and
places the rest timing-driven. The legalizer then enforces the fences, cut to
whole rows and clear of the channel mouths, and buffers, gates and clock gates
that serve only one fence are pulled in to it first. In run full-2a
(60 um channels)::

    fences: 333 buffers and gates pulled in to the fence they serve
    worst slack max -2.09   (functional mode)
    tns max -81.78
    placed cells: 45186, cell area 1012829 um2, macro area 1529994 um2, utilization 51.0%
    column crossings: 107 nets

The worst paths are the BIST collar of TR4, whose gates the wirelength pass
spread along the 784 um channel, and the BIST hold gate's reset fan-out into
the fences. Scan stitching kept eight chains of 1,402 or 1,403 flops with
four lockup latches, and counts the distance between two zones round the
column (117 nets with pins in two zones after scan).

Clock tree (full-2a)
--------------------

SRAM taps may now hang on the input of any tree buffer, with its arrival
there, and each pick is corrected by what the previous one missed at the
SRAM's clock pin. Offsets at the slow and fast corners after the stage
(estimated parasitics)::

    DS0 0.214 0.044   DS1 0.870 0.401   DS2 0.859 0.459   DS3 0.951 0.513   DS4 0.693 0.187
    RL0 0.191 0.038   RL1 0.859 0.463   MT  0.919 0.518   TS  0.906 0.466   TH  0.913 0.459
    TR0 0.937 0.325   TR1 0.940 0.327   TR2 0.840 0.248   TR3 0.844 0.251   TR4 0.914 0.266

Twelve of fifteen are within 0.9 +- 0.2 ns (nine in the first pass at this
stage); DS0 and RL0 at the west end and DS4 are not. After repair at both
corners (3,598 hold buffers, 327 more at the SRAM pins)::

    worst slack max -0.37
    worst slack min 0.05
    tns max -1.61

Global routing (full-2a)
------------------------

Global routing now stops on any overflow. With 60 um channels it ended with
6,727 overflow counts::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          326169        118802           36.42%             1 /  4 / 1436
    Metal3          571821        265048           46.35%             5 /  1 / 731
    Metal4          807103        118985           14.74%             1 /  4 / 3737
    Metal5          921797        228346           24.77%             5 /  1 / 823

Read from the congestion report: 564 horizontal entries sit in the channels
at one or two over a capacity of 20 to 22, and about 3,000 vertical entries
of zero capacity lie over TR0 to TR3. Nets that are wholly inside a channel
and its west mouth, such as TR3's read data, run over the macros there, so
the channels themselves are full. Counted on that database, 506 nets leave
channel A and 511 leave channel B (243 and 289 of them westwards), against
roughly 280 horizontal tracks on Metal3 and Metal5 in 60 um, before the
global router's layer adjustments. The channels are therefore widened to
120 um (``tree_pair_channel``), which the band's height allows with about
118 um left for the zones under TR0 and over TR4.

Run full-2b (120 um channels)
-----------------------------

TR0 moves down to y = 332.64 um and TR4 up to 914.76 um; channels A and B are
120.86 um between the macros, the zone under TR0 118 um and the one over TR4
113 um. At placement::

    worst slack max -3.15   (functional mode)
    tns max -86.45
    placed cells: 45155, cell area 1012421 um2, macro area 1529994 um2, utilization 51.0%
    column crossings: 102 nets

After the clock tree and repair (3,886 hold buffers, 419 more at the SRAM
pins; 13 of 15 SRAM offsets within 0.9 +- 0.2 ns, DS0 0.162 and RL0 0.244 ns
at the west end)::

    worst slack max -0.90
    worst slack min 0.05
    tns max -27.09

Spares before global routing: 171 groups of eight, 1,368 cells, 0 cells
beyond 150 um. Global routing overflow fell from 6,727 to 3,247, now mostly
horizontal::

    Metal2          326723        117791           36.05%             1 /  2 / 450
    Metal3          571916        268953           47.03%             5 /  1 / 988
    Metal4          808323        112404           13.91%             1 /  3 / 526
    Metal5          923565        230925           25.00%             7 /  0 / 1283

By place in the congestion report: 992 over the zone between TR4 and DS4,
565 in channel B, 212 in channel A, each one to three tracks over a capacity
of about 20 a gcell; and 389 vertical over TR0, from nets between channel A
and the zone under TR0. A region adjustment that kept more Metal3 and Metal5
over the column alone was tried and made it worse (7,925; the report then
showed Metal5's resource five times larger and Metal3's smaller, which we do
not understand). The flow instead lowers the adjustments everywhere, Metal3
from 0.5 to 0.3 and Metal5 from 0.15 to 0.1, and allows 30 rounds of
rerouting instead of 10.

Run full-2c (lower adjustments)
-------------------------------

Placement and the clock tree came out as in full-2b (same figures, since
only the global-routing settings changed). Global routing, with 30 rounds
and then the router's extra rounds, ended with 519 overflow counts::

    Metal2          326723        130170           39.84%             1 /  1 / 184
    Metal3          784038        354562           45.22%             2 /  0 / 160
    Metal4          808323        108021           13.36%             1 /  2 / 128
    Metal5          982321        179969           18.32%             2 /  0 / 47

The channels are nearly clear (27 in channel B, 23 in the top zone, 8 in
channel A). About 380 of the entries are zero-capacity gcells over TR2 to
TR4, on 38 nets that still cross the macros instead of going round them: the
most are DS0's read address register bit 1, a core_clk leaf net, a TR3 read
data bit and buffered nets of the tree write data. The stage stops there, so
there is no ``7_global_route.odb`` yet. What remains: route or re-place those
38 nets (more rerouting rounds, or the buffers that the timing-driven pass put
across the macros), then repair at global routing, decap, diodes, detailed
routing, the ECO stage and the GDS. A scratch global route of the same
database with 100 rounds, run outside the flow and without clock definitions,
was at its 63rd of 100 extra rounds after about 35 minutes and was stopped
unfinished; it settles nothing.

``full_pass_2.png`` is the layout after the clock tree (green: placed cells;
magenta: empty rows). The fenced channels hold their wrappers' cells in the
middle of each channel; the west third of the core is nearly empty.
