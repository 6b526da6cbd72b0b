..
   ----------------------------------------------------------------------------
   drift-distinguishing-cases.rst : drift cases that tell release 1.1 apart
   ----------------------------------------------------------------------------

=======================================
Drift cases that tell release 1.1 apart
=======================================

1 Cases
=======

Release 1.1 started the slice's drift fraction at 0, and later releases
start it at the fraction ``F = (Delta * drift) mod 2^32`` that the phase
advance drops (the interface description, sections 5.2 and 6.2). The
interface description, section 4.6, named positive drift with ``F`` near
2^32 as the only case in which releases 1.1 and 1.2 reported differently. The
design review's finding E9 shows that release 1.1 is also one column late
for small negative drift whenever ``F`` exceeds ``c * W * |drift|`` over the
window, and for positive drift only when ``2^32 - F`` lies below
``c * W * drift`` early in the window. Two cases in the style of
``drift_far_start`` cover both, each with one window on its own slice and a
satellite of the window's drift in column 9, row 1.

The code offsets ``K(c)`` of both releases are listed below for each case.

======================== ====== =============== ============== =================== ==================
Case                     Drift  ``Delta``       ``F``          ``K(c)``, 1.2 on    ``K(c)``, 1.1
======================== ====== =============== ============== =================== ==================
``drift_small_negative`` -5     429,496,729     2^31 + 3       0 on all 156 chunks -1 from chunk 1
``drift_early_carry``    +5     858,993,259     2^32 - 1001    1 from chunk 5      0 on all 137 chunks
======================== ====== =============== ============== =================== ==================

``Delta`` must stay below 2^31, and no such ``Delta`` gives exactly
``F = 2^31`` with a drift of -5 or ``F = 2^32 - 1000`` with +5. The cases
take the nearest values that do (reference model cases, section 1).
``make model-expected`` wrote the two new expectations, and every other one
stayed as it was. ``make model`` then passed all ten cases.

2 Runs
======

The bench was built as the Makefile's ``width%`` target builds it, at the
built width of 48, once from the working tree and once from release 1.1
(commit ``2688ff3``) with the new testbench, model and cases copied over it.
Each case ran alone after the drift run's own windows, with seed 1::

   acq_tb +test=drift +case=drift_small_negative +seed=1
   acq_tb +test=drift +case=drift_early_carry +seed=1

On release 1.1 both failed on the peak column, on the committed beats and on
the live model::

   1094153.5 ns entry 13 slice 1: best 220129 at 26, second 187972 at 10, overflow 0; model 224597 at 25, 191647 at 9
   1094153.5 ns check failed: case drift_small_negative window 0: best peak at column 10 row 1, satellite at column 9 row 1
   FIGURE peak_column_error 1
   1094153.5 ns 15 of 461 checks failed, run drift seed 1
   BENCH FAIL

   1049595.2 ns entry 14 slice 3: best 234121 at 26, second 197826 at 10, overflow 0; model 237533 at 25, 200074 at 9
   1049595.2 ns check failed: case drift_early_carry window 0: best peak at column 10 row 1, satellite at column 9 row 1
   FIGURE peak_column_error 1
   1049595.2 ns 15 of 461 checks failed, run drift seed 1
   BENCH FAIL

On release 1.3's RTL both passed::

   1094153.5 ns case drift_small_negative window 0: drift -5, satellite at column 9 row 1, best peak at column 9 row 1
   1094153.5 ns 461 checks, run drift seed 1
   BENCH PASS

   1049595.2 ns case drift_early_carry window 0: drift 5, satellite at column 9 row 1, best peak at column 9 row 1
   1049595.2 ns 461 checks, run drift seed 1
   BENCH PASS

The figures of the two windows are listed below.

======================== ============ ========= =========== ================= ======
Case                     RTL          Best slot Best column Peak column error Run
======================== ============ ========= =========== ================= ======
``drift_small_negative`` release 1.1  26        10          1                 fail
``drift_small_negative`` release 1.3  25        9           0                 pass
``drift_early_carry``    release 1.1  26        10          1                 fail
``drift_early_carry``    release 1.3  25        9           0                 pass
======================== ============ ========= =========== ================= ======

On release 1.1 the run's own window of drift -900000 was also one column
late, so the run's figure of 1 covers that window as well. The check line of
each case names its own window.

3 Bench
=======

Both cases joined the drift run, since sign-off accepts at most twelve runs,
and the run's peak column error now counts ten windows. The machine was
shared with layout runs throughout, so a time varies by about a third from
run to run. The times of the drift run are listed below.

================================================= ======================= ==========
Build and runs                                    Drift run               Time
================================================= ======================= ==========
``width%``-style build (no optimization)          three drift cases       34.0 s
``width%``-style build (no optimization)          five drift cases        41.4 s
sign-off bench build, least of six runs           three drift cases       3.1 s
sign-off bench build, least of six runs           five drift cases        4.0 s
================================================= ======================= ==========

``signoff run signoff/acq_top.toml --only lock,design,bench`` and the same
run on the slice's configuration passed all twelve runs with
``bench_peak_column_error=0`` every time. The first two top runs and the
first slice run were made before the reset checks drew their clock phase
from a shared function, which changed only the random draws of the resets
run. The sum of the run times, which sign-off holds to 40 s, is listed
below, with a run on a clean checkout of commit ``a7d97a0`` (without these
changes) started just before the fourth top run.

============================== ================ ============================
Sign-off run                   Runs took        Note
============================== ================ ============================
top, first                     42 s             over 40 s, slows gate
                                                simulation and mutants
top, second                    38.0 s
top, third                     44 s             the same note
top, ``a7d97a0``               39.6 s
top, fourth                    30.3 s
slice, first                   33.8 s
slice, second                  41 s             the same note
============================== ================ ============================

Summed over the least time of each run in six paired passes of both bench
builds, the bench took 31.4 s before the two cases and the reset checks and
33.2 s after them.

4 Not checked
=============

Only seed 1 was run. The cases' samples do not depend on the seed, but the
clock phases and the run's own windows do. A drift of +5 with ``F`` far from
2^32, where both releases agree, has no case.
