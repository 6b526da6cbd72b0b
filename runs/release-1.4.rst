..
   ----------------------------------------------------------------------------
   release-1.4.rst : the clean-checkout runs of release 1.4
   ----------------------------------------------------------------------------

=========================
Release 1.4 sign-off runs
=========================

1 Runs
======

Commit ``bad522e`` was cloned into an empty folder, and
``make signoff SIGNOFF_ARGS=--record JOBS=10`` rebuilt release 1.3's levels
from RTL to GDS and signed them off. It then built the ECO, and the slice's
ECO run failed its power check: the testbench's overrun edge test had its
own slice, which stood idle in the workload run from which the slice's
sign-off takes the slice's power ("no clock of the mode func runs in the
workload"). Commit ``b6e84df`` lists the test's file for the top's bench
alone, and the same checkout, brought to that commit, ran
``make signoff-eco own-checks eco-own-checks SIGNOFF_ARGS=--record
JOBS=14``. The commits in between change the tools' documents and the
regression mode of the testbench, which no sign-off run executes. The
results are listed below.

============================================= ==========================================
Step                                          Result
============================================= ==========================================
sign-off of ``acq_slice``, ``--record``       SIGNOFF PASS, 28 passed (``bad522e``)
sign-off of ``acq_top``, ``--record``         SIGNOFF PASS, 29 passed (``bad522e``)
ECO rounds and equivalence                    both levels: no cell changed, 0 router
                                              violations, each edited netlist equal to
                                              the patched RTL
sign-off of ``acq_slice_eco``, ``--record``   SIGNOFF PASS, 29 passed
sign-off of ``acq_top_eco``, ``--record``     SIGNOFF PASS, 30 passed, goal
                                              ``bench_overrun_edge_faults`` = 0 and
                                              levels included
own checks of releases 1.3 and 1.4            all pass (make exit 0, 66 min 45 s with
                                              both ECO sign-off runs)
``acq_slice_eco``, ``--release``              SIGNOFF PASS, 30 passed, record included
``acq_top_eco``, ``--release``                SIGNOFF PASS, 31 passed, record and levels
                                              included
``make handoff``                              release 1.4's views in 53 s: drop report
                                              PASS at both levels, 18 constraint files,
                                              SPEF slow > typ > fast; the slice's GDS is
                                              the ECO's
CI, fresh clone of ``b6e84df``, empty HOME    passed in 30 min 26 s on 4 threads, beside
                                              the sign-off runs
============================================= ==========================================

2 Figures
=========

Release 1.4's sign-off runs gave release 1.3's figures, as the table below
shows for the main ones. Both come from the same checkout.

=================================== ==================== ====================
Figure                              Release 1.3          Release 1.4
=================================== ==================== ====================
Setup slack, slow, slice / top      +0.7332 / +1.0552 ns +0.7332 / +1.0552 ns
Hold slack, fast, slice / top       +0.0938 / +0.1014 ns +0.0938 / +0.1014 ns
Drop VDD / VSS, slice               0.0865% / 0.0791%    0.0865% / 0.0791%
Drop VDD / VSS, top                 0.7375% / 0.7214%    0.7375% / 0.7214%
Power, slice / top                  49.986 / 221.116 mW  49.987 / 221.117 mW
Wire length, slice                  1,187,923 um         1,188,153 um
Wire length, top                    1,270,543.8 um       1,270,544.1 um
Mutants caught, slice               27 of 30, 17 of 20   27 of 30, 17 of 20
Mutants caught, top                 26 of 30, 16 of 20   26 of 30, 16 of 20
Bench runs in all (loaded machine)  50.5 s / 45.6 s      34.7 s / 46.0 s
Flat setup slow / hold fast         +0.707 / +0.087 ns   +0.707 / +0.087 ns
Supply electromigration, worst use  22.1%                22.1%
=================================== ==================== ====================

No mutant survived in the changed logic of either level. The slice's six
survivors lie in the memory wrappers, the window interface's BIST idle, the
replica, the BIST and the carrier NCO; the top's eight are the mutants that
survive in release 1.3, one of them a line lower in the slot sequencer,
which the patch lengthened by a line.

3 Not run or not met
====================

- An unloaded CI run of release 1.4: the 30 min 26 s were measured beside
  a sign-off run and the own checks, over the 25 minutes that CI must stay
  under, so that bound is not shown here (section 4 has a later run).
- A ``make signoff`` run of release 1.4 in one piece: it was split by the
  fix of commit ``b6e84df`` as section 1 describes (section 4 has one).
- The sign-off bench's runs took 35 to 51 s together in these runs, over
  the 40 s budget; section 5 has the run of the shorter bench, under it
  (``runs/bench-time.rst``).
- The overrun edge test is not in the slice's sign-off bench (section 1),
  so the slice's gate-level check did not run it on the edited slice
  netlist.

4 The release in one command
============================

Commit ``133755e`` shortens the testbench's longest waits (start phases,
``runs/bench-time.rst``) and builds the width benches as sign-off does; the
RTL, the scripts, the layouts and the views are those of ``89cfb3d``.
Commit ``efadaf5`` then runs CI's sign-off function check beside the other
tests and builds the width benches at ``-O0`` again; ``make signoff`` uses
neither. Commit ``133755e`` was cloned into an empty folder, and one
command, ``make signoff SIGNOFF_ARGS=--release JOBS=10``, rebuilt release 1.3's
levels from RTL, the ECO on them, signed off all four configurations under
the release bars and ran every own check of both releases, in 1 h 44 min 24 s
(runs of 25 December 2026).

============================================= ==========================================
Step                                          Result
============================================= ==========================================
``acq_slice``, ``--release``                  SIGNOFF PASS, 29 passed, record included
``acq_top``, ``--release``                    SIGNOFF PASS, 30 passed, record and levels
                                              included
ECO rounds and equivalence                    no cell added, removed, moved or resized;
                                              7 / 3 nets rerouted, 0 router violations;
                                              each edited netlist equal to the patched
                                              RTL
``acq_slice_eco``, ``--release``              SIGNOFF PASS, 30 passed, record included
``acq_top_eco``, ``--release``                SIGNOFF PASS, 31 passed, goal
                                              ``bench_overrun_edge_faults`` = 0, record
                                              and levels included
own checks of releases 1.3 and 1.4            all pass (make exit 0)
Bench runs in all, slice / top                42.9 s / 45.7 s; ECO 37.7 s / 46.2 s
``make handoff``                              release 1.4's views in 55 s, drop report
                                              PASS at both levels; the slice's GDS is the
                                              ECO's
CI, fresh clone, empty HOME, 4 threads,       passed in 28 min 35 s at ``133755e``, every
machine otherwise idle                        test one after another; passed in 17 min
                                              37 s at ``efadaf5``, the sign-off function
                                              check beside the others
============================================= ==========================================

The figures equal the recorded ones within the record check's 2% (every
configuration's record check passed), and the mutant survivors are those
of the recorded runs at both levels.

5 The release with the shorter bench
====================================

Commit ``229ec94`` changes the testbench alone: the ``full_code`` run's own
window runs beside the ``full_code`` case, the case starts near a period's
end, the overrun window is shorter, and the ``symbols`` run's windows run
side by side (``runs/bench-time.rst``, section 6). The RTL, scripts, layouts
and views are those of ``133755e``. Commit ``229ec94`` was cloned into an
empty folder, and one command, ``make signoff SIGNOFF_ARGS=--release`` at
the Makefile's 8 jobs, rebuilt release 1.3's levels from RTL, the ECO on
them, signed off all four configurations under the release bars and ran
every own check of both releases, in 1 h 57 min 17 s (runs of 25 December
2026; excerpt in ``runs/signoff/release-run-229ec94.txt``).

============================================= ==========================================
Step                                          Result
============================================= ==========================================
``acq_slice``, ``--release``                  SIGNOFF PASS, 29 passed, record included
``acq_top``, ``--release``                    SIGNOFF PASS, 30 passed, record and levels
                                              included
ECO rounds and equivalence                    no cell added, removed, moved or resized;
                                              7 / 3 nets rerouted, 0 router violations;
                                              each edited netlist equal to the patched
                                              RTL
``acq_slice_eco``, ``--release``              SIGNOFF PASS, 30 passed, record included
``acq_top_eco``, ``--release``                SIGNOFF PASS, 31 passed, goal
                                              ``bench_overrun_edge_faults`` = 0, record
                                              and levels included
own checks of releases 1.3 and 1.4            the same verdict lines as section 4, all
                                              PASS; make printed no error
Bench runs in all, slice / top                28.4 s / 32.6 s; ECO 37.1 s / 37.6 s, each
                                              under 40 s (section 4: 42.9 / 45.7 / 37.7
                                              / 46.2 s)
``make handoff``                              release 1.4's views in 50 s, drop report
                                              PASS at both levels; the slice's GDS is the
                                              ECO's
CI, fresh clone, empty HOME, 4 threads,       passed in 19 min 5 s at ``229ec94``
machine otherwise idle
============================================= ==========================================

Every configuration's record check passed, so the figures equal the
recorded ones within 2%, and ``runs/signoff.csv`` was not renewed. The
bench's sums are wall times: 23.1 s for the same runs one after another on
the idle machine, and up to 37.6 s here, where sign-off ran them beside its
other checks (``runs/bench-time.rst``, section 7).
