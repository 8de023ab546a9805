Lyssa-LPD interface
===================

Lyssa-LPD has three clock domains and four interfaces: the pixel stream in,
the result stream out, an AXI4-Lite slave for settings, status and the tree
store, and the test pins. This page gives what is seen at each port and in
each register, and is written so that the block can be verified from it. The
processing itself is in the design plan.

Ports
-----

==================  ===  =====  =========  ====================================================
Port                Dir  Width  Clock      Function
==================  ===  =====  =========  ====================================================
pix_clk             in   1                 Pixel clock, 80 MHz, asynchronous to the others
pix_rst_n           in   1      async      Pixel domain reset, active low
pix_tdata           in   32     pix_clk    Luma [11:0], Cb [21:12], Cr [31:22]
pix_tvalid          in   1      pix_clk    A pixel is present
pix_tuser           in   1      pix_clk    First pixel of a frame
pix_tlast           in   1      pix_clk    Last pixel of a line
core_clk            in   1                 Core clock, 120 MHz
core_rst_n          in   1      async      Core domain reset, active low
axi_clk             in   1                 AXI4-Lite clock, core_clk divided by two, rising edges aligned
axi_rst_n           in   1      async      AXI4-Lite domain reset, active low
res_tdata           out  64     core_clk   Result record
res_tvalid          out  1      core_clk   Record present
res_tready          in   1      core_clk   Receiver takes the record
res_tlast           out  1      core_clk   Last record of a frame
axil_awaddr         in   16     axi_clk    Write address (byte address, bits 1:0 ignored)
axil_awvalid        in   1      axi_clk
axil_awready        out  1      axi_clk
axil_wdata          in   32     axi_clk
axil_wstrb          in   4      axi_clk    Byte strobes, used by the tree store only
axil_wvalid         in   1      axi_clk
axil_wready         out  1      axi_clk
axil_bresp          out  2      axi_clk    00 OKAY, 10 SLVERR
axil_bvalid         out  1      axi_clk
axil_bready         in   1      axi_clk
axil_araddr         in   16     axi_clk    Read address
axil_arvalid        in   1      axi_clk
axil_arready        out  1      axi_clk
axil_rdata          out  32     axi_clk
axil_rresp          out  2      axi_clk
axil_rvalid         out  1      axi_clk
axil_rready         in   1      axi_clk
test_mode           in   1      static     Scan test; bypasses the reset synchronizers
scan_en             in   1      static     Scan shift enable
scan_in             in   8      core_clk   Scan chain inputs
scan_out            out  8      core_clk   Scan chain outputs, low in functional mode
mbist_en            in   1      async      Runs memory BIST while high
mbist_done          out  1      core_clk   BIST finished
mbist_fail          out  1      core_clk   BIST found a fault, valid with mbist_done
==================  ===  =====  =========  ====================================================

Pixel stream
------------

The ISP sends one pixel in each pix_clk cycle in which pix_tvalid is high and
never waits. There is no pix_tready. Pixels before the first pix_tuser after a
reset are ignored. Which frames are accepted, discarded or ignored is set out
in the design plan (Frames, banks and settings). A frame whose pix_tuser
arrives within 16 pix_clk cycles after pix_rst_n rises, or within 10 core_clk
cycles plus 4 pix_clk cycles after core_rst_n rises (16 core_clk cycles at
80 MHz), may be ignored whole. From then on the first pix_tuser starts a
frame.

Result stream
-------------

The result output is an AXI4-Stream master. A record is transferred on a
core_clk edge where res_tvalid and res_tready are both high. While
res_tready is low, res_tvalid and res_tdata hold. Records of one frame form
one packet that ends with res_tlast. A frame without accepted pairs sends no
packet. Packets leave in frame order and never interleave.

=========  =======  ==========================================
Bits       Field    Meaning
=========  =======  ==========================================
63:48      frame    Frame number F modulo 65,536
47:41      i        Index of the pair's first record
40:34      k        Index of the pair's second record (i < k)
33:27      track_i  Track of record i
26:20      track_k  Track of record k
19:0       score    Score, 20-bit signed
=========  =======  ==========================================

While res_tready stays low the lanes stop taking new pairs once the result
queue is full, so a long stall can hold a frame's tail past the start of the
next frames, and a frame that finds its bank busy is discarded and counted.

A core reset or BIST entry clears the result output at once, without a
handshake and even while res_tready is low. res_tvalid, res_tlast and
res_tdata fall to zero on the second or third core_clk edge after core_rst_n
falls, or on the third or fourth after mbist_en rises. The record on the bus
and every queued record are lost, and an open packet ends without res_tlast,
so the receiver must drop it. The next packet belongs to frame 0.

AXI4-Lite
---------

The write address and write data channels are each ready whenever the slave
is idle, so a channel is taken on the first edge where its valid is high. A
write is performed once both its address and its data have been taken, and
axil_bvalid then holds until axil_bready. A master that presents both channels
together sees both taken on the same edge. The read address channel is ready
whenever no read response is waiting, and axil_rvalid then holds until
axil_rready. Only one write and one read are outstanding at
a time. The write and read channels are independent. When a write and a read
of one address are taken on the same axi_clk edge, the read returns the value
from before the write. While axi_rst_n's synchronized reset is asserted, the
ready and valid outputs are low and nothing is taken. The first access can be
presented in the first cycle after axi_rst_n rises, and it is taken once the
synchronized reset has released, at most three axi_clk edges later.

The core domain's reset reaches the AXI4-Lite side through the core's reset
synchronizer, on both of its edges. When core_rst_n falls, an access to a
core register or the tree store that is taken on the second axi_clk rising
edge after the fall, or on any later edge while the reset lasts, returns
SLVERR. One taken on the first edge may return either answer. An access taken
earlier is answered as usual, except a tree store access that is still in
flight when the synchronized reset asserts, which returns SLVERR. That can
happen to an access taken up to four axi_clk edges before core_rst_n falls,
and such a write may or may not have changed its tree word. A tree write
that returns OKAY has always landed. Every core reset clears TREES_VALID in
any case.

When core_rst_n rises, an access to a core register or the tree store that is
taken on one of the first two axi_clk rising edges after the rise returns
SLVERR. From the fourth such edge on, the core is out of reset. On the third,
either answer is correct.

Register map
~~~~~~~~~~~~

Registers are 32 bits at word addresses. Unused bits read as zero and ignore
writes. Writes ignore axil_wstrb except in the tree store. Core registers
return SLVERR, and data zero, while the core domain is in reset, and so do
writes to them. Otherwise a write to an RO register answers OKAY and changes
nothing. An address in no row answers OKAY, a read returns zero and a write
changes nothing, also while the core domain is in reset, since such an
address is no core register.

=======  ================  ======  ====  ==============================================================
Address  Name              Access  Core  Fields (bits, reset value)
=======  ================  ======  ====  ==============================================================
0x000    ID                RO            0x4C504431
0x004    CTRL              RW            ENABLE [0] 0; TREES_VALID [1] 0 (core: cleared by core reset,
                                         held clear during BIST, kept through an AXI reset);
                                         CLEAR_COUNTERS [8] write 1 clears the seven 16-bit counters,
                                         reads 0. TREES_VALID and CLEAR_COUNTERS ignore writes taken during
                                         a core reset or on the first two axi_clk edges after it, and may
                                         ignore one taken on the third
0x008    STATUS            RO      yes   LANES_IDLE [0] (see Tree store); FRAME_ACTIVE [1] from an accepted
                                         frame's first pixel until it ends or is discarded; TAIL_ACTIVE [2]
                                         from the labeler's end of a frame until the frame is finished;
                                         BIST_HOLD [3] while BIST holds the core; LANES [11:8]
0x010    FRAME_SIZE        RW            WIDTH [10:0] 1920; HEIGHT [26:16] 1280, must be at least 1
0x014    LEVEL01           RW            L0 [11:0] 0x800; L1 [27:16] 0xA00
0x018    LEVEL23           RW            L2 [11:0] 0xC00; L3 [27:16] 0xE00
0x01C    CHROMA            RW            RED_MARGIN [9:0] 64; WHITE_TOL [25:16] 48
0x020    MIN_AREA          RW            MIN_AREA [11:0] 4
0x024    MATCH_DIST        RW            MATCH_DIST [11:0] 64
0x028    PAIR_GATE         RW            PAIR_DX [10:0] 400; PAIR_DY [26:16] 32
0x02C    SCORE_THRESHOLD   RW            SCORE_THRESHOLD [19:0] 0, signed
0x040    RUNS_DROPPED      RO      yes   Count [15:0]
0x044    EVENTS_DROPPED    RO      yes   Count [15:0]
0x048    BLOBS_DROPPED     RO      yes   Count [15:0]
0x04C    PAIRS_DROPPED     RO      yes   Count [15:0]
0x050    FRAMES_DISCARDED  RO      yes   Count [15:0]
0x054    SHORT_FRAMES      RO      yes   Count [15:0]
0x058    FRAMES_DONE       RO      yes   Count of finished frames [15:0]
0x05C    LAST_BLOBS        RO      yes   Records of the last finished frame [7:0]
0x060    LAST_PAIRS        RO      yes   Candidates scored in the last finished frame [12:0]
0x064    LAST_ACCEPTED     RO      yes   Pairs accepted in the last finished frame [12:0]
0x068    SCORE_CYCLES      RO      yes   Core cycles from the last finished frame's first pair entering a
                                         lane to its last score, 0 after a frame without pairs [19:0]
0x06C    MBIST_STATUS      RO      yes   DONE [0]; FAIL [1]; FAILED_MACROS [30:16], bit 16 + m for macro m
0x1000-  TREES             RW      yes   Tree t, word w at 0x1000 + 64 t + 4 w, w = 0 to 9
0x1FFC
=======  ================  ======  ====  ==============================================================

Counters are 16 bits and saturate, and count from the core reset. A disabled
frame changes none of them. The events of an accepted frame count even when a
pixel reset later discards it, and each frame counts at most once in
FRAMES_DISCARDED. A counter that is cleared and incremented in the same cycle
reads zero. A frame is finished when its last pair has been scored, even if
its records still wait for res_tready.

The write and read channels act on different addresses in a fixed order when
both are taken on the same axi_clk edge:

* a register read returns the value from before the write, so a counter read
  taken with a CTRL write that sets CLEAR_COUNTERS returns the count from
  before the clear;
* a tree store access is judged after the write, so a tree read taken with a
  CTRL write that sets ENABLE returns SLVERR, and one taken with a write that
  clears ENABLE is served if the lanes are otherwise idle.

A STATUS read taken on any edge after a CTRL write was taken shows
LANES_IDLE for the written ENABLE. Setting ENABLE clears LANES_IDLE at once.
Clearing it sets LANES_IDLE once every accepted frame has been finished or
discarded.

Macro numbers in FAILED_MACROS are RL0 0, RL1 1, MT 2, DS0 to DS4 3 to 7, TS 8,
TH 9, TR0 to TR4 10 to 14. The registers that BIST clears and keeps are listed
in the design plan (Memory BIST).

Settings are copied at each accepted pix_tuser (see the design plan), so a
write in the middle of a frame takes effect at the next frame. The copy is
made at most one pix_clk cycle plus five core_clk cycles (seven core_clk
cycles at 80 MHz) after the pix_clk edge that samples pix_tuser, when the
pixel FIFO is empty as it is between frames. A setting that changes in that
time may or may not reach the frame, and a write in the same cycle as the
copy is either taken whole or not at all.

Tree store
~~~~~~~~~~

Word w of tree t holds bits ``32w + 31`` to ``32w`` of the tree's 320-bit
word, so words 0 and 1 are in TR0 and words 8 and 9 in TR4. Each write becomes
one masked write of the macro, with the bit mask selecting the 32-bit half and
honouring axil_wstrb, so the order of writes is free and a partial write
changes only its strobed bytes. Words 10 to 15 of a tree answer OKAY, as
other addresses in no row do. They never start a tree store access, so they
never return SLVERR and never change a tree.

A tree store access is taken only while the core reports the lanes idle
(STATUS.LANES_IDLE): CTRL.ENABLE is 0 and every accepted frame has been
finished or discarded, so that no pair is queued or in flight. Records still
waiting in the result queue do not count. The core must also be out of reset
and out of BIST. Otherwise the access returns SLVERR, a write changes nothing
and a read returns zero. Software clears CTRL.ENABLE, waits for
STATUS.LANES_IDLE, loads the trees, sets CTRL.TREES_VALID and then sets
CTRL.ENABLE.

After BIST the core leaves its hold (STATUS.BIST_HOLD clears) on the seventh
or eighth core_clk edge after mbist_en falls. A tree store access taken on
the first axi_clk rising edge after mbist_en falls returns SLVERR, one taken
on the second may return either answer, and from the third edge on the
access is served.

Test pins
---------

scan_out is low while test_mode is low. mbist_done and mbist_fail are low
until the test ends, hold their result until mbist_en falls, and fall on the
third or fourth core_clk edge after it.
