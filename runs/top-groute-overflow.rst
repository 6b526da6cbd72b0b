..
   ----------------------------------------------------------------------------
   top-groute-overflow.rst : three attempts at a top global route without overflow
   ----------------------------------------------------------------------------

===============================================
Top global routing without overflow: attempts
===============================================

1 Finding
=========

The top of release 1.4, rebuilt from its own scripts, leaves 25 gcell edges
over their adjusted capacity after the routing stage's repair, 21 on Metal2
and 4 on Metal4, every one over by one or two tracks. The first routing,
before the repair, leaves 20. The run repeats bit for bit, so the figures
below compare runs of one netlist and one set of slice views::

   [INFO GRT-9010] 20 gcell edges exceed the adjusted capacity by 20 tracks; all have free tracks.
   [INFO GRT-9010] 25 gcell edges exceed the adjusted capacity by 26 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1512.0, 907.2) (1540.8, 936.0) um: 110% of what detailed routing can fill; 0.4% of the die is above 100%.

Three attempts were made, each judged at global route. None ended under 25,
and the top's scripts were set back to release 1.4's (commit ``273fe4d``).

2 Method
========

Each edge was read from the database's gcell grid after the routing stage
(capacity and use on each layer, in 7.2 um gcells), and each net through it
from its route guides. The free vertical tracks of Metal2 and Metal4 were
summed across the spine, row by row, and the nets that cross horizontal
cuts through the spine were counted from the pins of their cells, the
slices and the assistance table. Pictures of the spine were drawn from the
DEF with the commands of the layout picture script. Candidate limits on
placement density were compared by these cut counts after global placement
alone, not by routing.

3 Causes
========

The 25 edges lie in three places. The table below gives their count, their
place and the cause found there.

=====  =====  ==================================  ==========================================
Place  Edges  Where (die um)                      Cause
=====  =====  ==================================  ==========================================
A      6      x 1,418 to 1,483, y 734 to 821      the strip between the table's pin-edge
                                                  halo and ``u_slice2`` opens only at the
                                                  table's north end
B      14     x 1,404 to 1,555, y 921 to 1,066    the spine's middle, the busiest cut of
                                                  the die, with two strap columns in it
C      5      x 1,296 to 1,533, y 1,260 to 1,361  the far end of the north slices' pin
                                                  regions
=====  =====  ==================================  ==========================================

At A, 347 nets cross the table's north end within the 121.9 um strip, whose
vertical tracks number about 340 (specification, section 5.2). The strip
holds a fifth of the spine's rows, so a fifth of the top's cells, and every
net from them to the rest of the die leaves through that opening. The 10 um
between ``u_slice0`` and the table carried no wire, since that slice's pins
lie north of the table.

At B, 628 to 632 nets cross the spine between y = 1,000 and 1,040 um. Of the
692 nets across y = 1,080 um in the second attempt, 290 join the slices'
``win_data``, ``code_data`` and ``pk_data`` pins, whose south and north copies
lie mirrored about the die's middle. The spine's TopMetal1 straps at
x = 1,470.8 and 1,508.6 um each take about six tracks through their via
stacks (capacity 14 against 20 in the congestion report), and five of the 25
edges lie in those two columns.

At C and at the dense ends of every pin region, the slices' antenna diodes
crowd the rows just beyond the pin-edge halo. Of the 650 diodes beside the
pin regions 633 lie within 20 um of the halo, and the densest overflowing
gcell held 27 of them in a 21.6 um square at a cell density of 0.84 (0.57
on average in the spine).

4 Attempts
==========

4.1 Table beside the slice, density limits (commit ``62c480b``)
---------------------------------------------------------------

The table moved from 10 um to 2 um beside ``u_slice0``, which widens the
strip to 129.9 um. Global placement held the strip to 40% and a 20 um band
in front of each pin region to 27%, the placement density less the share of
the slice's 155 input diodes. The placement followed, but the legalizer then
moved cells out of the strip, whose soft blockage was still in place::

   average displacement       66.0 u
   max displacement         1112.7 u
   delta HPWL                   17 %

The strip kept 0.10 of its area in cells, the spine's middle went to 0.84
and above, the wirelength rose by 12%, and global routing ended with 1,202
edges (1,353 tracks). With the blockages taken off, the same database
legalized with 3.3 um of mean displacement.

4.2 Blockages off before legalization (commits ``51e0098``, ``134e8b6``)
-------------------------------------------------------------------------

A hook took every soft blockage off after global placement, and the strip's
limit rose to 50%. The cut counts after global placement gave about 260
nets at the table's north end (350 before) and about 45 more at the middle.
The first routing left 7 edges, none at A, and 60 to 78 free vertical tracks
in each row beside the table's north end, against 7 to 23 before. The middle
had 5 to 19, against 21 to 32 before.

The routing stage's repair then found two failing ends. Its electrical
repair had rebuffered the core reset's 2 mm branch to the slices, from the
synchronizer at x = 537 um in the south channel (813 um before)::

   u_slice0/rst_core_n (acq_slice)         5.652    5.790   -0.138 (VIOLATED)
   u_slice1/rst_core_n (acq_slice)         5.655    5.791   -0.136 (VIOLATED)

With a failing end, the setup repair resized 150 cells and added 178
buffers, most on paths that met. The incremental routing began with an
overflow of 362 tracks and ended with 164 edges (187 tracks), all in the
spine's middle between y = 1,044 and 1,116 um.

4.3 Middle rows and the reset synchronizer (commit ``6e50c17``)
----------------------------------------------------------------

The spine's rows within 40 um of the die's middle, between the diode bands,
were held to 25%, and the three cells of ``u_core_rst_sync`` were fixed at
the spine's south end for global placement. In the south channel's single
row that synchronizer can stand anywhere between the reset pin and the
spine, since the wire is as long either way. The repair then found no
setup violation, but the first routing left 18 edges, 11 of them in the row
just north of the emptied band (y = 1,123 to 1,130 um), and the stage ended
with 68 edges (75 tracks) around the middle. The moved synchronizer cost the
reset's recovery to the sample FIFO at the southwest corner, which fell to
+0.10 ns, and the stage's WNS to +0.338 ns.

5 Figures
=========

The table below gives the flow's own figures at the routing stage. The first
overflow is the first routing's, the last is after the repair. Utilization
is the floorplan check's on the placed top, over free rows less halos.

==============  ===========  ===========  ==========  ==========  =========  ===========
Run             First        Last         WNS (ns)    Hold (ns)   WNS at     Utilization
                (edges)      (edges)                              CTS (ns)
==============  ===========  ===========  ==========  ==========  =========  ===========
release 1.4     20           25           +0.704      +0.098      +1.011     0.523
attempt 1       869          1,202        +0.289      +0.103      +0.926     0.515
attempt 2       7            164          +0.888      +0.104      +1.002     0.515
attempt 3       18           68           +0.338      +0.102      +0.354     0.515
==============  ===========  ===========  ==========  ==========  =========  ===========

The tightest area of the last routing moved as the table below gives, from
the router's last ``GRT-9011`` line.

==============  ==================================  ========
Run             Tightest area (um)                  Fill
==============  ==================================  ========
release 1.4     (1512.0, 907.2) (1540.8, 936.0)     110%
attempt 1       (1468.8, 1065.6) (1497.6, 1094.4)   132%
attempt 2       (1468.8, 1051.2) (1497.6, 1080.0)   114%
attempt 3       (1468.8, 1108.8) (1497.6, 1137.6)   112%
==============  ==================================  ========

Every attempt kept the outline, the signal pins and their order, the taps
and the slice, and left the spare and decap scripts as they were. The
kept-pins check passed on the third attempt's placement, and the floorplan
check passed on the placed top of each.

6 What limits it
================

The spine's middle is the limit. About 630 to 690 nets cross it against
about 725 usable vertical tracks (Metal2 at half its tracks after the
router's adjustment, Metal4 at 90%, less about 31 under the via stacks of the
four TopMetal1 straps), and the cells there take more of the same tracks for
their pins. Clearing the table's north end sent cells to the middle, and
emptying the middle sent the overflow to the edge of the emptied rows. The
first routing then leaves under 20 free tracks across the middle, and the
routing stage's repair adds 220 to 440 buffers and resizes 110 to 320 cells,
which the incremental routing cannot fit there (20 to 25 edges in release
1.4, 7 to 164 and 18 to 68 in the attempts).

Three changes were left out because each moves a signed-off rule or
another level. The via stacks of one TopMetal1 pair could be left out of the
middle rows, which would give about 15 tracks but changes the grid as sized
and its drop. The spine's width and the slices' pin order are held by the
kept outline and pins. The routing stage's repair, shared with the slice,
could change failing paths alone, as the ECO round does, which changes the
slice's flow.

7 Not checked
=============

Detailed routing was not run on any attempt, since none reached 0 edges at
global route. The spare reach, revision tie and row use checks need a routed
top and were not run on the attempts. The cut counts that chose the strip's
limit rest on one placement seed each. Sign-off was not run.

The place-and-route tool's legalizer moves cells far out of a soft blockage
with a density limit after a routability-driven global placement. The hook
that took such blockages off went with the attempts (commit ``6b97090``);
any later density limit needs it again.

The core reset synchronizer's place in the south channel is left to chance,
and the reset's path to the slices' pins had 0.97 ns in release 1.4 after
the electrical repair but failed by 0.14 ns in the second attempt.

8 Release 1.5
=============

Release 1.5 keeps release 1.4's top scripts, and its netlist differs by the
fixes of design review section 10 (one more flop at the top and a few gates
in the register file, the APB slave, the scheduler and the slices). Its
routing stage, in the ``--record`` run's build of the frozen RTL, left more
edges than release 1.4, in the same tightest area::

   first routing    45 gcell edges over the adjusted capacity by 50 tracks
   after repair     38 gcell edges over by 42 tracks
   tightest area    (1512.0, 907.2) (1540.8, 936.0) um, 118% (110% before)

The changed netlist moved the global placement of the spine's cells, and
the overflow, which sits where section 6 says the middle has no tracks to
spare, follows such moves by tens of edges. Detailed routing again completed
every net with 0 violations, and both levels passed sign-off's routing and
DRC checks. The overflow stays a listed weakness with the cause of section
6.
