..
   ----------------------------------------------------------------------------
   drift-eco.rst : functional ECO of the drift fraction, release 1.2
   ----------------------------------------------------------------------------

==========================================
Functional ECO of the drift fraction
==========================================

1 Cause
=======

The slice's drift fraction started at 0 at every window, so the fraction of
a sample that the scheduler's floor dropped at the window's start was lost,
and with negative drift the replica ran one sample behind the sampled code on
nearly every chunk (specification 3.6). The fix passes the whole fraction in
beat 5 bits 63:32 and starts the slice's fraction at it, as a functional ECO
on release 1.1's routed levels (specification 9).

2 Peak column before and after
==============================

The testbench's drift run compares each window's best peak with the
satellite's true column, taken from the case's own signal definition, over
seven windows of negative, zero and positive drift. The same bench, with the
patched model and cases, was run once through sign-off's bench on release
1.1's RTL, and then on the patched RTL in the ECO's whole sign-off runs:

==============================  =======================  =======================
Window                          release 1.1, best peak   release 1.2, best peak
==============================  =======================  =======================
drift run, +900000              column 8 (true 8)        column 8
drift run, 0                    column 8 (true 8)        column 8
drift run, -900000              column 9 (true 8)        column 8
``drift`` case, +900000         column 8 (true 8)        column 8
``drift_negative``, -900000     column 9 (true 8)        column 8
``drift_negative``, 0           column 5 (true 5)        column 5
``drift_negative``, +650000     column 12 (true 11)      column 11
FIGURE peak_column_error        1 (BENCH FAIL)           0 (BENCH PASS)
==============================  =======================  =======================

On release 1.1's RTL the run failed, as it must, on the three peaks off by
one column and on the patched model's expected beats; the positive window of
``drift_negative`` was off too, because its dropped fraction is 0.82 of a
sample. The ``drift`` case's positive window landed on its column since its
dropped fraction is only 0.04.

3 ECO figures
=============

Sign-off's frozen check compares each changed level with release 1.1's
routed layout. No standing cell was moved, removed or resized, and the
ports, pins, pin order, outline and clock tree stayed, but for the new flops
and leaf buffers that the slice's configuration lists.

==========================  =============  =============
Figure                      acq_slice      acq_top
==========================  =============  =============
cells added                 76             37
cells removed               0              0
cells resized               0              0
cells moved                 0              0
nets rerouted               195            189
router violations           0              0
==========================  =============  =============

The slice's 76 cells are 32 scan flops, 4 leaf buffers, 4 tie cells,
4 start-condition gates and 32 AND-OR cells; the top's 37 are one load gate,
4 buffers and 32 AND-OR cells. Chain 3 of each slice grows from 896 to 928
flops.

4 Before and after
==================

Before is release 1.1's whole sign-off runs, after the ECO's whole runs
with ``--record`` on the same build; flat timing and electromigration are
the project's own checks on each.

==========================================  ====================  ====================
Figure                                      release 1.1           release 1.2
==========================================  ====================  ====================
slice setup / hold WNS (sign-off)           +0.810 / +0.088 ns    +0.810 / +0.089 ns
top setup / hold WNS (sign-off)             +0.875 / +0.092 ns    +0.714 / +0.092 ns
flat setup / hold WNS                       +0.559 / +0.076 ns    +0.484 / +0.076 ns
clk_core insertion, slow (flat)             2.111 to 2.360 ns     2.115 to 2.407 ns
clk_core skew, slow / fast (flat)           0.249 / 0.159 ns      0.292 / 0.178 ns
slice drop VDD / VSS                        0.110% / 0.091%       0.110% / 0.091%
top drop VDD / VSS                          0.688% / 0.730%       0.689% / 0.730%
electromigration, worst use                 22.0% (TopMetal2)     22.0% (TopMetal2)
power, slice / top                          49.66 / 219.80 mW     49.67 / 219.83 mW
mutants, slice                              27 of 30, 17 of 20    27 of 30, 17 of 20
mutants, top                                26 of 30, 16 of 20    26 of 30, 16 of 20
synthesized cells, slice / top              18,819 / 10,883       18,862 / 10,878
==========================================  ====================  ====================

The top's setup fell by 0.16 ns on the path from a slice's ``win_ready``
through the command register's hold select to bit 63, which the ECO's load
gate, buffer and AND-OR cell lengthen; the path keeps +0.714 ns. No timing
repair ran in the round, so no standing cell changed for it. Every other
check of both configurations passed, the peak column goal included, and no
surviving mutant lies in the changed logic. The scan shift simulation
passed through all 20 chains, the four-state reset check on the patched RTL
and the reset-domain check on its netlists passed, and the strict antenna
check of the changed top found no marker.

5 Not checked
=============

No case targets a drift of a few units with ``Delta`` near 2^31, where the
first version of the fix failed (design review D1); the whole-fraction rule
is exact there by construction and by the equivalence proofs. The
testbench's figure counts only windows whose drift equals the satellite's.
