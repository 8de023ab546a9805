Lyssa-LPD design review
=======================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each worked concrete
cases through it and reported only faults with a failing case. A second review
of the plan and the requirements added cases 15 to 20. A third review covered
the changed parts of the plan (frame acceptance, the labeler's event rule and
record path, the OKAY answers, BIST and reset windows, and the power window)
and added cases 21 to 31. Every fix below is in
the design plan or the interface specification, and no requirement was eased. The last column names the test
or run that shows the fix. Testbench cases are the ``+case=`` runs of
``tb/lyssa_lpd_tb.sv``, and "open" marks a test that is planned but has not yet
run on the design.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Every macro has its signal pins on Metal2 at y = 0. The first plan put the
       top row in FS and the bottom row in N, which turns 3,534 pins toward the
       die edge, under the Metal1 to Metal4 blockage.
     - High
     - Top row in N, bottom row in FS, tree store in face-to-face pairs.
     - The CI floorplan check, which derives each macro's pin edge from its LEF
       and requires it to face the centre band; the placed layout picture.
   * - 2
     - One merge per run cannot keep up with a comb: 256 one-pixel runs under
       one run queue 255 merges against about 159 cycles of buffering. A
       staircase of falling labels builds a 254-hop merge-table chain.
     - High
     - Merges follow the stream at each previous run's end. Run starts and ends
       are separate events. Sets are named by their leftmost run and the
       smaller slot wins, so the comb and the staircase take one read a lookup.
       Nested U shapes still add one hop a nesting level, absorbed by the event
       FIFO and counted if it overflows.
     - Case ``comb`` (comb and staircase at the 256-run limit, compared with the
       model, EVENTS_DROPPED read as zero).
   * - 3
     - Descriptor forwarding was one write short, so an inverted U whose arms
       end a few pixels apart loses a pixel.
     - High
     - The labeler forwards every descriptor and merge-table write still in
       flight. The depth is stated as write edge minus read edge.
     - Case ``shapes`` (inverted U with arms ending 1 to 6 pixels apart).
   * - 4
     - Finished blobs parked in the descriptor store exhaust the labels, and with
       res_tready low for over a frame two frames' blobs mix.
     - High
     - A finished blob's record goes at once into its frame's TS bank. Slots are
       reused every other line, so no label is ever held by a finished blob.
       A frame that finds its bank busy is discarded and counted.
     - Cases ``limits`` (dense frame, 128-record limit) and ``stalls``
       (res_tready low across two frames, no mixed records).
   * - 5
     - A one-sided reset corrupts the asynchronous FIFO: stale entries after a
       core reset, a jumping Gray pointer after a pixel reset.
     - High
     - A reset of either domain clears both pointers and both synchronizer
       chains. The writer resumes at the next pix_tuser after a synchronized
       ready from the reader.
     - Cases ``pixreset`` and ``corereset`` (mid-frame resets, the next frame
       checked, an access in the first cycle after each reset).
   * - 6
     - Trees could be written while the lanes score, and lane reads are lost.
     - High
     - Tree store accesses are taken only while the lanes are idle, and
       otherwise return SLVERR.
     - Case ``trees`` (write during scoring expects SLVERR and unchanged scores).
   * - 7
     - BIST entry and exit broke the macros' rule that no access falls in the
       cycle before or after BIST_EN changes, and a gated BIST_CLK could give a
       spurious edge.
     - Medium
     - mbist_en is synchronized, the core is held in reset with MEN low and one
       idle cycle passes on each side of the BIST_EN change. CLK and BIST_CLK
       share one net. A core reset and a tree reload follow BIST.
     - Case ``mbist`` (entered in mid-traffic) and the wrapper assertion on
       BIST_EN changes; the BIST run on the netlist of the first full pass
       (``make check-bist``), entered in mid-frame.
   * - 8
     - Saturating score addition is not associative, so a lane's score depended
       on the tree it started at.
     - Medium
     - Leaves are 14-bit signed, so the 20-bit score never saturates.
     - Case ``trees`` (extreme leaves, pairs issued at different tree offsets).
   * - 9
     - The 160-bit descriptor cannot hold every field at full width.
     - Medium
     - A bit-exact layout with saturation holds a blob of 1,023 pixels exactly.
       The widest merge adder is 21 bits and no field needs a multiply.
     - Case ``limits`` (blobs at and beyond the exact size).
   * - 10
     - Tree words could not be loaded 32 bits at a time with the bit masks tied
       high.
     - Medium
     - Each AXI4-Lite write is one masked macro write, half and bytes selected
       by address and axil_wstrb.
     - Case ``trees`` (shuffled load with partial strobes, read back, scored).
   * - 11
     - SRAM hold was understated: 1.09 ns at the slow corner and 0.42 ns at the
       fast one on about 2,150 data pins, or some 4,300 delay cells.
     - Medium
     - The macros' clock pins come from an early tap about 0.9 ns ahead of the
       register leaves at the slow corner, checked at the fast corner.
     - Sign-off hold in all three modes at both corners on the first full pass,
       with the hold-cell count in its run record (5,168 hold buffers; hold
       still misses on scan inputs in the tree store, listed as pending).
   * - 12
     - The channel keep-out barred the cells that the plan needs inside the
       60 um channels between tree-store macros.
     - Medium
     - Capture and driver registers, collars, delay cells, decap and spare
       groups may sit in the channels. Only their mouths are kept clear.
     - The spare-distance and decap scripts on the final database of the first
       full pass. Decap is 4.75% by the script's count, which includes tie
       cells, and legalization scattered 37 spare groups (open).
   * - 13
     - The tree word's first wire segment was 1.2 to 1.5 mm, not 600 um.
     - Low
     - The word is registered again at the tree store's west face.
     - Placed timing of the tree-word paths in the trial runs.
   * - 14
     - The tree-store power was overstated (write energy used for reads).
     - Low
     - Estimate corrected to about 23 mW for five macros read every cycle.
     - The sign-off power check on the first full pass, over the sustained
       run's tail.
   * - 15
     - A previous run that outlasts the current run got no merge: A (0-2) and
       B (4-10) over C (1-5) left B as a separate blob.
     - High
     - A current run that ends over a previous run still open joins it (merge
       kind B).
     - Case ``shapes`` (the A, B, C case) and the model's self-test.
   * - 16
     - A core reset in mid-scoring can disturb the tree store through the
       macros' hold window, and nothing required a reload.
     - High
     - Every core reset clears CTRL.TREES_VALID, and detection stays off until
       software reloads the trees.
     - Case ``corereset`` (TREES_VALID reads 0 after the reset).
   * - 17
     - Asynchronous reset assertion in one domain changes signals that a
       running domain samples, and the configuration could change during the
       frame copy.
     - High
     - Each internal reset is asserted and released through a synchronizer in
       its own clock domain. FIFO reads stop before the pointer clears.
     - Sign-off recovery and removal checks on the reset nets and the crossing
       check, which pass on the first full pass; cases ``pixreset`` and
       ``axireset``.
   * - 18
     - A new frame could overwrite tracks that the previous frame is still
       being matched with, because banks were freed by counting frames.
     - High
     - A bank is free only when its own pairs are scored and the next frame's
       matching against it is done.
     - Case ``stalls`` (res_tready low across frames, and the frame that finds
       its bank busy is discarded with no mixed records) and case ``window``:
       frame 1's pairs are all scored before frame 2 arrives, frame 2 is then
       matched against frame 1's bank for about 18,000 cycles, and frame 3
       arrives inside that window and must be discarded. A tracker that frees a
       bank once its pairs are scored fails ``window`` and passes ``stalls``.
   * - 19
     - The next frame's start changed the score threshold of pairs still being
       scored.
     - Medium
     - A tail copy of the settings is taken from the frame's own copy when its
       tail starts and held until its last pair is scored.
     - Case ``stalls`` (settings written during a stalled tail).
   * - 20
     - res_tlast had no defined meaning, and the last accepted pair is not known
       when its record could leave.
     - Medium
     - res_tlast marks the frame's last accepted record. The newest record is
       held back until another is accepted or scoring ends. A frame without
       accepted pairs sends nothing.
     - Case ``stalls`` (one accepted pair that is not the last candidate, and a
       frame with none).
   * - 21
     - Lines of 1920 pixels and 82 idle cycles. Line y-1 holds 128 runs of 4
       pixels at x = 0, 5, ..., 635, line y is empty and line y+1 holds 256
       one-pixel runs at x = 0, 2, ..., 510. If all 128 sets of line y-1
       finish at line y's end, their handover runs into line y+1's events and
       about 150 events are lost.
     - High
     - None needed. The RTL resolves previous runs as the stream passes their
       end, also on a line without runs, so the sets finish spread over line
       y. The plan now says so.
     - Not covered by a committed test.
   * - 22
     - Nested arches whose feet reach line y-1, bridged pairwise from the
       innermost outward by merges of kind B, cost about four cycles a level
       in one lookup, so "any depth of nesting" cannot hold.
     - High
     - The rule now holds for nesting up to five levels. Deeper nesting can
       lose events, which are counted in EVENTS_DROPPED.
     - Case ``nesting`` (five arches bridged this way, then 256 one-pixel
       runs from column 0 with 82 idle cycles a line, EVENTS_DROPPED read as
       zero). Events lost and counted at six levels are not covered by a
       committed test.
   * - 23
     - A frame's last line holds 256 one-pixel runs whose sets all finish after
       the last pixel, and the next frame's first line, 512 pix_clk cycles
       later with a free bank, holds one-pixel runs at every second column.
     - Medium
     - None needed for the 512-cycle rule, which covers this flush. The rule
       for lost events now requires frames to be separated as stated.
     - Case ``separation`` (these two frames as the first after a core reset,
       EVENTS_DROPPED read as zero).
   * - 24
     - The plan took the tail copy of the settings from the frame copy when the
       tail starts.
     - Medium
     - The plan now says that the tracker takes its copy from the frame copy
       when the labeler starts the frame, and keeps the tail copy from it at
       the frame's end. The separation rule gives that as its reason.
     - Case ``stalls`` (settings written during a stalled tail).
   * - 25
     - "Still in progress" was undefined. Frame A, the first after a core
       reset, is cut short by B, and B by C 10 pix_clk cycles later.
     - Medium
     - A frame is in progress from its first pixel until its last, a pix_tuser
       or a pixel reset. B is discarded and never counts in SHORT_FRAMES, and
       C is judged as usual. C can lose events while A is closed, so the
       separation rule now counts from the pix_tuser that cut a frame short.
     - Case ``shortend`` (the discarded successor). Case ``separation`` (A
       cut in a line of 256 one-pixel runs, and C, whose first line holds
       one-pixel runs at every second column, 512 pix_clk cycles after B's
       first pixel, EVENTS_DROPPED read as zero). Events lost by a C that comes
       sooner are not covered by a committed test.
   * - 26
     - BIST entry or core_rst_n while records are queued drops res_tvalid
       without a handshake, and the open packet gets no res_tlast.
     - Medium
     - The interface now says that the output clears at once and that the
       receiver must drop the open packet.
     - Not covered by a committed test.
   * - 27
     - A core reset while mbist_en stays high, after BIST has finished or in
       mid-March, had no stated outcome.
     - Medium
     - The plan now says that BIST stops, its result clears, and BIST runs
       again from the start when the reset releases.
     - Not covered by a committed test.
   * - 28
     - An AXI4-Lite access taken just after core_rst_n falls, before the
       synchronized reset asserts, had no stated answer, nor had a tree access
       in flight or one just after BIST.
     - Medium
     - The interface now gives the edges on which core accesses start to return
       SLVERR, says that a tree write in flight may or may not land, and gives
       the edges after mbist_en falls from which the tree store is served.
     - Case ``corereset`` (the release side). The assertion window and the
       window after BIST are not covered by a committed test.
   * - 29
     - Record writes and the matcher's and pair builder's reads share the single
       TS port in no stated order.
     - Low
     - The plan now says that record writes go first and that matching starts
       once the frame's last record is written.
     - Not covered by a committed test.
   * - 30
     - A CTRL write taken on the same edge as an access to another address that
       it affects (ENABLE with a tree read, CLEAR_COUNTERS with a counter
       read), and the delay from an ENABLE write to LANES_IDLE.
     - Low
     - The interface now gives the order for each, and the STATUS reads that
       show LANES_IDLE for the written ENABLE.
     - Not covered by a committed test.
   * - 31
     - The sign-off power window is the lanes' busy interval, during which the
       front end, the labeler and the top row's eight macros are idle, so the
       static IR check never loads those rails at their own peak.
     - Medium
     - None. The requirement defines peak power as the dense scene with every
       lane busy.
     - Not covered. The pixel phase's power is not measured.
