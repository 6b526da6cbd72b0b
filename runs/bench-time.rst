..
   ----------------------------------------------------------------------------
   bench-time.rst : the sign-off bench's run time
   ----------------------------------------------------------------------------

==========================
The sign-off bench's time
==========================

1 Cause
=======

Sign-off asks that the bench's runs stay under 40 s together, since gate
simulation and the mutants repeat them. In release 1.4's first
clean-checkout runs they took 34.7 to 50.5 s (the sum of the simulator's
wall times over the twelve runs, as each run's log gives it; sign-off's
report gives the same sum as ``rtl_simulation_s``). This record says where
the time goes, what was changed, and what it gave. Commit ``e82d96a`` cut
the simulated time by 7%, commit ``229ec94`` by a further 18% (section 6).

2 Where the time goes
=====================

A profile of the ``symbols`` run (Linux ``perf`` sampling sign-off's
build of the bench at commit ``89cfb3d``) puts about 56% of the time in
the slices' own evaluation, 17% in computing the event triggers and
resuming waiting processes, 10% in the evaluation regions of the top level
(the top's logic and the testbench's static processes), 9.5% in the
testbench's and the reference model's own functions, and the rest in the
simulator's run-time library. The slices' combinational
logic is evaluated at every rising edge of ``clk_core``, busy or idle:
with the run's output time-stamped, the run advanced 0.62 ms of simulated
time per second with all four slices busy, 0.60 ms/s with two and 0.70 ms/s
in a case with one. The wall time therefore follows the simulated time,
about 20 ms for the twelve runs, and the machine's speed, which varied by
up to a factor of 1.5 between repeats of one run on an idle machine
(8.0 to 11.9 s for ``symbols``).

Of the simulated time, 93% lies inside the windows. A window waits from its
start for the end of the code period and then for its data symbol's first
period; with random start phases that wait averaged half a period and half
a symbol. The rest of each run is register traffic and code loading.

3 What was tried
================

=========================================== ============================================
Attempt                                     Result
=========================================== ============================================
Start phases: column 0 near the code        7% less simulated time (table below); every
period's end and the data phase at a        check still made, coverage and mutants
symbol's last period, in the windows that   caught equal to the recorded runs, with the
wait longest                                same survivors; taken (commit ``e82d96a``)
The result waits woken by each recorded     No change: the scheduler's share of the
beat instead of every rising edge of        profile stayed at 9.5% (9.51% and 9.59% in
``clk_core``                                two profiles of ``symbols``); not taken
The per-cycle checks of the held result     A build without them fails, since the same
stream and the port rules                   process records the results; the profile
                                            gives the testbench 9.5% in all; not cut
                                            (they are checks)
=========================================== ============================================

Other cuts would change what the runs test: the rounding case's windows
in ``symbols`` need a symbol of 32 periods (3.2 ms; section 6 shows a
16-period symbol failing), and a case replaces the sample stream, so no
window that needs samples of its own can share its time. Section 6 gives
the second pass, which runs windows side by side where the runs allow it.

4 Simulated time per run
========================

Sign-off's build of the bench, seed 1, the plusargs of ``design.json``,
before (``89cfb3d``) and after (``e82d96a``). The check counts of
``symbols`` fall because its held-stream check counts cycles; every check
site is still reached.

============ ============= ============ ======== =================
Run          Before (us)   After (us)   Change   Checks
============ ============= ============ ======== =================
smoke        574.2         574.2        0%       249 / 249
workload     455.3         455.3        0%       360 / 360
symbols      5,543.3       5,360.3      -3.3%    44,724 / 12,248
saturate     1,273.0       1,256.5      -1.3%    189 / 193
drift        2,979.8       2,979.8      0%       1,129 / 1,129
resets       1,942.6       1,689.3      -13.0%   5,197 / 5,207
mbist        538.6         538.6        0%       372 / 372
two_slices   1,577.7       1,528.6      -3.1%    561 / 583
apb          396.7         396.7        0%       2,855 / 2,855
reject       652.5         652.5        0%       1,127 / 1,127
overrun      1,794.5       1,530.4      -14.7%   175 / 179
full_code    3,925.3       3,200.7      -18.5%   1,426 / 1,426
All          21,653.5      20,162.6     -6.9%
============ ============= ============ ======== =================

5 Wall time
===========

This section gives the runs up to commit ``e82d96a``; section 6 gives
those of commit ``229ec94``.

The sum of the simulator's wall times over the twelve runs, as each run's
log gives it. Sign-off runs its bench beside its other checks, so the
figure follows the machine's load as much as the bench.

================================================================= ============ ======= ======= ========== ========
Run                                                               Commit       Slice   Top     Slice ECO  Top ECO
================================================================= ============ ======= ======= ========== ========
``make signoff --record``, clean checkout, 10 jobs                ``bad522e``  50.5 s  45.6 s
``make signoff-eco ... --record``, 14 jobs                        ``b6e84df``                  34.7 s     46.0 s
``signoff run --release``                                         ``b6e84df``                  37.4 s     44.7 s
``signoff run --only lock,design,bench``, 4 jobs, idle            ``89cfb3d``          40.0 s
function check, 8 jobs, beside other runs                         ``e82d96a``  36.2 s  36.5 s
``make signoff SIGNOFF_ARGS=--release``, clean checkout, 10 jobs  ``133755e``  42.9 s  45.7 s  37.7 s     46.2 s
================================================================= ============ ======= ======= ========== ========

The bench stays over 40 s in sign-off's own runs. The rest of the gap lies
in the windows themselves (section 3), and a shorter window would test less.

6 Second pass
=============

Commit ``229ec94`` runs windows side by side where a run leaves slices idle,
and shortens two waits that no check needs. Every check of the runs is
still made; coverage and the mutant scores were run again on it (below).

=========================================== ============================================
Change                                      Result
=========================================== ============================================
``full_code``: the run's own window runs    -1.04 ms. The window takes the case's code
beside the ``full_code`` case, on the       and secondary codes on a slice other than
case's samples                              the case's, with its grid placed so that
                                            the case's satellite lies at a random
                                            column and row; it is checked against the
                                            live model and for the satellite's slot,
                                            as before. Its random code and Doppler are
                                            the case's now. A ``full_code`` run
                                            without the case fails ("entry 30 was to
                                            run beside a case, and no case followed"),
                                            and a grid one column off fails the slot
                                            check ("best slot 7, satellite at slot 6")
``full_code`` case: start 22660 instead of  -0.86 ms. The start still lies one code
5000                                        period past the table's phase, so ``q0``
                                            still wraps and both secondary phases
                                            advance by one; column 0 now lies 260
                                            samples before the period's end, where the
                                            old start waited 17,920 samples.
                                            ``tests/cases/full_code.expected``
                                            regenerated by ``make model-expected``
``overrun``: the window at the slot limit   -0.69 ms. At the 3% fast sample clock the
has two symbols of eight periods instead    window overruns about 590 us after its
of three of ten                             start (seeds 1 to 4 measured), after 12 of
                                            its 16 periods; with one symbol of ten
                                            periods it did not overrun, which the run
                                            reports as a failure
``symbols``: the four windows of the        -1.01 ms. The first pair ends first; the
parity and sign checks run in two pairs on  one-symbol windows 12 and 13 follow on
slices 0 and 1, beside the rounding case's  slices 0 and 1; the second pair and the
long windows on slices 2 and 3              long windows end with the stream held, so
                                            the sorter still orders eight beats of four
                                            slices. The sign, gain, parity and
                                            rounding checks are made on the same
                                            windows as before
``symbols``: the rounding case's windows    not taken: at 682 chunks the weak
with a 16-period symbol                     satellite was not found (best slot 6
                                            against its slot 24), so the case needs
                                            its 32 periods
=========================================== ============================================

The ``symbols``, ``full_code`` and ``overrun`` runs passed with seeds 1 to
7 and the bench at widths 53 and 64 (``make widths``). Against commit
``e82d96a``, sign-off's coverage at both levels left the same lines and
branches uncovered, and its mutants gave the same scores and survivors
(slice 27 of 30 and 17 of 20, top 26 of 30 and 16 of 20); one slice mutant
(24, ``pk_valid`` inverted) is now caught as a hang in the ``mbist`` run
where the ``apb`` run had caught it. The patched testbench of the ECO
passed with ``overrun_edge_faults`` = 0 (``make eco-bench``).

Simulated time per run, seed 1, the plusargs of ``design.json``:

============ ============ ============= ==========
Run          ``e82d96a``  ``229ec94``   Change
============ ============ ============= ==========
symbols      5,360.3 us   4,354.0 us    -18.8%
overrun      1,530.4 us   844.0 us      -44.9%
full_code    3,200.7 us   1,302.2 us    -59.3%
other nine   10,071.6 us  10,071.6 us   0%
All          20,163.0 us  16,571.8 us   -17.8%
============ ============ ============= ==========

The check counts of ``symbols`` (12,248 to 52,529), ``overrun`` (179 to
185) and ``full_code`` (1,426 to 1,417) change where a check counts the
cycles of a held or back-pressured result stream.

A profile of the ``drift`` run at ``229ec94`` gives the same picture as
section 2: 56% in the slices' logic, 11% in the top level's evaluation,
10% in computing the triggers (most of them the slices' gated clocks, whose
clock-gate cells are evaluated at every edge of every clock), 9% in resuming
waiting processes, 6% in the testbench's processes and 1% in the model. The
testbench's own share leaves little to gain per cycle.

7 Load
======

The figure is a wall time, and sign-off runs the bench's twelve runs side
by side, with each other and with its other checks. The same bench gives
different sums:

==================================================== ============ ========
Run (acq_top's bench)                                Commit       Sum
==================================================== ============ ========
twelve runs one after another, machine idle          ``e82d96a``  29.7 s
``signoff run --only lock,design,bench -j 10``, idle ``e82d96a``  29.2 s
whole ``signoff run -j 6``, partly beside other runs ``e82d96a``  33.0 s
whole configurations in ``make signoff ... JOBS=10`` ``133755e``  37.7 to
                                                                  46.2 s
twelve runs one after another, machine idle          ``229ec94``  23.1 s
``signoff run --only lock,design,bench -j 10``, idle ``229ec94``  35.2 s
==================================================== ============ ========

In the bench-only run of ``229ec94`` at ``-j 10`` the simulator reported 322
to 591 us of simulated time per second of wall time, against about 700 us/s
for a run alone, and in the one-command release run of ``133755e`` at
``JOBS=10`` 367 to 477 us/s; the bench-only run of ``e82d96a`` at ``-j 10``
was not slowed. With up to ten runs at once on this machine's 15 threads,
beside sign-off's other checks, a run can take up to twice its time alone,
so the sum measures the bench itself only where sign-off's jobs leave each
run a core. Section 8 gives the release run of commit ``229ec94``.
