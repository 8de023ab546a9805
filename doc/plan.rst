Lyssa-LPD design plan
=====================

Lyssa-LPD finds headlamp and taillight pairs in the ISP's pixel stream of an
automatic high-beam camera. It classifies every pixel, joins bright pixels into
blobs in one pass over the frame, follows the blobs from frame to frame as
tracks, pairs the blobs of a frame and scores every pair with 64 boosted trees.
Pairs that score at or above a threshold leave as 64-bit records on an AXI4-Stream
master. The block is hardened as one flat level, ``lyssa_lpd``, in IHP SG13G2
at a 120 MHz core clock, with 15 SRAM macros and about 45,000 standard cells
at placement (see Planned size).

This page is the specification. Ports, registers and record formats are in
the interface specification. Every rule below is bit-exact, and the reference
model in ``model/`` follows it line by line.

Data flow
---------

Pixels enter on the west edge and results leave on the east edge, and the
units are placed west to east in this order.

=================  ==================  =========  ===================================================
Unit               Module              Clock      Job
=================  ==================  =========  ===================================================
Pixel input        lpd_pixel_in        pix_clk    Registers the stream into an 8-entry asynchronous FIFO
Front end          lpd_front_end       core_clk   Classifies pixels and sends run start and run end events
Labeler            lpd_labeler         core_clk   Joins runs into blobs and keeps their 160-bit descriptors
Tracker            lpd_tracker         core_clk   Turns finished blobs into records and matches them with tracks
Pair builder       lpd_pair_builder    core_clk   Forms up to 4,096 candidate pairs and their 16 features
Tree lanes         lpd_tree_lanes      core_clk   LANES lanes, each scoring one pair with one tree a cycle
Result output      lpd_result_out      core_clk   Queues accepted pairs and drives the AXI4-Stream master
Registers          lpd_regs            axi_clk    AXI4-Lite slave, settings, status and the tree store's load path
Memory BIST        lpd_mbist           core_clk   March C- test of all 15 macros through their BIST ports
=================  ==================  =========  ===================================================

LANES is a parameter of the top. The plan had 6 and accepted 4 to 8. Trial
synthesis and placement gave about 2,000 cells a lane and 45,105 placed cells
at 4 lanes, well above the first estimate of 32,000, so LANES is 4.

Planned size
~~~~~~~~~~~~

The estimate of about 32,000 cells was made before synthesis and is too low.
At LANES = 4 the synthesized netlist holds 38,311 cells besides its buffers,
which the floorplan removes, and 11,266 of them are flops. Design repair at
placement adds 7,712 buffers, so the planned size is 46,023 placed cells
(run full-15), counted as the flow counts them: placed standard cells without
tie, fill and decap cells. From placement on the flops are scan flops; in run
full-5c they took 712,642 of the 1,012,306 um2 that these cells covered (70%). The outline was fixed from
the measured area at placement, so the corrected count changes nothing in the
floorplan.

About 4,400 of the flops are queues and pipeline words: the front end's two
FIFOs (1,320), the pixel FIFO (272), the labeler's forwarding history and
finished blobs (956), the pair and result queues (678), and the tree word
pipeline and the lanes' features (1,200).

The table gives each unit's cells and flops in the synthesized netlist, as
``scripts/unit_size.py`` counts them. A flop counts for the unit that names
it. A gate counts for the unit of the nearest register or macro that it feeds,
so a FIFO's read multiplexer counts for the unit that registers its output
(1,087 gates feed more than one unit).

=====================================  ======  ======  ===============================================================
Unit                                    Cells   Flops  Flops hold
=====================================  ======  ======  ===============================================================
u_pixel_in                                811     387  The 8-entry FIFO of 34-bit pixels (272), the input register and
                                                       the Gray pointers with their synchronizers
u_front_end                             3,375   1,861  The run statistics FIFO of 8 runs by 137 bits (1,096), the
                                                       event FIFO of 16 by 14 bits (224), the classification pipeline,
                                                       the run accumulators and the frame copy of the settings
u_labeler                              11,128   2,850  The merge pipeline (1,688) with four 160-bit writes kept for
                                                       forwarding (640), two finished blobs (316) and the accumulated,
                                                       travelling and written descriptors, and the lookup's window of
                                                       previous runs (304)
  of which SRAM wrappers (RL0 to DS4)     999     558  Driver and capture registers beside the pins of 8 macros
  of which BIST collars (8)             1,355     252  March C- address, element and compare state
u_tracker                               6,380   1,445  Three 128-bit masks of claimed records, matched tracks and used
                                                       track numbers (384), the record being matched, the tail copy of
                                                       the settings and the two stages of the record path
  of which SRAM wrappers (TS, TH)         528     259  Driver and capture registers
  of which BIST collars (2)               404      62  March C- state
u_pair_builder                          3,333   1,113  A queue of four 72-bit candidate records (288), the 156 feature
                                                       bits being formed and the row, gate and history records (192)
u_tree_lanes                           10,109   2,478  The tree word registered at the tree store's west face and
                                                       again at the centre of the lanes (288 bits each, the leaves'
                                                       unused bits left out)
  of which lanes (4)                    7,456   1,052  Per lane 263: the pair's 156 feature bits, its identifiers, the
                                                       leaf under way and the 20-bit score
  of which SRAM wrappers (TR0 to TR4)     711     575  Capture of the 320-bit word and the load path's write data and
                                                       masks
  of which BIST collars (5)               890     130  March C- state
u_result_out                            1,199     627  A queue of six 65-bit records (LANES + 2, 390) and the held,
                                                       checked and output records (192)
u_regs                                  1,871     473  The settings (158), seven 16-bit counters (112), the AXI4-Lite
                                                       address and data registers and the tree store's load path
u_mbist                                    99      26  Step counter, failed-macro flags and outputs
Reset synchronizers                         6       6  Two stages for each of the three domains
All units                              38,311  11,266
=====================================  ======  ======  ===============================================================

A synthesis with the hierarchy kept (the flow's synthesis commands with
``read_slang --keep-hierarchy``, and ``stat`` per module), last made on the RTL
before the tracker's record path took its two stages, gave 43,012 cells and
12,140 flops, because only the flat run sees constants and equal values across
unit boundaries. Of the 192 feature bits, 36 are always zero, and the flat run
drops them from each lane's feature register and comparisons (2,652 cells a
lane with the hierarchy kept, 1,874 flat). Both 32-bit halves of a tree-store
macro's write word carry the same AXI4-Lite word and merge, and so do the
bytes of its masks. The front end's FIFO read multiplexers count for the
front end there (4,931 cells) and for the labeler in the table.

Later stages add the following cells, counted by instance name on the
finished database of run full-5c:

==============  ======  ======  ====================================================================
Stage            Added  Placed  Cells
==============  ======  ======  ====================================================================
Synthesis       37,829  37,829  Logic cells, without the 8,771 buffers that the floorplan removes
Placement        7,301  45,130  Design repair buffers
Scan               388  45,518  233 port buffers, 143 buffers on scan nets, 4 lockup latches and 8
                                scan-out gates
Clock tree       7,850  53,368  4,668 tree cells (609 repeaters on long nets, 469 delay buffers, 748
                                dummy loads, 15 SRAM clock taps and 8 axi_clk delay buffers among
                                them), 3,115 hold buffers and 67 repair buffers
Global routing   2,319  55,687  1,384 spare cells, 592 hold buffers, 117 antenna diodes and 226
                                repair buffers
ECO              1,525  57,212  1,241 hold buffers (after 15 removed), 171 antenna diodes and 113
                                repair buffers
==============  ======  ======  ====================================================================

Tie cells (9,158) and decap cells (5,469) are not counted. Each lane adds
about 1,900 cells before placement, so LANES = 6 would place about 50,000.

Pixel classification
--------------------

A pixel has luma Y (12 bits), Cb and Cr (10 bits each) and its position x, y
in the frame. Its level is the number of luma thresholds that Y reaches::

    level = (Y >= L0) + (Y >= L1) + (Y >= L2) + (Y >= L3)

Its colour is decided in integers, with red taking priority::

    red   = Cr >= Cb + RED_MARGIN
    white = not red and |Cr - 512| <= WHITE_TOL and |Cb - 512| <= WHITE_TOL

A pixel is foreground when level >= 1 and it is red or white. A run is a
maximal horizontal stretch of foreground pixels in one line. Its statistics
are its start and end column, the count of pixels at level 1 or more, 2 or
more, 3 or more and 4, the sums of x and of y over its pixels, its peak Y,
and its counts of red and white pixels.

Positions come from the stream. x counts pixels from 0 after ``pix_tuser`` or
after the previous ``pix_tlast``. y counts lines from 0 at ``pix_tuser`` and
steps after each ``pix_tlast``. Pixels at x >= FRAME_WIDTH are background.
The frame ends with the ``pix_tlast`` of line FRAME_HEIGHT - 1. Pixels after
that are ignored until the next ``pix_tuser``. A ``pix_tuser`` that arrives
before the frame has ended first ends it, as if its current line had ended and
it had no further lines, and counts it in SHORT_FRAMES. A line holds at most
256 runs. Later runs of the line are treated as background and counted in
RUNS_DROPPED.

Labeling
--------

The labeler is a single-pass run labeler that keeps one line of state, in the
manner of the streaming labeler of *Smart Camera Architectures for Wireless and
Multi-Sensor Vision Applications*, section 3.2.3, extended to runs, merges
and full descriptors. Runs join with 4-connectivity: run P of line y-1 and run
C of line y touch when ``P.start <= C.end`` and ``C.start <= P.end``.

Sets and slots
~~~~~~~~~~~~~~

Each line's runs are numbered 0, 1, 2 and so on from the left. A set is a
group of runs of one line that belong to one blob, as far as the labeler
knows at the end of that line. A set is named by its slot, which is the number
of its leftmost run. Line parity selects which half of the merge table (MT)
and the descriptor store (DS) a line uses, so that slot s of line y lives at
address ``256 * (y mod 2) + s``. The run list of line y (RL0 for even lines,
RL1 for odd ones) holds each run's start, end and final slot. At most 256 sets
live per line and 512 in the two halves, so labels never run out and are never
freed one by one.

Order of events
~~~~~~~~~~~~~~~

The front end hands its run start and run end events to the labeler through
an event FIFO of 16 entries, whose head the labeler reads every cycle. The
head comes from a register that holds the entry at the read pointer, so the
labeler's decision on an event starts at a register and not behind the
FIFO's read multiplexer; it holds the same event in every cycle as the entry
itself.

The labeler walks line y's runs and line y-1's runs together in order of
column. Each current run C has a start point at C.start and an end point at
C.end. Each previous run P has a resolution point at P.end. At one column,
start points come first, then resolution points, then end points. At each
point:

* C starts: C becomes the open run, with no set yet.
* P is resolved: if a run C is open, P touches it and P's set joins C's set
  (merge kind A). Otherwise P touches no open run. If P's set has then joined
  no run of line y and P is the last run of its set, the set's blob has
  finished (see below).
* C ends: if the next unresolved previous run P starts at or before C.end, it
  touches C and joins C's set (merge kind B: a previous run that outlasts the
  current run). C is then written to the run list with its set's slot.

A merge of kind B leaves P unresolved, so P can also join the next current
run at its own resolution point. Merges therefore follow every pair of
touching runs, which keeps ``A: 0-2, B: 4-10`` over ``C: 1-5`` in one blob.

A previous run is resolved as soon as the stream has passed its end. While
the event FIFO is empty the front end tells the labeler how far the current
line has been classified, so this holds on a line without runs too. The sets
of line y-1 therefore finish spread over line y as the stream passes their
last runs, and never all at line y's end.

Joining sets
~~~~~~~~~~~~

C takes the set of the first run that it touches. If that run's set has not
yet joined line y, C creates a new set whose slot is C's own number. When C
touches further runs whose sets differ from its own, the sets join and the
joined set keeps the smaller slot. A previous set that joins line y is mapped
to the current set, and every later lookup of it yields that set. A current
set that loses a join points to the winner in MT.

Because the winner is always the set with the smaller slot, and slots grow left
to right, a lookup walks only from a later slot to an earlier one. A lookup of
a previous run reads its set's merge-table entry, and a set that has been
mapped into line y takes one more read to confirm its current root. After the
comb (256 one-pixel runs at x = 0, 2, ..., 510 under one run 0 to 511) every
previous set maps straight to current slot 0, so no lookup needs more. A
staircase of falling labels from left to right behaves the same way, since
every join keeps the leftmost set and nothing points at a set that later loses.
A longer chain forms when U-shaped blobs nest inside one another within one
line: every merge of kind B that joins a set to the arch around it adds one
link, so the runs of a set inside several bridged arches walk one read for
each arch. Each read costs four core cycles (issue, three cycles of macro
latency, next issue), after a run-list read of three cycles. The labeler looks
eight previous runs ahead and snoops merge-table writes for them. The stream
delivers previous runs no faster than one every two pixels, which is three
core cycles at an 80 MHz pix_clk, so a run is fetched at least 24 core cycles
before the labeler reaches it: enough for the run-list read and five
merge-table reads (3 + 5 x 4 = 23 cycles). This bound holds at every phase
and drift of pix_clk against core_clk and for any slower pix_clk, since it
counts only core cycles per pixel, never where the pixel edges fall.

The merge table has one read port, so at one previous run every three core
cycles the lookups have three reads a run between them, however their reads
overlap. A walk passes only words that no later write of the same line
changes: links, and previous sets already mapped into line y. So when a walk
of two steps or more ends on a root, the first word that it stepped to from
the run's slot and that root become a shortcut. The lookup keeps four
shortcuts, replaces the oldest first (a newer walk through the same word
replaces that word's own) and forgets them at each line's end. A run whose
slot is a shortcut's word starts at its root, and a read that steps to a
shortcut's word goes on from its root in the same cycle. Each run then costs
one read for its slot, when that slot has no shortcut, one for the root, one
more when the root has since been mapped into line y, and one for each link
that line y has added above it.

Take a comb inside bridged arches (kinds B). The sets of line y-1 under the
comb link to the comb's set, which links through each arch in turn, so the
first word after every such slot is the comb's. When each gap of the comb
brings a set of its own (legs under a bar in the gap, joined to the next
tooth), all of its runs still step to the comb's word, so once one walk
through it has ended they take two reads each, at any depth. Only the walks
that start before the first of them ends, at most the eight in flight, go
the whole chain, and deeper structure inside a gap adds one read for each
level of its own. Lookups that need more reads than the stream leaves time
for are absorbed by the event FIFO. An event that finds the FIFO full is
dropped and counted in EVENTS_DROPPED.

No event is lost when every line is followed by at least 8 idle pix_clk
cycles, frames are separated as required (see Frames, banks and settings) and
U-shaped blobs nest at most five deep. Within those bounds the lines may hold
any pattern of runs up to the 256-run limit, and blobs may finish at any rate.
The ISP's stream leaves 82 idle cycles a line. The hardest line for the
labeler is 256 one-pixel runs at every second column, on which it spends
about three core cycles a run, as many as the stream takes to deliver it, so
after such a line it needs 6 to 8 idle cycles to catch up. The lookups keep
ahead of it on such a line as long as each run takes at most three reads on
average, which the shortcuts give for runs under any number of arches,
also when each gap of a comb brings a set of its own.

Nesting is the one case that the line's idle cycles do not cover. Take five
arches nested inside one another whose feet reach line y-1, with line y
bridging each foot to the next one outward by a merge of kind B. Every bridge
makes one more current set point to its neighbour, so the lookups of the
feet in line y+1, each of its own slot, walk up to five merge-table reads
side by side, before the first of them ends and gives the others a
shortcut. When line y+1 holds 256 one-pixel runs from
column 0, the events wait behind these lookups, and the event FIFO still has
room at five levels but overflows at six. Deeper nesting can therefore lose
events, and they are counted in EVENTS_DROPPED. The noise and lattice cases
of the testbench check the rule at the ISP's timing, with blobs finishing as
fast as the stream allows, the nesting case at five levels and the
separation case at frames exactly 512 pix_clk cycles apart. The teeth case
holds lines of up to 256 one-pixel runs that all join one set, so that every
lookup takes two reads. The arches case holds lines of one-pixel runs under
one to four bridged arches around a comb, up to five levels, so that every
run's slot links through each arch in turn, also with a separate blob between
each two teeth so that lookups of the comb's slot alternate with others, and
at four arches from column 0 with 8 idle cycles a line. The combs case
puts a comb inside one to three bridged arches, with a bar in each gap
between its teeth and one-pixel legs under the bar, and fills its lines
with as many gaps as 256 runs allow. The legs of each gap carry a set of
their own that joins the comb's set, so a new slot every few runs walks
through each arch in turn. The
testbench runs these seven cases with a pix_clk of 12.5 ns and again of
12.55 ns, which drifts against core_clk.

Finished blobs
~~~~~~~~~~~~~~

A set of line y-1 whose runs touch no run of line y has finished. The labeler
sees this when it resolves the set's last run. Finished blobs of one line are
passed on in the order of their last runs, left to right. After the frame's
last line, the labeler resolves every run of that line with no current runs,
so every remaining set finishes, again in the order of its last run.

Descriptor
~~~~~~~~~~

Each set carries a 160-bit descriptor across DS0 (bits 31 to 0) to DS4
(bits 159 to 128). All fields saturate at their maximum instead of wrapping.

=========  =========  =============================  ================
Field      Bits       Meaning                        Merge
=========  =========  =============================  ================
a1         11:0       pixels at level 1 or more      add, saturate 4095
a2         21:12      pixels at level 2 or more      add, saturate 1023
a3         31:22      pixels at level 3 or more      add, saturate 1023
a4         41:32      pixels at level 4              add, saturate 1023
xmin       52:42      least x                        min
xmax       63:53      greatest x                     max
ymin       74:64      least y                        min
ymax       85:75      greatest y                     max
sum_x      106:86     sum of x                       add, saturate 2,097,151
sum_y      127:107    sum of y                       add, saturate 2,097,151
peak       139:128    greatest Y                     max
n_red      149:140    red pixels                     add, saturate 1023
n_white    159:150    white pixels                   add, saturate 1023
=========  =========  =============================  ================

A blob of at most 1,023 pixels is held exactly, since x and y stay below
2,048 and 1,023 x 2,047 is below 2^21. A larger blob keeps its bounding box
and peak exactly and has its counts and sums saturated. The widest merge adder
is 21 bits, and no field needs a multiply.

Blob records and the track state
--------------------------------

When a blob finishes, the tracker turns its descriptor into a 64-bit record
and writes it into the current frame's bank of TS six core cycles after the
labeler hands the blob over. The tracker takes a finished blob every third
core cycle, which is as fast as the labeler's two finished-blob slots can
deliver them, so the record path never holds the labeler back. A blob with
``a1 < MIN_AREA`` is dropped without a record and without a count. A bank
holds 128 records. Later blobs of the frame are dropped and counted in
BLOBS_DROPPED. Records are numbered from 0 in the order in which their blobs
finished; this number is the blob's index in the frame.

The record fields are (integer division rounds down)::

    cx     = sum_x / a1              if a1 <= 1023, else (xmin + xmax) / 2
    cy     = sum_y / a1              if a1 <= 1023, else (ymin + ymax) / 2
    area   = min(a1, 2047)
    height = min(ymax - ymin + 1, 63)
    peak10 = peak / 4
    red4   = min(15, 16 * n_red / a1)
    levels = {2*a4 >= a1, 2*a3 >= a1, 2*a2 >= a1}   (bit 2 down to bit 0)
    white  = 2 * n_white >= a1
    track  = assigned by matching, 0 until then

=========  =======
Field      Bits
=========  =======
cx         63:53
cy         52:42
area       41:31
height     30:25
peak10     24:15
red4       14:11
levels     10:8
white      7
track      6:0
=========  =======

TS holds two banks of 128 records (bank 0 at addresses 0 to 127). Frames use
the banks in turn. TS has a single port. A record write takes it first, and
the matcher's and the pair builder's reads wait (the matcher ahead of the
pair builder). A frame's matching starts only once its last record has been
written.

Tracking
--------

After a frame's last blob, its records are matched with those of the previous
processed frame, if there is one (after a core reset there is none). Frames
are numbered F = 0, 1, 2 and so on from the core reset, counting only the
frames that are processed. For each record i of frame F in index order, the
tracker finds the previous record j that is not yet claimed and has the least
distance ``|cx_i - cx_j| + |cy_i - cy_j|``, the lowest j on a tie. If that
distance is at most MATCH_DIST, i claims j and takes j's track number and age
plus one, saturating at 3. Records that claim nothing then take, in index
order, the lowest track numbers that no matched record of frame F uses, and
age 0. Each record's track number is written back into its TS record.

TH keeps four frames of history for 128 tracks. The entry of track t for frame
F is at address ``4 * t + (F mod 4)`` and holds cx (bits 10 to 0), cy (21 to
11), age (23 to 22) and F modulo 65,536 (39 to 24). Bits 63 to 40 are zero.
The tracker writes each record's entry after matching.

A record's motion over four frames is ``(cx - cx_old, cy - cy_old)``, where
the old values come from the entry of its track for frame F - 3, used only
when the record's age is 3 and that entry's frame number is F - 3. Otherwise
the motion is (0, 0).

Pairs and features
------------------

The pair builder visits the records of a frame in the order
(0, 1), (0, 2), ... (0, n-1), (1, 2), ... (n-2, n-1). Pair (i, k) is a
candidate when ``|cx_i - cx_k| <= PAIR_DX`` and ``|cy_i - cy_k| <= PAIR_DY``.
The first 4,096 candidates are scored and the rest are counted in
PAIRS_DROPPED.

In the features, a is the record with the smaller cx (i on a tie) and b is the
other one. Every feature is a 12-bit unsigned number.

=====  =====================================================
f      Value
=====  =====================================================
0      min(area_a, area_b)
1      abs(area_a - area_b)
2      height_a
3      abs(height_a - height_b)
4      peak10_a
5      abs(peak10_a - peak10_b)
6      16 * red4_a + red4_b
7      abs(red4_a - red4_b)
8      cx_b - cx_a
9      abs(cy_a - cy_b)
10     (cy_a + cy_b) / 2
11     32 * levels_a + 4 * levels_b + 2 * white_a + white_b
12     motion x of a + 2048
13     motion y of a + 2048
14     motion x of b + 2048
15     motion y of b + 2048
=====  =====================================================

Trees and scores
----------------

The tree store holds 64 trees, one 320-bit word each, across TR0 (bits 63 to
0) to TR4 (bits 319 to 256). Bits 63 to 0 hold the four levels of the tree,
level d in bits ``16d + 15`` to ``16d``, as a feature number (bits 15 to 12 of
the field) and a threshold (bits 11 to 0). Bits 319 to 64 hold sixteen leaf
fields, leaf l in bits ``64 + 16l + 15`` to ``64 + 16l``. A leaf is the 14-bit
signed value in bits 13 to 0 of its field; bits 15 and 14 are ignored.

A tree sends a pair to the leaf::

    b_d  = feature[f_d] >= threshold_d       for d = 0 to 3
    leaf = 8*b_0 + 4*b_1 + 2*b_2 + b_3

The pair's score is the sum of its 64 leaves as a 20-bit signed number. Sixty-four
leaves lie between -524,288 and 524,224, so the sum never overflows and the
order in which a lane meets the trees does not change it. A pair is accepted
when ``score >= SCORE_THRESHOLD`` (20-bit signed).

Lanes
~~~~~

The tree word is read from TR0 to TR4 every cycle, tree by tree in a circle,
and is broadcast to every lane. A lane loads a pair's features, takes the
next 64 tree words whichever tree they start at, and then holds the score for
the result output. Pairs are issued to free lanes in candidate order, and a
pair is issued only when the result queue has room for its record, so a lane
never stalls and scores leave in candidate order. Scoring 4,096 pairs takes
``4096 * 64 / LANES`` cycles plus the pipeline's fill.

Results
-------

Accepted pairs leave in candidate order as 64-bit records (format in the
interface specification). ``res_tlast`` marks the frame's last accepted
record. The result output holds back the newest accepted record until a later
pair of the frame is accepted or the frame's scoring ends, so that it knows
whether to set ``res_tlast``. A frame without accepted pairs sends nothing.

Frames, banks and settings
--------------------------

At each accepted ``pix_tuser`` the front end copies every setting that the
core uses into its frame copy, and it classifies the frame with the frame
size, levels and chroma settings of that copy. When the labeler starts the
frame (on the frame's start event), the tracker takes min area, match
distance, pair gates and score threshold from the frame copy. When the
labeler ends the frame (its last blob has been passed on), the tracker keeps
match distance, pair gates and threshold as the frame's tail copy, which
stays until the frame's last pair is scored. All of a frame's records are
thus judged with the settings of its first pixel, as long as the labeler
starts the frame before the next accepted first pixel replaces the frame
copy. The separation rule below ensures this.

A frame is accepted only when all of the following hold at its first pixel:

* detection is enabled (CTRL.ENABLE and CTRL.TREES_VALID both set)
* no accepted frame is still in progress
* a TS bank is free
* the front end's event FIFO holds at most 8 of its 16 events, and no line or
  frame marker is waiting to enter it

A disabled frame is ignored and not counted. An enabled frame that fails any
other condition is discarded whole and counted in FRAMES_DISCARDED, so that
records of two frames never mix. An acceptance counts for the next first pixel
even when that pixel follows on the next core cycle.

A frame's TS bank is free again when its own pairs have all been scored and
the next frame's matching against it is complete. The next frame's matching
waits until the previous frame's pair builder has finished, because its TH
writes would overwrite the history that those pairs use.

An accepted frame is in progress from its first pixel until its last pixel,
or until a ``pix_tuser`` or a pixel reset cuts it short. A short frame (see
Pixel classification) completes with the settings of its own first pixel, and
the frame whose first pixel cut it short is discarded, because the short
frame was still in progress. A discarded frame is never in progress, so the
next ``pix_tuser`` does not cut it short, and it never counts in
SHORT_FRAMES. For example, frame A (the first after a core reset) is cut
short by frame B, and frame C starts 10 pix_clk cycles after B. A counts in
SHORT_FRAMES, B is discarded and counts in FRAMES_DISCARDED, and C is judged
by the usual conditions, so here it is accepted.

Frames must be separated by at least 512 pix_clk cycles, counted from a
frame's last pixel, or from the ``pix_tuser`` that cut it short, to the next
accepted frame's first pixel. The labeler needs this time to close the frame.
The sets of its last line finish only after the last pixel and are handed
over one every third core cycle, which is 768 core cycles (512 pix_clk
cycles) for 256 sets. Only then does it start the next frame, which is when
the tracker takes that frame's settings. A frame that follows sooner is
still accepted, but its events wait for the labeler and can be lost (counted
in EVENTS_DROPPED). In the example above, C needs its 512 cycles from B's
first pixel. The ISP's 1.3 ms is far above this.

Tail
~~~~

After the frame's last pixel the labeler resolves the last line, the tracker
matches up to 128 records against up to 128 (one previous record a cycle for
each current record, at most 16,384 cycles), and the pair builder and lanes
score up to 4,096 pairs (65,536 cycles at 4 lanes). The whole tail, from the
last pixel to the last record, must stay under the 156,000 core cycles of the
1.3 ms vertical blanking.

Clocks, resets and modes
------------------------

=========  ==========  ===========================================================
Clock      Period      Relation
=========  ==========  ===========================================================
pix_clk    12.5 ns     Asynchronous to the others
core_clk   8.333 ns    Main clock
axi_clk    16.666 ns   The SoC's core clock divided by two, rising edges aligned
                       with core_clk at the pins, timed synchronously with it
=========  ==========  ===========================================================

Each domain has an active-low reset port. Its assertion and its release are
both taken through a two-flop synchronizer in its own clock domain, so no
flop of a running domain sees a reset edge that is not aligned to its clock.
In test_mode the synchronizers are bypassed and the reset pins drive the flops
directly. The effect of each reset alone is:

* pix_rst_n: the pixel side stops, both FIFO pointers and both pointer
  synchronizer chains clear, each in its own domain, and the core discards
  the frame whose pixels are still arriving (counted in FRAMES_DISCARDED). Such
  a frame takes no frame number, is never matched against, and its bank is
  free again at once. A frame whose last pixel was sampled less than one
  pix_clk cycle before pix_rst_n fell may be discarded, and one that ended
  earlier completes. The core's FIFO reads stop before its pointer is cleared.
* core_rst_n: every core register clears, including counters and
  CTRL.TREES_VALID. The pixel side stops writing the FIFO. ``res_tvalid`` is
  low. AXI4-Lite accesses to core resources (the tree store and every
  register marked core in the register map) return SLVERR. An address in
  no row of the map, tree words 10 to 15 included, is no core resource and
  keeps its usual answer, OKAY.
* axi_rst_n: the AXI4-Lite port accepts nothing and the settings return to
  their defaults. A frame in progress keeps its frame copy.

After either the pixel or the core reset, the FIFO's writer waits for a
synchronized ready from its reader and resumes at the next ``pix_tuser``, so
neither side sees stale entries or a pointer that jumped.

A core reset can disturb the tree store's contents, because the macros' address
and enable pins can change inside their hold window while the reset is
asserted. Every core reset therefore clears CTRL.TREES_VALID, and detection
stays off until software has reloaded the trees and set it again. The same
holds after BIST.

Modes
~~~~~

The sign-off modes are ``func`` (test_mode, scan_en and mbist_en low),
``shift`` (test_mode and scan_en high, every clock port at 25 MHz) and
``mbist`` (mbist_en high, core_clk at 120 MHz).

Memory BIST
~~~~~~~~~~~

The macros forbid any access in the cycle before and the cycle after their
BIST_EN changes. When the synchronized mbist_en rises, the controller holds the
functional core logic in reset with every MEN low, waits one idle cycle,
raises BIST_EN, waits one more idle cycle and then runs March C-
(``up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0``) on all 15
macros at once, each from a small collar beside the macro. When every collar
is done, mbist_done rises and mbist_fail shows whether any read differed.
Both hold until the synchronized mbist_en falls. Leaving BIST takes the same
steps in reverse, and the core stays in reset until then. Software must reload
the trees afterwards, since the March test overwrites every macro.

A core reset while mbist_en stays high clears the controller with the rest
of the core, whether the March is still running or its result is shown.
BIST stops where it is, and mbist_done, mbist_fail and MBIST_STATUS clear
once the synchronized reset asserts. Each macro's BIST_EN is held for one
cycle after its collar's last access, so no access falls next to its change.
When the reset releases with mbist_en still high, the controller sees
mbist_en again through its synchronizer and repeats the whole entry and
March C- from the start, and mbist_done rises when that run ends.

The register unit keeps running while the rest of the core is held. BIST
clears TREES_VALID, LAST_BLOBS, LAST_PAIRS, LAST_ACCEPTED, SCORE_CYCLES and
the tracks, so the next processed frame is F = 0 with no previous frame. A
frame in progress and any queued records are lost without a count, and the
pixel side restarts afterwards as it does after a core reset. The seven
counters and the settings are kept. During BIST the registers answer as
usual, CLEAR_COUNTERS included, but TREES_VALID stays clear and the tree
store answers SLVERR. MBIST_STATUS shows DONE and
FAIL as the pins do, and all its fields clear with them.

Clock tree
~~~~~~~~~~

Each clock gets its own tree from the tree builder, with leaf clusters of at
most eight sinks, because the kit's fanout limit of 8 binds clock nets too.
Every clock net whose slowest pin is over 0.18 ns at the slow corner on
placement estimates then gets buffers, one every 400 um toward each group of
its loads. A chain of buffers at the axi_clk port brings that tree's mean
register arrival to core_clk's, since the two clocks are timed together.

Two kinds of sink are then hung on planned taps of the ungated tree:

* each SRAM's CLK and BIST_CLK pins, through a buffer at the macro, 0.9 ns
  ahead of the mean register arrival at the slow corner;
* each clock gate above the result and AXI4-Lite port registers, so that
  those registers' mean arrival meets their clock's mean register arrival at
  the slow corner, since port skew is measured against that mean.

A tap farther than 300 um from its sink reaches it through a line of
repeaters, one every 300 um, so that no tap is a long unbuffered wire, whose
delay changes less than the cells' between corners. The tap is looked for
within 250 um first, and then at twice the distance, up to 4,000 um, until one
lands within 0.1 ns of the target. Three passes correct the estimate with the
delays measured after each.

The placement estimates count 2 ohm a via, while the kit's layers and the
extraction count 20 ohm a cut, so a clock net that climbs to Metal5 to cross a
tree-store macro is much slower on the routed database than when its tree was
built. DS4's write data leaf, for example, was estimated under the 0.18 ns
threshold and came to 0.45 ns at slow after routing. The fix stage after the
ECO therefore reads the extraction and gives every clock net with a register
or clock-gate pin over 0.16 ns at slow a buffer at the centre of each group of
its sinks within 100 um, for groups farther than that from the driver. The
sign-off limit of 150 ps at typical is about 0.18 ns at slow on these nets.

Memories
--------

Every macro sits behind a wrapper, and its read data is captured in a register
beside its pins before any logic sees it. Its inputs come from a driver
register beside its pins too. Bit masks are tied to all ones except on TR0 to
TR4, and A_DLY and B_DLY are tied to 1. Each macro's CLK and BIST_CLK pins
share one clock net.

========  ===========================================  ==========================================
Instance  Macro                                        Use
========  ===========================================  ==========================================
RL0, RL1  RM_IHPSG13_2P_256x32_c2_bm_bist              Run lists of even and odd lines
MT        RM_IHPSG13_2P_512x16_c2_bm_bist              Merge table, two halves of 256 slots
DS0-DS4   RM_IHPSG13_2P_512x32_c2_bm_bist              Descriptors, 160 bits a slot
TS        RM_IHPSG13_1P_256x64_c2_bm_bist              Blob records, two banks of 128
TH        RM_IHPSG13_1P_512x64_c2_bm_bist              Track history, 128 tracks by 4 frames
TR0-TR4   RM_IHPSG13_1P_64x64_c2_bm_bist               Tree store, one tree a 320-bit word
========  ===========================================  ==========================================

A read issued in cycle t is registered by the driver register at edge t+1,
performed by the macro at edge t+2 and captured at edge t+3. A write issued
in cycle t is performed at edge t+2. The two ports of a two-port macro have no conflict handling, so a read and a
write of one address performed on the same edge return the old data. The
labeler therefore compares every descriptor and merge-table read with the
writes still in flight and takes the newest matching one. We state the
forwarding depth as the write edge minus the read edge: a write performed at
edge w is seen by a read performed at edge r only when w < r, so every write
whose edge w satisfies ``r <= w`` and whose issue came before the read is
forwarded. The labeler's RTL states the resulting count next to its forwarding
logic.

Floorplan
---------

The block is a 3:1 strip between the ISP and the video encoder. The macros
take 1.530 mm2 (five 512x32 two-port macros at 0.1507 mm2 each, two 256x32 at
0.0963, one 512x16 at 0.0885, TS at 0.0932, TH at 0.1501 and five 64x64 at
0.0505). With an estimated 0.75 mm2 of standard cells, 52% utilization gave a
trial core of about 4.4 mm2, or 3,680 by 1,200 um, inside a die 20 um larger on
every side. The trial runs used that outline.

The RTL is frozen at the RTL of commit 5146dcd, and the outline is now fixed
from the frozen design's measured area. Later RTL changes need a reason from a
report, a review or a failing test. Utilization counts placed standard cells
(tie cells included, fill and decap excluded) plus the macros, over the core.
At detailed placement the cells take 1,063,707 um2 and the macros 1,529,994
um2, 2,593,701 um2 together, so 52% needs a core of 2,593,701 / 0.52 =
4,987,887 um2. At 3:1 that is about 3,868 by 1,289 um. We set 3,870 by 1,290
um, which the row and site grid make 3,869.76 by 1,288.98 um (4,988,043 um2,
52.0%), inside a die of 3,910.08 by 1,334.34 um. The clock tree, hold buffers,
spares and decap come on top of this figure.

Every macro has its signal pins on Metal2 along the bottom edge of its LEF
(y = 0), and Metal1 to Metal4 are blocked over it. The top row (DS0 to DS4,
west to east) is therefore placed in orientation N with its pins facing down
into the centre band, and the bottom row (RL0, RL1, MT, TS, TH) in FS with its
pins facing up. The tree store is a column at the east end of the centre band
in face-to-face pairs across 120 um channels (TR0 in FS under TR1 in N, TR2
in FS under TR3 in N) and TR4 in FS facing the channel under the top row. The
plan's first figure of 60 um did not route: each of channels A and B carries
about 500 nets out of its ends (the two macros' read, write and mask words and
their control), nothing below Metal5 can leave it across the macros, and at
60 um global routing overflowed in the channels and then over the macros
(second full pass). At 120 um the band still leaves about 118 um for the zone
between TH and TR0 and as much for the one between TR4 and DS4. Pixels,
pix_clk and pix_rst_n enter on the west edge, and every other pin is on the
east edge, all within the centre band's height.

Each macro keeps a 20 um halo at its sides and back. The channels may hold the
capture and driver registers, the BIST collars, delay cells, decap and spare
groups, and their mouths are kept clear so that routing does not overflow
there. Signals route on Metal1 to Metal5.

Since nothing below Metal5 crosses a macro, a net with pins on two sides of a
tree-store macro must go round the column's west end or through the I/O
column east of it. In the first full pass the placer filled the column's
channels with lane, register and pair-builder logic, and 486 nets crossed the
macros in global routing (run record of the first full pass). The column is
therefore cut into zones (``flow/fences.tcl``): the one between TH's pins and
TR0's back, channel A between TR0 and TR1, channel B between TR2 and TR3, and
the one between TR4's pins and DS4's. Channels A and B and the top zone are
exclusive fences that hold the wrappers of TR0 and TR1, of TR2 and TR3, and of
TR4 and DS4. A fence takes its wrappers' cells, the tie cells that serve
them, and every gate whose fan-out reaches only that fence's registers and
macros (synthesis names only registers after their module). The bottom zone
is not fenced, since the pair builder's logic sits there beside TH and TS.
Global placement runs twice. The first pass, for wirelength, places the
fences' cells inside them and the rest outside. The second holds the fences'
cells, blocks the zones and places the rest again, timing-driven. The
fences are then cut to whole rows, clear of the channel mouths. The
legalizer, given the fences as regions, packed their cells against the
regions' ends at up to 100% density, and global routing overflowed there, so
each legalization takes the fences down and runs in two rounds: the zones'
cells alone, with every other cell held and strips round the fences blocked,
and then every other cell, with the zones held and blocked. Every cell that a
later stage adds inside a fence (clock, repair and hold buffers, lockup
latches, spares, decap, diodes) joins that fence's group before legalization,
and the repairs that legalize their own cells (repair on global routes,
antenna repair) run with the fences down. The scan stitcher counts the distance between two zones
round the column, and each stage from placement on reports the nets whose
pins lie in two zones.

Power
-----

The grid uses Metal1 rails under the cells, Metal5 stripes running east to
west and TopMetal1 straps running north to south. Metal5 stripes cross the
SRAMs' Metal4 supply pins (VDD!, VDDARRAY! and VSS!), and over the macros
Metal5 carries only the stripes that the SRAMs need, so that buses can cross
there. The chip's TopMetal2 straps feed each rail at five taps on the strip's
centreline, at a tenth, three tenths, half, seven tenths and nine tenths of its
length, and the IR analysis uses these ten points as its only sources. Static
drop must stay under 2% per rail at 1.25 times peak power, which is 1.6% at the
measured peak, since drop scales with current. Peak power comes from the
testbench's sustained run on a small, dense night frame, taken over the
interval in which every lane is busy: from the frame's first pair entering a
lane to its last score, the interval that SCORE_CYCLES counts.
Decap of at least 5% of standard-cell area is placed beside the SRAMs first.

Timing budget
-------------

The SRAMs set the pace. At the slow corner a 512-word macro needs up to
6.62 ns from clock to data out, or 6.95 ns with 5% OCV. With 0.25 ns of
uncertainty and about 0.15 ns of capture setup, 0.98 ns of the 8.333 ns period
remains for wire and skew, so every read is captured in a register beside the
macro. The macros' data inputs need up to 1.09 ns of hold at the slow corner
(0.19 ns clock slew) and 0.42 ns at the fast one, on about 950 functional and
1,200 BIST pins. Their clock pins are taken from an early tap of the tree,
about 0.9 ns ahead of the register leaves at the slow corner, which turns most
of that hold into margin and adds the same 0.9 ns to the read paths. Delay
cells are budgeted only for what the offset leaves.

Two loops must close in one cycle. The descriptor merge runs from the
registered read data through a 21-bit saturating add, the bounding-box
compares and the forwarding mux to the write-back register. Each lane's 20-bit
score accumulate is the other. The 320-bit tree word is captured beside TR0
to TR4, registered again at the tree store's west face and once more at the
centre of the lane cluster, so that no segment runs more than about 800 um in a
cycle.

The frame's tail is bounded as follows at 4 lanes: up to 16,384 cycles of
matching (128 by 128 records), 65,536 cycles of scoring for 4,096 pairs, and a
few thousand cycles for the last line, the records and the pipelines, about
85,000 in all against the 156,000 core cycles of the vertical blanking. The
testbench's sustained run measures 85,787.

Test
----

Every flop is a scan flop, stitched after placement into eight chains of
balanced length, each kept within one clock domain where possible, with a
lockup latch wherever a chain changes domain and no chain ending on a
synchronizer's first stage. Clock gates are sg13g2_slgcp_1 behind
``lpd_clock_gate``, with the test enable driven by test_mode or scan_en.

Verification
------------

The reference model (``model/lpd_model.py``) follows this page bit for bit and
writes every testbench case into ``tests/cases/`` with its generator
(``model/gen_cases.py``). The top-level testbench runs twenty-one cases in
twelve runs, listed in the design review with the findings they cover. Since
sign-off allows twelve runs, several runs take two or three cases in turn
with every reset in between (``design.json`` lists them). The sustained case
(``workload``) streams a small dense night frame with more than 4,096
candidate pairs and prints ``FIGURE lanes``, ``FIGURE score_cycles`` and
``FIGURE tail_cycles``, and ``FIGURE score_start_ns`` and ``FIGURE
score_end_ns``, the interval in which every lane is busy, which sign-off takes
as the window of its power run.

Every BIST run in the testbench also reads MBIST_STATUS while the result
holds. Case ``mbistfail`` runs BIST with a faulty cell in every macro and
expects mbist_fail high and MBIST_STATUS 0x7FFF0003, so each collar must find
its own macro's fault. The faults come from the simulation models of the
macros (``tb/lpd_sram_models.sv``), which wrap the kit's behavioural cores and
act exactly as the kit's wrappers unless ``+sram_stuck_at=V`` is given. Then
bit 15 of each macro's last word always reads V.

The plusarg holds for the whole run, so the faults must stay invisible to
``corereset``. Its frames of 96 by 24 pixels with at most 40 lamps never reach
run 255 of a line (RL word 255), slot 255 of an odd line (MT and DS word 511),
record 127 of TS bank 1 (TS word 255) or track 127 in frame 3 modulo 4 (TH
word 511). In the tree store, word 63 holds tree 63. Its bit 15 in TR0 is the
top bit of the level-0 feature, which is 9 in the standard trees, and in TR1
to TR4 it is bit 15 of a leaf field, which the lanes ignore. ``corereset``
reads no tree back. We therefore use V = 1, because a cell stuck at 0 turns
that feature into 1 and fails ``corereset`` at its sixth record.
