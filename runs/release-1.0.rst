..
   ----------------------------------------------------------------------------
   release-1.0.rst : the clean-checkout run of release 1.0
   ----------------------------------------------------------------------------

=========================
Release 1.0 sign-off run
=========================

1 Run
=====

Release 1.0 is commit ``36e2566`` (tag ``release-1.0``). It was cloned into
an empty folder, and ``make signoff`` rebuilt both levels from RTL to GDS,
ECO rounds included, ran the sign-off command on each level and then the
project's own checks. It took 45 min 34 s on 8 threads. ``make handoff``
then built the hand-off views from that run, and ``signoff run --release``
was run on each level of the same build. CI ran from another fresh clone
of the same commit, with an empty HOME, at the same time.

========================================  ======================================
Step                                      Result
========================================  ======================================
sign-off of ``acq_slice``                 SIGNOFF PASS, 29 passed, record
                                          included
sign-off of ``acq_top``                   SIGNOFF PASS, 30 passed, record
                                          included
own checks                                all pass (make exit 0)
``make handoff``                          views of both levels; drop report
                                          PASS at both; constraints free of the
                                          sign-off installation
``signoff run --release``, slice          SIGNOFF PASS, 29 passed
``signoff run --release``, top            SIGNOFF PASS, 30 passed
CI (``.ci/run``, ``make test``)           passed in 15 min 52 s
========================================  ======================================

The lock check reads N/A in a clean checkout, which has no lock folder
beside it; in the working tree ``signoff lock`` gives LOCK PASS. The
figures of both levels equal those that the whole runs with ``--record`` on
the same layout wrote to ``runs/signoff.csv`` (commit ``0dcbf00``), so the
record check passed at both levels.

2 Figures
=========

==========================================  ==================  ==================
Figure                                      acq_slice           acq_top
==========================================  ==================  ==================
setup WNS, slow, func (sign-off)            +0.810 ns           +0.792 ns
hold WNS, slow and fast (sign-off)          +0.088 ns           +0.106 ns
static drop VDD / VSS (limit)               0.110% / 0.091%     0.671% / 0.724%
                                            (0.6%)              (1.0%)
power at the workload                       49.66 mW            219.76 mW
electromigration, worst use (limit 56%)     7.5% (TopVia1)      22.0% (TopMetal2)
die area (goal)                             1.319 mm2 (1.34)    6.099 mm2 (6.15)
utilization after global placement          0.539               0.524
mutants, all / control                      27 of 30, 17 of 20  26 of 30, 16 of 20
line / branch coverage                      99.3% / 99.1%       99.6% / 99.0%
DRC, LVS                                    clean               clean
==========================================  ==================  ==================

Flat timing of the top with its four slices, on sign-off's parasitics, one
corner a session:

==========  ==========  ==========  ==========================  ==========
Corner      setup WNS   hold WNS    clk_core insertion (ns)     skew
==========  ==========  ==========  ==========================  ==========
slow        +0.679 ns   +0.238 ns   2.120 to 2.435              0.315 ns
typical     +2.118 ns   +0.146 ns   1.376 to 1.610              0.234 ns
fast        +2.768 ns   +0.076 ns   0.953 to 1.132              0.178 ns
==========  ==========  ==========  ==========================  ==========

Scan shift passed through all 20 chains (895 and 896 flops in the slices,
970, 971, 50 and 89 at the top), the four-state reset simulation and the
reset-domain check passed, and the strict antenna check of the top's layout
found no marker. The hand-off parasitics hold 13,963 nets at the top
(241.9, 216.0 and 190.1 pF at slow, typical and fast) and 23,127 in the
slice (188.5, 168.3 and 148.1 pF).

Excerpts of the reports are in ``runs/signoff/acq_slice.txt``,
``runs/signoff/acq_top.txt`` and ``runs/signoff/own-checks.txt``.

3 Release bars
==============

``signoff run --release`` on each level of the clean checkout's build, with
its own output folder, gave SIGNOFF PASS at both levels (29 checks passed at
the slice, 30 at the top), with the same figures as the whole runs. Nothing
was open: ``signoff/pending`` lists no item. The release run passes over
only what a clean checkout cannot hold (the lock folder) and what the
configuration does not use (frozen, rebuilt and fault entries)::

   SIGNOFF PASS acq_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS acq_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

4 Not checked
=============

Sign-off's DRC did not check metal density, and the layout has no fill.
Scan capture is not simulated. The weak-signal model case runs in
``make long-cases``, which CI runs, and not in sign-off's bench. The other
known weaknesses are listed in the README.
