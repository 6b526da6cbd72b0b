..
   ----------------------------------------------------------------------------
   top-pins-at-middle.rst : slices' pins at the die's middle, spine from cells
   ----------------------------------------------------------------------------

======================================================
Slices' pins at the die's middle and a spine from cells
======================================================

1 Cause
=======

The top missed its starting utilization (0.227 against 0.49 to 0.60) with a
480 um spine. Each slice's pins lay at the middle of its height, so the top's
logic that serves all four slices gathered in two clusters about 1,100 um
apart, and about 700 nets ran between them past the assistance table. Four
earlier attempts changed the spine's width and the table's place, but not
where the pins lie (runs ``top-spine-width`` and ``top-assist-end``).

2 Change
========

The slice's pins moved to the north end of its west edge, beside ``u_code``,
where band A's logic reaches the edge. The north slices are mirrored about
the x axis (``u_slice1`` R180, ``u_slice3`` MX), so that all four pin regions
lie within about 400 um of the die's horizontal centre line. The table went
to the spine's south end, which carries only the southwest corner's clocks,
resets and samples. The APB, result and test pins lie on the north edge over
the spine, so the north channel went, and the slices' pin ends meet across
their halos. The spine is now sized from the top's cells at 0.50 (5.3 of the
specification).

Each step was judged at global route on the top. The figures below are the
flow's own, at the stage named.

==========================================  ======  ==========  ===========  =========
Step                                        spine   WNS (ns)    overflow     DRC
==========================================  ======  ==========  ===========  =========
pins at the middle, channel rows counted    244.3   +0.570      2,820        --
one repeater row in the south channel       262.1   +0.624      35           0
  trial: 40% density limit at the middle    262.1   --          6,841        --
slice core one row inside its die           260.6   +0.734      60           0
spine's TopMetal1 pairs at 151.2 um         260.6   +0.443      17           0
TopMetal1 in VDD-VSS pairs, TopMetal2 10 um  260.6   +0.508      18           0
==========================================  ======  ==========  ===========  =========

WNS is at global route, after repair. DRC is the router's count after
detailed routing.

3 Diagnosis
===========

With all of the south channel's rows counted as free area, the spine came
out at 244 um and the placer spread the top's logic along the channel on
both sides of the spine. The channel's few horizontal tracks then
overflowed, mostly on Metal3 between x = 600 and 1,800 um::

   Metal3          102455         38278           37.36%            10 /  0 / 2118
   [INFO GRT-9011] Tightest area (1252.8, 14.4) (1281.6, 43.2) um: 139% ...

The channel now keeps one row across the die, for the repeaters of the
clock trunk and the southwest corner's nets, and its rows under the spine.
The spine takes the area that the channel gave up (262 um).

A partial placement blockage at 40% over the spine's middle, where the pin
regions meet, pushed the slice-facing logic south beside the table and was
dropped::

   Metal2           90428         49650           54.91%             0 /  9 / 4746
   [INFO GRT-9011] Tightest area (1353.6, 777.6) (1382.4, 806.4) um: 186% ...

The fourth step followed the abstract's fix (the slice's core one row inside
its die at the south and north edges), which made each slice 7.56 um taller.

Each TopMetal1 strap of the spine has via stacks down to the Metal1 rails
every 7.56 um, and each stack's pads block about five tracks a layer on
Metal2 to Metal5. Seven straps stood in the spine at a 75.6 um pitch, two of
them within 15 um of its edges, where the slices' pins enter. At a 151.2 um
pitch four remain. The spine's cells draw little current, so the straps are
not needed for its drop (sign-off's drop figures are in the record of the
sign-off run).

4 Nets across the spine
=======================

``scripts/cut_nets.py`` counts the nets whose pins lie on both sides of a
horizontal cut, with each slice's pins where its abstract puts them. On the
routed top of the last step:

==========  ===========
Cut (um)    Nets across
==========  ===========
400         238
800         326
1,073.5     652
1,400       590
1,800       397
==========  ===========

The count still peaks at the die's middle, as before the change (about
700), because the top's logic fills the whole spine height and talks to the
slices from all of it. What changed is the spine's south part, which now
carries a third of that, beside the table.

5 Figures
=========

==========================  ======================  ======================
Figure                      before                  after
==========================  ======================  ======================
die (um)                    3,060.0 x 2,169.7       2,840.6 x 2,147.0
die area (mm2)              6.64                    6.10 (goal 6.15)
slice (um)                  1,260 x 1,039.5         1,260 x 1,047.06
slice area (mm2)            1.310                   1.319 (goal 1.34)
aspect                      1.41                    1.32
top utilization, placed     0.227                   0.524
spine                       480 um                  260.6 um
==========================  ======================  ======================

6 Drop at the spine
===================

The first whole sign-off run of the top on this floorplan (straps of 6 um
on TopMetal2, the spine's TopMetal1 straps alternating every 75.6 um) passed
every check but the figure record, with the drop close to the top's share::

   drop/VDD  0.96092 % (at most 1), 11.5 mV at input70 (114.69, 14.952)
   drop/VSS  0.99567 % (at most 1), 11.9 mV at _09165__tree_0_54 (1430.76, 646.757)

A map of the VSS drop in 100 x 200 um tiles showed 7 to 9 mV along the south
channel, about 10 mV at the slices' pins and 10 to 11.7 mV all along the
spine, highest beside the table. Most of it builds up along the TopMetal2
straps that carry the slices' current from the edge bars to the middle; the
rails beside the table add about 1 mV, since the nearest VSS strap stood
97 um away. The changes below were each judged by sign-off's drop check alone
(``--only ir``) on the routed top.

=================================================  ==========  ==========
Grid                                               VDD         VSS
=================================================  ==========  ==========
TopMetal2 6 um, TopMetal1 alternating              0.961%      0.996%
TopMetal2 6 um, TopMetal1 in pairs beside table    0.897%      0.979%
TopMetal2 10 um, TopMetal1 in pairs beside table   0.671%      0.724%
=================================================  ==========  ==========

The pairs (VDD and VSS 37.8 um apart every 151.2 um, one pair in the middle
of the strip beside the table) keep the via stacks as few as before. The
wider TopMetal2 straps take 20 um of every 60 um of that layer over the
block, which the integration notes give to the chip.

7 Open
======

Global routing leaves 17 gcell edges over capacity, each by one track, on
Metal2 and Metal4 at the ends of the pin regions and beside the table's top,
and detailed routing clears them with no violation. The margin there is
thin. Widening the spine would clear them, but its utilization after
placement would then fall under 0.49.
