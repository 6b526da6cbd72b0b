..
   ----------------------------------------------------------------------------
   slice-width-choice.rst : correlator width chosen from the cell count
   ----------------------------------------------------------------------------

====================================
Correlator width from the cell count
====================================

1 Cause
=======

The slice was planned at 16,000 cells with a correlator width of 64, and any
width from 48 to 64 is accepted. The first synthesis at 64 gave 21,446
cells, a third over the plan, and the width had been left at 64 without a
record of the other widths.

2 Run
=====

``make width-study`` synthesizes the slice at five widths with the flow's
own script and constraints and counts the cells in each netlist::

   width-study: W = 48  18819 cells  4 macros
   width-study: W = 52  19854 cells  4 macros
   width-study: W = 56  20295 cells  4 macros
   width-study: W = 60  20985 cells  4 macros
   width-study: W = 64  21446 cells  4 macros

The adder trees, wipe-off lanes and carrier lanes scale with the width. The
rest of the slice (grids, slot sequencer, replica and code reads, BIST,
window interface) does not, which is why even the narrowest width stays well
over the plan.

3 Choice
========

``CORR_WIDTH`` is set to 48, the accepted width nearest the planned count.
At 48 the slice is still 2,819 cells (18%) over the plan. That is stated in
the specification and the README, and no function was cut to reach the plan.

The real-time limit scales with the width, to 261 slots a slice, and the
testbench's workload holds 1,044 hypotheses in real time with the four slices
against the 1,037 required at 48. That is 21.75 per sample of width, the
same as at 64. The testbench also runs its symbol, smoke and workload cases
at 53 and 64 (``make widths``).

With fewer cells the slice's core at 52% is smaller. At the old width of
1,320 um it would be 990 um high, and the top's aspect would be 1.54, over
the 1.5 limit. The slice is therefore 1,260 um wide, which makes it 1,039.5 um
high and the die 3,060 by 2,169.7 um, an aspect of 1.41. The taps moved to
keep their pairs near 1/6, 1/2 and 5/6 of the die's height.

=========================== ================= =================
Figure                      W = 64            W = 48
=========================== ================= =================
slice cells                 21,446            18,819
slice registers             4,114             3,583
slice outline (um)          1,320 x 1,073.5   1,260 x 1,039.5
die (um)                    3,180 x 2,237.8   3,060 x 2,169.7
top aspect                  1.42              1.41
slice setup slack, routed   +0.749 ns         +0.837 ns
top setup slack, routed     +0.737 ns         +1.411 ns
hypotheses in real time     1,392             1,044
=========================== ================= =================

The routed slacks are the flow's own at its last stage (slow corner); the
sign-off figures are in the run record ``signoff-clean-checkout``.
