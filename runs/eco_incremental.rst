ECO routing only the nets that it touches
=========================================

Since commit 1ddeb76 the ECO stage takes up every signal and clock wire after
its repair and routes the design again, because the router stopped on its
own wires at SRAM and port pins::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1516.08, 242.34)
    end=(1516.32, 242.76), layer Metal2 on net net3349

and, with those nets' wires taken up, found 589,785 violations in its first
iteration. This run (``eco-inc-1``) looked for the cause on full-5's routed
database (``8_detail_route.odb`` of commit 3546c41) in a build folder of its
own, with 4 threads, and tried an ECO that routes only the touched nets.

Cause
-----

The wires that the router writes read back cleanly: ``detailed_route`` on
the untouched routed database found no violation and no DRT-1010, and with
the wires of all 3,886 SRAM nets taken up it went from 2,647 to 270
violations in two iterations. The ECO's own ``extract_parasitics`` is what
spoils them. It rewrites every wire in the database in place as an ordered
tree: decoded with ``dbWireDecoder``, the router's 97,482 patch rectangles
were gone afterwards, and JUNCTION and SHORT steps had appeared. The router
then reads a path that ends in an extended point at an SRAM or tie-cell pin
as a diagonal wire (DRT-1010, 19 nets before the run was stopped, mostly tie
nets to the SRAMs' BIST pins and the tree store's DOUT nets), and the lost
patches gave the Metal2 minimum-area markers and Metal3 shorts of the 589,785.
Pin access and the track grid were not the cause; the only off-grid pins are
157 on TS (DRT-0418, a warning).

The same rewritten wires are a likely cause of the GRT-0703 stop inside setup
repair on full-6's routed database, where incremental global routing was on
during the repair (commit b076694 turned it off for the full reroute).

The incremental form
--------------------

The trial script recorded each cell's master, location and orientation and
each net's pins before the repair, locked every cell that the repair left
alone while the new and resized cells were legalized (without the lock the
fences' legalization moved 3,289 unchanged cells), took up the wires of nets
whose pins changed or that touch a new, resized or moved cell, and gave every
other net its wire back from a second copy of the routed database
(``odb::dbWire_create`` and ``append``), exactly as the router wrote it.
``global_route -end_incremental``, ``detailed_route`` and the antenna rounds
followed.

==================================  ============  =========  =========  =========
full-5's routed database            setup slow    hold slow  setup fast hold fast
==================================  ============  =========  =========  =========
before the ECO                      -1.02         -0.19      +2.24      -0.09
incremental ECO                     -0.80         +0.07      +2.63      -0.02
full reroute (full-5's own ECO)     -0.51         +0.04      +2.66      -0.01
==================================  ============  =========  =========  =========

Worst slack in func mode, ``flow/report_timing.tcl``, ns. The repair added
1,354 cells (1,256 hold delay cells); 2,903 nets lost their wires and 61,857
got them back, and 61,062 of 63,388 routed nets kept an identical wire.
Detailed routing went 6,361, 2,124, 1,982, 8, 2, 2 and 0 violations, and the
antenna rounds 29, 6, 2, 1 and 0 nets: DRC and antennas clean. It took
70 minutes on 4 threads, against about 34 on 8 for the full reroute: each
antenna round redoes pin access for the whole design (11 to 12 minutes), and
the full reroute places its diodes on global routes first. The worst setup
path is TR3's collar in both; the full reroute's better figure comes partly
from one net on that path coming out shorter (23 fF to 5 fF).

Not landed
----------

The incremental form is not the flow's ECO yet. It still reads the extracted
wires during the repair, with incremental global routing on, which stopped
full-6 (GRT-0703); extraction belongs in a copy of the database, and that
was not run. Its antenna rounds want a ratio margin, and its doubled hold
margin was set for the full reroute. The finishing stage and sign-off were
not run on its database.
