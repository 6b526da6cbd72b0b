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
wall times over the twelve runs, as each run's log gives it). This record
says where the time goes, what was changed, and what it gave.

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

Other cuts would change what the runs test: the one-symbol windows of
``symbols`` need a symbol of 32 periods (3.2 ms), the model cases fix
their own start phases (``full_code`` waits 0.88 ms by design, to wrap
``q0``), and a case replaces the sample stream, so it cannot share time with
another window.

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
