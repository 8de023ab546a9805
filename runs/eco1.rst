Release 1.1 layout: DECERR answers OKAY on spare cells
=======================================================

Release 1.1 answers an unmapped AXI4-Lite word with OKAY where release 1.0
answers DECERR. In the RTL only the input of the two response registers
changes (``eco/eco1_rtl.patch``), so the layout change is a metal-only ECO on
release 1.0's final database, made by ``make eco1-layout``
(``eco/eco1.tcl``). This record is of the trial run ``eco1-trial``, made
while release 1.0's production run (full-14, commit 6f1bef8) was still in its
ECO stage. It stands on full-14's routed database (``8_detail_route.odb``)
taken through release 1.0's own finishing stage (``flow/finish.tcl``, 31
minutes at 4 threads, 29 of them metal fill) in a folder of its own, so that
it has filler cells, the database's fill and the rows' fill as a release
has. The ECO stage was not run on release 1.0's final database itself.

The gate change
---------------

Responses are OKAY (00), SLVERR (10) and DECERR (11), and EXOKAY never
occurs. With D1 and D0 the present next-state inputs of a response's two
registers, release 1.1 needs bit 1 to take D1 and not D0, and bit 0 to stay
at 0. Synthesis of the patched RTL (``make eco1-synth``) indeed keeps
``u_regs.axil_bresp[1]`` and ``u_regs.axil_rresp[1]`` and removes both bit-0
registers. On the database this takes one spare mux2 per response, with S
from D0, A0 from D1 and A1 left on the mux's tie, and bit 0's register takes
that tie on its D pin, so it holds its reset value of 0. No cell is added,
moved or resized.

Before the layout was touched, the change was made in a copy of release
1.0's synthesized netlist and compared with the patched netlist by Yosys: the
flops cut into inputs and outputs, the bit-0 registers read as 0, and a miter
of bit 1's next state and the ``axil_bresp`` and ``axil_rresp`` ports proved
by SAT over the 46 registers and inputs of their cones. With S and A0 swapped
the same proof found a counterexample. On the ECO database sign-off's equiv
check passed, 6 of 6 items.

Gates and routes
----------------

==========  ============  ===================  ===================  ============================================
Response    Spare cell    To bit 1's register  To bit 0's register  Drivers of S and A0
==========  ============  ===================  ===================  ============================================
axil_bresp  spare_87_mux  50.4 um              36.2 um              ``_68977_`` 72.7 um, ``_68409_`` 85.1 um
axil_rresp  spare_86_mux  83.8 um              67.7 um              ``_42785_`` 51.9 um, ``place22194`` 922.9 um
==========  ============  ===================  ===================  ============================================

Eight nets lost their wires and were routed again: the four D nets
(``_02400_``, ``_02520_``, ``net22194``, ``_01576_``), the two muxes' tie nets
and the two new nets ``u_regs.axil_bresp_next`` and ``u_regs.axil_rresp_next``.
``net22194`` is long because its driver, a placement repair buffer, stands
923 um west of the registers. The router does not see fill, so the 8,284
fill shapes of release 1.0's GDS within 20 um of the new guides (x 2,788 to
3,908 um, y 599 to 697 um) were blockages grown so that the router's own
spacing leaves the kit's 0.42 um from fill to metal (MFil.c), and were
removed again before the database was written.

Detailed routing went 184, 12, 10 and 0 markers, and the stage took 33
minutes at 4 threads. The router also moved six other nets beside the new
routes (``_09879_``, ``u_regs.read_addr[7]``, ``u_regs.write_data[16]``,
``net25024``, ``net26415``, ``net22277``), whose old wires the first routes
of the new ones crossed. Sign-off's frozen check counts 14 nets rerouted. A
trial that held the 1,684 other nets with wires in the window as special
nets, their shapes as special wires, gave 1,897 spacing markers in the
router's first pass and was stopped. The scratch session from the DEF that
the sign-off command's closing notes describe was not tried.

``check_antennas`` finds two nets over the ratio:

- ``net22194`` at ``spare_86_mux/A0``, Metal3 cumulative ratio 727 against
  200. The long route that reached bit 1's register, which had a diode, now
  ends on the mux's small gate.
- ``_09879_`` at ``wire28585/A``, 229 and 231 against 200 on Metal3 and
  Metal4, one of the six moved nets.

Diodes are cells, so the flow's own antenna repair is not allowed here.
``repair_antennas -jumper_only`` (layer jumpers on the global routes) is the
metal-only repair left to try, and it does not reach a net that the detailed
router moves.

GDS
---

The ECO GDS is streamed from the ECO's DEF with release 1.0's technology
file, and release 1.0's front and metal fill cells (18 cells, 248,268
placements) are placed again, so that its fill is release 1.0's.
``make eco1-compare`` (17 minutes) compared all 43 layers:

======  =============================  ============================
Layer   Added                          Removed
======  =============================  ============================
Metal1  10 shapes, 161.20 um2          2 shapes, 0.03 um2
Via1    9 shapes, 0.32 um2             3 shapes, 0.11 um2
Metal2  188 shapes, 43.58 um2          71 shapes, 10.47 um2
Via2    46 shapes, 1.66 um2            19 shapes, 0.69 um2
Metal3  173 shapes, 532.76 um2         49 shapes, 526.97 um2
Via3    13 shapes, 0.47 um2            9 shapes, 0.32 um2
Metal4  56 shapes, 13.66 um2           28 shapes, 9.13 um2
Via4    10 shapes, 0.36 um2            6 shapes, 0.22 um2
Metal5  19 shapes, 27.01 um2           8 shapes, 183.56 um2
======  =============================  ============================

Every other layer is equal, fill (datatype 22) included, and no new metal
overlaps fill or comes within 0.42 um of it. The masks that change are
Metal1 to Metal5 and Via1 to Via4. The Metal1 figure is large for ten
shapes: it is the two long Metal1 routes below. The comparison's self-test
(``make eco1-compare-selftest``, 13 minutes) adds one 2 by 2 um Activ shape
to the ECO GDS, and the comparison then failed as it should::

    FAIL: 1/0 differs: 1 shapes added (4.00 um2), 0 removed (0.00 um2)

Timing
------

Slack at the changed registers' D pins, worst of the slow and fast corners in
func mode (``flow/report_timing.tcl`` parasitics, ns), on the trial database
before and after the ECO:

=================================  ==============  ==============
Endpoint                           Setup before    Setup after
=================================  ==============  ==============
``u_regs.axil_bresp[1]``           +2.673          +1.966
``u_regs.axil_rresp[1]``           +0.430          +0.297
=================================  ==============  ==============

Hold went from +0.281 to +0.229 ns and from +1.029 to +0.924 ns, and the bit-0
registers are no longer timed, since their D pin is constant. The design's
worst slack did not move: -3.06 ns setup and -0.14 ns hold, TNS -67.46 ns,
before and after (``make eco1-timing MODES=func``). These are the routed
database's figures before release 1.0's timing ECO and fix stages, so they
say nothing about release 1.0's slack; shift and mbist were not timed.
The router also laid two long routes on Metal1, 765 and 241 um at y = 613
and 617 um between x = 2,876 and 3,655 um (Metal1 wire length 11,853 um
before, 12,859 um after). Which of the rerouted or moved nets they belong to
was not looked up. They run west along ``net22194``'s way, most likely
because the fill blockages leave the upper layers little room there.

Sign-off
--------

``signoff run signoff/lyssa_lpd_eco1.toml --only equiv,structure,frozen,goals``
on the trial: equiv passed; frozen passed 7 of 7 items with 0 cells added,
removed, resized or moved; structure failed only on the configuration's
``constant_output`` allowance for bit 0 of both responses, which matched
nothing because those outputs come from registers on the ECO database (the
entry is removed since); goals could not judge the figures of the checks
left out. The full sign-off run was not made.

Open
----

- The stage on release 1.0's final database, with its GDS, and a full
  sign-off run of ``signoff/lyssa_lpd_eco1.toml`` on it.
- The two antenna violations and the six moved nets above.
