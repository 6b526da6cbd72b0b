..
   ----------------------------------------------------------------------------
   release-1.3.rst : the clean-checkout run of release 1.3
   ----------------------------------------------------------------------------

=========================
Release 1.3 sign-off run
=========================

1 Run
=====

Release 1.3 is commit ``51cea0b`` (tag ``release-1.3``). It was cloned into
an empty folder, and ``make signoff SIGNOFF_ARGS=--release JOBS=11``
rebuilt both levels from RTL to GDS, ECO round included, ran the sign-off
command on each level with the release bars, and ran the project's own
checks. It took 51 min 52 s beside a CI run on 4 threads. ``make handoff``
then built the views from the same build in 1 min 3 s. CI ran from another
fresh clone of the same commit with an empty HOME.

========================================  ======================================
Step                                      Result
========================================  ======================================
sign-off of ``acq_slice``, ``--release``  SIGNOFF PASS, 29 passed, record
                                          included
sign-off of ``acq_top``, ``--release``    SIGNOFF PASS, 30 passed, record and
                                          levels included
own checks                                all pass (make exit 0)
``make handoff``                          views of both levels; drop report
                                          PASS at both; 18 constraint files,
                                          free of the sign-off installation
CI (``.ci/run``, ``make test``)           passed in 19 min 49 s
========================================  ======================================

A run with ``--release`` applies the release bars, so one run gave both
verdicts that the release needs: ``make signoff`` and ``signoff run
--release`` at each level. The kit's extra DRC rules were not run, as the
sign-off command leaves them out for a release of over 10,000 cells. The
lock check reads N/A in a clean checkout, which has no lock folder beside
it; in the working tree ``signoff lock`` gives LOCK PASS. Every figure
equals that of the whole runs with ``--record`` on the working tree's build
of the same sources, so the record check passed at both levels.

2 Figures
=========

The figures below are those of this run.

==========================================  ==================  ==================
Figure                                      acq_slice           acq_top
==========================================  ==================  ==================
setup WNS, slow, func (sign-off)            +0.733 ns           +1.055 ns
hold WNS (sign-off)                         +0.094 ns           +0.101 ns
static drop VDD / VSS (limit)               0.087% / 0.079%     0.738% / 0.721%
                                            (0.6%)              (1.0%)
electromigration, worst use (limit 56%)     21.1% (Metal1)      22.1% (TopMetal2)
power at the workload                       49.99 mW            221.12 mW
peak column error (goal 0)                  0                   0
mutants, all / control                      27 of 30, 17 of 20  26 of 30, 16 of 20
spare cells (groups)                        420 (30)            448 (32)
DRC, LVS                                    clean               clean
==========================================  ==================  ==================

Flat timing of the top with its four slices passed at every corner (setup
+0.707, +2.260 and +2.888 ns, hold +0.244, +0.146 and +0.087 ns at slow,
typical and fast; ``clk_core`` insertion 2.200 to 2.497 ns at slow with
0.297 ns of skew; ``clk_apb`` insertion 1.149 to 1.157 ns). Scan shift passed
through all 20 chains (903 and 904 flops in a slice chain). The four-state
reset, reset-domain, strict antenna, floorplan, kept-pins, spare-reach,
metal-ties, unclocked-register and hand-off APB checks passed, the last with
every APB port within 0.5 ps of sign-off's slack at slow and fast. Excerpts
are in ``runs/signoff/acq_slice.txt``, ``runs/signoff/acq_top.txt`` and
``runs/signoff/own-checks.txt``.

3 Not checked
=============

Sign-off's DRC did not check metal density, and the layout has no metal
fill. Scan capture is not simulated. The spare cells are untested until a
metal-only change uses them. The other known weaknesses are listed in the
README.
