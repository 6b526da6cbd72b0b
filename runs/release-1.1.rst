..
   ----------------------------------------------------------------------------
   release-1.1.rst : the clean-checkout run of release 1.1
   ----------------------------------------------------------------------------

=========================
Release 1.1 sign-off run
=========================

1 Run
=====

Release 1.1 is commit ``2688ff3`` (tag ``release-1.1``). It was cloned into
an empty folder, and ``make signoff`` rebuilt both levels from RTL to GDS,
ECO rounds included, ran the sign-off command on each level and then the
project's own checks. It took 52 min 15 s on 8 threads. ``signoff run
--release`` then ran on each level of the same build, and ``make handoff``
built the hand-off views from it. CI ran from another fresh clone of the
same commit, with an empty HOME, at the same time as ``make signoff``.

========================================  ======================================
Step                                      Result
========================================  ======================================
sign-off of ``acq_slice``                 SIGNOFF PASS, 29 passed, record
                                          included
sign-off of ``acq_top``                   SIGNOFF PASS, 30 passed, record
                                          included
own checks                                all pass (make exit 0)
``signoff run --release``, slice          SIGNOFF PASS, 29 passed
``signoff run --release``, top            SIGNOFF PASS, 30 passed
``make handoff``                          views of both levels; drop report
                                          PASS at both; constraints free of the
                                          sign-off installation
CI (``.ci/run``, ``make test``)           passed in 18 min 23 s
========================================  ======================================

The lock check reads N/A in a clean checkout, which has no lock folder
beside it; in the working tree ``signoff lock`` gives LOCK PASS. The top's
figures equal those that the whole run with ``--record`` wrote to
``runs/signoff.csv`` (commit ``2688ff3``), and the slice's those of release
1.0's run of the same slice layout, so the record check passed at both
levels.

2 Figures
=========

==========================================  ==================  ==================
Figure                                      acq_slice           acq_top
==========================================  ==================  ==================
setup WNS, slow, func (sign-off)            +0.810 ns           +0.875 ns
hold WNS, slow and fast (sign-off)          +0.088 ns           +0.092 ns
static drop VDD / VSS (limit)               0.110% / 0.091%     0.688% / 0.730%
                                            (0.6%)              (1.0%)
power at the workload                       49.66 mW            219.80 mW
electromigration, worst use (limit 56%)     7.5% (TopVia1)      22.0% (TopMetal2)
die area (goal)                             1.319 mm2 (1.34)    6.099 mm2 (6.15)
mutants, all / control                      27 of 30, 17 of 20  26 of 30, 16 of 20
DRC, LVS                                    clean               clean
==========================================  ==================  ==================

Flat timing of the top with its four slices, on sign-off's parasitics, one
corner a session:

==========  ==========  ==========  ==========================  ==========================
Corner      setup WNS   hold WNS    clk_core insertion (ns)     clk_apb insertion (ns)
==========  ==========  ==========  ==========================  ==========================
slow        +0.559 ns   +0.248 ns   2.111 to 2.360              1.242 to 1.255
typical     +2.055 ns   +0.148 ns   1.378 to 1.572              0.849 to 0.858
fast        +2.722 ns   +0.076 ns   0.957 to 1.116              0.615 to 0.622
==========  ==========  ==========  ==========================  ==========================

The APB ports, with their budgets held at the ``clk_apb`` pin as well as
against the registers' mean arrival, have this worst slack in the same run:

==========  ====================  ====================  ====================  ====================
Corner      input setup (ns)      input hold (ns)       output setup (ns)     output hold (ns)
==========  ====================  ====================  ====================  ====================
slow        +9.699                +1.357                +10.790               +0.431
typical     +11.096               +0.758                +11.679               +0.237
fast        +11.843               +0.428                +12.191               +0.129
==========  ====================  ====================  ====================  ====================

Scan shift passed through all 20 chains (chain 19 on ``clk_apb``, 89
flops), the four-state reset simulation and the reset-domain check passed,
the strict antenna check of the top's layout found no marker, and the
floorplan check passed at both levels with ``clk_apb`` at the southwest
corner. Excerpts of the reports are in ``runs/signoff/acq_slice.txt``,
``runs/signoff/acq_top.txt`` and ``runs/signoff/own-checks.txt``.

3 Release bars
==============

``signoff run --release`` on each level of the clean checkout's build, with
its own output folder, gave SIGNOFF PASS at both levels (29 checks passed at
the slice, 30 at the top), with the same figures as the whole runs. Nothing
was open: ``signoff/pending`` lists no item::

   SIGNOFF PASS acq_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS acq_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The hand-off parasitics hold 13,903 nets at the top (247.2, 220.7 and
194.2 pF at slow, typical and fast) and 23,127 in the slice (188.5, 168.3
and 148.1 pF). The hand-off constraints of the top hold the APB budgets'
mean arrival as the flow's session without parasitics gave it (0.654 ns at
the slow corner), about 0.6 ns less than sign-off's extracted tree; this is
listed as a known weakness.

4 Not checked
=============

Sign-off's DRC did not check metal density, and the layout has no fill.
Scan capture is not simulated. Crosstalk between the three clock trunks in
the south channel is not analysed. The other known weaknesses are listed in
the README.
