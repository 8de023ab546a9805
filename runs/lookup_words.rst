The lookup's shortcuts keyed by the word a walk steps to
=========================================================

The cause
---------

Commit 588e5c1's shortcuts were keyed by a previous run's own slot and
recorded when the labeler took the run. In a comb inside bridged arches
whose every gap holds a bar with one-pixel legs under it, the first leg of
each gap creates a set of its own, the other legs take it, and the gap's last
run joins it to the comb's set. On the next line each gap therefore brings a
new slot whose walk runs through the comb's set and every arch: the case's
frame with two arches and teeth 12 apart walks five reads a run, and the
gap's four to six runs were all in flight before the first of them was
taken, so no shortcut helped. The lookup fell behind and the event FIFO
overflowed.

The change
----------

A shortcut now pairs the first word that a walk of two steps or more
stepped to from its run's slot with the root it ended at, and is recorded
when that walk ends on a read. A run whose slot is such a word starts at the
root, and a read that steps to one goes on from the root in the same cycle
(``rtl/lpd_labeler_lookup.sv``; plan, Labeling, Joining sets). In the comb
every gap's slot steps to the comb's word, so after the first walk through
it a run takes two reads.

The first version of the change (commit 519804a) looked the shortcuts up on
every entry's address while it waited for a read, which put the read
select, the open-set compare and the write forwarding in front of the
compare. Its layout, run full-20, read -2.59 ns (TNS -332 ns) at placement,
from the lookup's head pointer to ``entry_addr``, against -0.61 ns for the
RTL before. Commit 76548d8 takes the compare off those paths: it uses the
returned word alone, since a word that a read found a link or a mapping is
never written again in the line. Its layout, run full-21, read -1.78 ns
(TNS -16.6 ns) at placement; the worst path there was a placement detour
from ``u_regs.tree_req`` to TR4's write register, and the lookup's entries
stood at -0.39 ns. Both runs were stopped in their clock tree stage, since
neither could reach sign-off within the session, in favour of finishing run
full-19 on the RTL of commit 588e5c1 (``runs/full_pass_19.rst``).

Results
-------

Case ``combs`` (nine frames, one to three arches, teeth 8, 12 and 16
columns apart, as many gaps as 256 runs a line allow), EVENTS_DROPPED of
each frame run alone on the RTL of commit 588e5c1, and the case as a whole
on commit 76548d8, on Verilator builds of the bench:

=========  ==================  ==================  ===================
Arches, W  588e5c1, 12.5 ns    588e5c1, 12.55 ns   76548d8
=========  ==================  ==================  ===================
1, 8       0                   0                   0
1, 12      0                   0                   0
1, 16      57                  55                  0
2, 8       12                  6                   0
2, 12      143                 141                 0
2, 16      163                 162                 0
3, 8       144                 144                 0
3, 12      179                 179                 0
3, 16      184                 183                 0
=========  ==================  ==================  ===================

The last column holds at 12.5, 12.55, 12.516, 12.6, 12.744 and 12.8 ns,
with ``arches`` and ``teeth`` in the same runs. All twelve bench runs pass on
commit 76548d8, and sign-off's design, bench (17 of 17 items) and coverage
checks pass on commit 5e91a16 (the same RTL).

Outside the committed cases, a generator of nested bridged arches around
combs (one to four arches, teeth 4 to 16 columns apart, gaps empty or
holding a bar with legs, an arch, or a separate blob, at 8, 20 or 82 idle
cycles a line, from column 0 or 700, mirrored, with specks, and seeded
random frames) wrote about 620 cases. Run at 12.5, 12.55 and 12.8 ns, 295 of
the 1,860 runs lost events on the RTL of commit 588e5c1 and none on commit
76548d8. The generator and its results are a probe and are not committed.
