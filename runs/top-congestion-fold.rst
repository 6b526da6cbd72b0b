..
   ----------------------------------------------------------------------------
   top-congestion-fold.rst : top global routing with the drift fix in the RTL
   ----------------------------------------------------------------------------

=============================================
Top global routing with the drift fix in RTL
=============================================

1 Finding
=========

Release 1.3 rebuilds the top from RTL that carries the drift fraction to the
window command (specification, section 3.6). The first flow run of that RTL
left 77 gcell edges over their adjusted capacity after the routing stage's
repair, against 25 for release 1.1's RTL through the same flow. Every edge
is vertical, most on Metal2, each over by one or two tracks, and every one
still has free tracks. Detailed routing completes every run below with no
violation. Release 1.2 carried the same nets as an ECO, which rerouted them
on release 1.1's global routes, so its global routing was never run with
them and its figure of 25 is release 1.1's.

The overflow lies in the spine between y = 700 and 1,050 um, beside the
north end of the upright assistance table and south of the slices' pin
regions::

   [INFO GRT-9011] Tightest area (1512.0, 907.2) (1540.8, 936.0) um: 112% ...
   Metal2           92132         45911           49.83%     0 /  3 / 143
   Metal4          169652         80099           47.21%     0 /  1 / 27

The nets named there are the table's write data from the register file
(``u_reg_file.tab_staged_q``), its read data (``u_assist_port.rdata``), the
scheduler's phase registers, and, new in this release, the fraction
registers (``u_scheduler.product_lo_q``, ``product_hi_q``) on their way to
the command register's beat multiplexer. The fraction registers sit with the
scheduler's multiplier at y = 300 to 730 um, and the beat multiplexer beside
the command register at y = 830 to 1,010 um, so the fix adds 32 nets across
the band where the table leaves the spine about 120 um of width.

2 Runs
======

Each run is the flow's top alone on the slice views of the time, judged by
the last line of the routing stage (``GRT-9010`` after the repair's
incremental routing). Seeds were run only to measure the spread, not kept.

==========================================  ==========  ========  ==========
Run                                         edges       WNS (ns)  router DRC
==========================================  ==========  ========  ==========
release 1.1 RTL, seed 1 (as released)       25          +0.930    0
release 1.1 RTL, seeds 2 and 3              12, 21      --        0
release 1.3 RTL, no spares                  77          +0.641    0
release 1.3 RTL with spares, seeds 1 to 3   82 to 110   --        0
routability target 0.9 and 0.8              171, 184    --        0
one site of padding on each side            151         +0.903    0
placement density 0.60 and 0.70             42, 164     --        0
release 1.3 as built, with decap in slice   45          +1.006    0
seven spare groups, spare clocks tied       141         +0.691    0
20 k-means spare groups                     262         +0.931    0
same, 200 congestion iterations             262         --        --
same, full reroute after repair             251         --        --
same, density cap 40% on the band           472         +0.647    --
32 k-means spare groups (slice 28)          129         +0.815    0
32 k-means spare groups (slice 30), built   217         +0.924    0
outline and pins of release 1.2 kept        25          +1.022    0
==========================================  ==========  ========  ==========

WNS is the flow's own after the ECO round. With the old RTL the figure
stayed between 12 and 25 over three seeds; with the new RTL it lies between
about 40 and 180, and a change anywhere in the top or the slice's views moves
it within that range.

3 Attempts
==========

Three placement changes aimed at the band were tried, each at global route.
A routability target under 1.0 swelled the cells in the band and pushed them
into the pin regions, which raised the overflow. Padding every cell by a
site spread the spine's logic further along the table and lengthened the
nets that cross the band. A higher density let the scheduler cluster, which
once gave 42 and at 0.70 gave 164. None reaches 25, and none was kept.

Each of these runs also placed the pins again and sized the slice from its
cells. Section 5 gives the cause that this hid, and its fix.

4 Router effort and the band's density
======================================

With the spare plan of specification 5.4 (groups at k-means centres, 20 and
then 32 at the top), the figure rose to 129 to 262. Two further attempts
aimed at the router and at the band itself, each on the same placement.
The global router's congestion iterations were raised from 50 to 200 in the
first routing, and a second variant routed every net again after the
repair instead of the repaired nets alone: the figure stayed at 262 and fell
to 251. The tightest gcell read 115% of what detailed routing can fill in
every variant, so the router does not leave free capacity unused. A partial
placement blockage of 40% density over the spine between y = 800 and
1,100 um during global placement moved the cells beside the table's north
end, into the 105 um beside the table, and the figure rose to 472 with the
tightest gcell at y = 749 um.

Neither attempt was kept.

5 Cause and fix
===============

Every run above placed the levels' pins again from their own placement, and
sized the slice's core from its cells. With the drift fix's cells the slice
grew by one row (die 1,050.84 um high, the top 2,154.6 um), and the slice's
pins and the top's moved: 221 of the slice's 231 signal pins and 159 of the
top's 203 lay on another layer or place than in release 1.2's routed DEF.
The slices' pins enter the spine at the band's north end, so every run
placed the band's demand anew, which explains the spread between runs.

The floorplan now keeps the outline of releases 1.0 to 1.2 (275 rows of
slice core, a top 2,840.64 um wide) and places every signal pin where
release 1.2 has it (``flow/LEVEL/pins_kept.tcl``, specification 5.3). With
the spare groups and decaps of release 1.3 in place, the top then leaves 25
gcell edges over their adjusted capacity by 26 tracks after the repair (20
before it), release 1.2's figure. The tightest gcell stays in the band, at
110% against 115% before::

   [INFO GRT-9010] 25 gcell edges exceed the adjusted capacity by 26 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1512.0, 907.2) (1540.8, 936.0) um: 110% of what detailed routing can fill; 0.5% of the die is above 100%.

Detailed routing ends with no violation at both levels, and the flow's WNS
is +0.737 ns in the slice and +1.022 ns at the top. ``make kept-pins`` fails
on any pin or outline that differs from the kept ones, and failed on the
layouts of the runs above (196 misses at the top).

