..
   ----------------------------------------------------------------------------
   release-1.2.rst : the clean-checkout run of release 1.2
   ----------------------------------------------------------------------------

=========================
Release 1.2 sign-off run
=========================

1 Run
=====

Release 1.2 is commit ``0cb0ffe`` (tag ``release-1.2``). It was cloned into
an empty folder, and ``make signoff`` rebuilt release 1.1's two levels from
RTL to GDS, ran the functional ECO on them from the patches and scripts in
``eco/``, ran the sign-off command on all four configurations and the
project's own checks on both releases' layouts. It took 77 min 54 s on 11 threads,
beside a CI run on 4. ``make handoff`` then built release 1.2's views from
the same build. CI ran from another fresh clone of the same commit, with an
empty HOME.

========================================  ======================================
Step                                      Result
========================================  ======================================
sign-off of ``acq_slice`` (release 1.1)   SIGNOFF PASS, 29 passed, record
                                          included
sign-off of ``acq_top`` (release 1.1)     SIGNOFF PASS, 30 passed, record
                                          included
sign-off of ``acq_slice_eco``             SIGNOFF PASS, 30 passed (frozen and
                                          peak column goal included), record
                                          included
sign-off of ``acq_top_eco``               SIGNOFF PASS, 31 passed (frozen, levels
                                          and peak column goal included), record
                                          included
own checks, both releases                 all pass (make exit 0)
``make handoff``                          release 1.2's views of both levels;
                                          drop report PASS at both; constraints
                                          free of the sign-off installation
CI (``.ci/run``, ``make test``)           passed in 26 min 48 s
========================================  ======================================

The lock check reads N/A in a clean checkout, which has no lock folder
beside it; in the working tree ``signoff lock`` gives LOCK PASS.
The figures of all four configurations equal those that the whole runs with
``--record`` wrote to ``runs/signoff.csv``, so the record check passed on
each.

2 Figures
=========

==========================================  ==================  ==================
Figure                                      acq_slice_eco       acq_top_eco
==========================================  ==================  ==================
setup WNS, slow, func (sign-off)            +0.810 ns           +0.714 ns
hold WNS, slow and fast (sign-off)          +0.089 ns           +0.092 ns
static drop VDD / VSS (limit)               0.110% / 0.091%     0.689% / 0.730%
                                            (0.6%)              (1.0%)
electromigration, worst use (limit 56%)     7.5% (TopVia1)      22.0% (TopMetal2)
peak column error (goal 0)                  0                   0
cells added / moved / removed / resized     76 / 0 / 0 / 0      37 / 0 / 0 / 0
mutants, all / control                      27 of 30, 17 of 20  26 of 30, 16 of 20
DRC, LVS                                    clean               clean
==========================================  ==================  ==================

Flat timing of the changed top with its four changed slices passed at every
corner (setup +0.484, +2.059 and +2.718 ns, hold +0.248, +0.148 and
+0.076 ns at slow, typical and fast; ``clk_core`` insertion 2.115 to
2.407 ns at slow with 0.292 ns of skew; ``clk_apb`` insertion 1.242 to
1.255 ns). Scan shift passed through all 20 chains (chain 3 of each slice
928 flops), and the four-state reset, reset-domain, electromigration and
strict antenna checks passed. Release 1.1's levels in the same run gave the
figures of its own record. The hand-off parasitics hold 13,940 nets at the
top (253.4, 226.2 and 199.1 pF) and 23,203 in the slice (192.3, 171.7 and
151.1 pF). Excerpts of the ECO's reports are in
``runs/signoff/acq_slice_eco.txt``, ``runs/signoff/acq_top_eco.txt`` and
``runs/signoff/own-checks-eco.txt``; the ECO's figures before and after are
in the run record ``drift-eco``.

3 Not checked
=============

``signoff run --release`` was not run on release 1.2. Sign-off's DRC did
not check metal density, and the layout has no fill. Scan capture is not
simulated. The other known weaknesses are listed in the README.
