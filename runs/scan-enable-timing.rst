..
   ----------------------------------------------------------------------------
   scan-enable-timing.rst : scan_en timed in scan shift
   ----------------------------------------------------------------------------

===============================
Scan enable timed in scan shift
===============================

1 Cause
=======

Release 1.5's constraints held ``scan_en`` at a constant in every mode: at 1
by case analysis in ``scan_shift`` and at 0 in ``func`` and ``mbist``, at
both levels. No setup or hold check therefore ran from ``scan_en`` to the
scan enable (``SCE``) of any scan flop, at any corner, although the interface
specification gives the pin 10 ns on the shift clock. The hand-off
constraints, written from the same files, carried the constant too. The
flow's own timing leaves the pin free on the functional clock, repairs its
hold and drops its setup, so the tree was built and hold-repaired but never
timed at 25 MHz.

Sign-off's timing checks on release 1.5's layout (tag ``release-1.5``,
``signoff run ... --only timing``) confirm it. No endpoint in sign-off's
list of worst paths starts at ``scan_en``, in any mode or corner, and a
timing session on the same netlist and parasitics with the scan shift
constraints gives, at both levels and at slow and fast::

   report_checks -from [get_ports scan_en] -path_delay max
   No paths found.
   report_checks -from [get_ports scan_en] -path_delay min
   No paths found.

2 Fix
=====

Both scan shift constraint files keep only ``test_mode`` at 1 and give
``scan_en`` the scan ports' budget, 10 ns maximum and 0 ns minimum from the
mean clock arrival at the port registers. The slice's chains all shift on
``clk_core``. At the top the pin switches chains of all three clocks, so it
has the budget on ``clk_core``, ``clk_smp`` and ``clk_apb``. The flow's
constraints are unchanged, and its comment on the dropped setup check now
names the mode that times it. The layout is release 1.5's.

The clock gates' test enable is ``test_mode`` or ``scan_en``. With
``test_mode`` at 1 the gate is open whatever ``scan_en`` does, so no path
from ``scan_en`` reaches a clock gate in scan shift, and in the other modes
both pins are 0. Nothing is timed there, and nothing needs to be.

3 Runs
======

Sign-off's timing group ran on a build of tag ``release-1.5``, first with the
old and then with the new constraints. The second run renewed the timing
figures of the sign-off record (commit ``ef3709e``). A clean checkout of
commit ``a73d0b8`` then ran the whole ``make signoff`` (section 5), and its
layout equals that build's. The figures below are those of that run.

4 Figures
=========

The table gives the endpoints timed from ``scan_en`` in the scan shift mode
and their worst slack, from sign-off's list of endpoints (each endpoint once,
at its worst path). The top's 2,085 are its 2,081 scan flops and the four
slices' ``scan_en`` pins, which the top times through the slice's timing
view. Before the change no endpoint was timed from the pin.

============= ======= ========= ========= ============ ============
Level         Corner  Before    After     Setup slack  Hold slack
============= ======= ========= ========= ============ ============
``acq_slice`` slow    0         3,615     +22.536 ns   +0.935 ns
``acq_slice`` fast    0         3,615     +26.403 ns   +0.302 ns
``acq_top``   slow    0         2,085     +15.734 ns   +0.514 ns
``acq_top``   fast    0         2,085     +23.476 ns   +0.100 ns
============= ======= ========= ========= ============ ============

The run's main figures move only where ``scan_en`` now counts, as the table
below gives.

================================== ============ ============
Figure                             Before       After
================================== ============ ============
slice, timed endpoints             24,836       28,451
slice, exceptions                  8            7
slice, scan shift setup (slow)     +26.686 ns   +22.536 ns
top, timed endpoints               17,675       19,760
top, exceptions                    19           18
top, excepted endpoints            3,758        11,820
top, hold slack over all modes     +0.107 ns    +0.100 ns
================================== ============ ============

The top's excepted endpoints rise because a ``scan_en`` path that starts on
one clock's budget and ends at a register of another clock falls under the
crossing bounds. The slice's worst setup path runs from the pin through 13
buffers and inverters to the memory BIST's read data register, 5.7 ns at
slow::

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_mbist.read_data_q[53]$_DFFE_PP_
             10.000   11.403 ^ input external delay
              0.006   17.107 ^ u_mbist.read_data_q[53]$_DFFE_PP_/SCE (sg13g2_sdfrbpq_1)
             -0.408   39.643   library setup time
                      22.536   slack (MET)

At the top the worst setup ends at a slice's pin, where the slice's timing
view asks 4.9 ns for the slice's own tree::

   u_slice0/scan_en (acq_slice)           34.60   18.87   15.74 (MET)

The top's worst hold is a ``scan_en`` change at ``clk_smp``'s mean arrival,
checked at an APB register::

   Startpoint: scan_en (input port clocked by clk_smp)
   Endpoint: u_apb_slave.apb_irq$_DFF_PN0_
            0.610   data arrival time
            0.509   data required time
            0.100   slack (MET)

At that register the check on ``clk_apb``'s own budget leaves +0.303 ns. The
constraints time ``clk_smp`` and ``clk_apb``, which no crossing bound covers,
as synchronous at 40 ns, so the pin must hold from the earliest of the three
clocks' mean arrivals.

The own flat timing script, run by hand on the same build with
``FLAT_SDC=constraints/acq_top.scan_shift.sdc``, passed at slow, typical and
fast (setup +14.104 ns, hold +0.082 ns over all paths). Through both levels,
with the slices' flops reached directly, its worst ``scan_en`` slack was
+15.44 ns setup at slow (``u_slice0/u_mbist.read_data_q[53]``) and +0.08 ns
hold at fast (``u_apb_slave.apb_irq``).

5 Sign-off
==========

A clean checkout of commit ``a73d0b8`` beside the working checkout ran
``make signoff SIGNOFF_ARGS=--release`` at 8 jobs. It exited 0 after 69 min
57 s.

================================== ===============================================
Item                               Result
================================== ===============================================
``acq_slice``                      SIGNOFF PASS, 30 passed (``lock``, ``record``)
``acq_top``                        SIGNOFF PASS, 31 passed (``lock``, ``record``,
                                   ``levels``, ``goals``)
own checks                         all pass, figures as in release 1.5's run
final DEF and netlists             equal to a build of tag ``release-1.5``
``make handoff``                   exit 0 in 64 s; ``scan_en`` has 10 ns and 0 ns
                                   in every ``scan_shift`` file (one clock in the
                                   slice's, three in the top's) and case
                                   analysis 0 in every ``func`` and ``mbist`` file
bench, slice / top                 37.7 / 40.6 s
mutants, slice / top               27 of 30, 18 of 20 / 26 of 30, 17 of 20
================================== ===============================================

The top's bench took 40.6 s. Sign-off printed it as a note (over 40 s makes
its gate-level and mutant runs slow), not as a failure. Release 1.5's run
took 24.9 s on a quieter machine. Every other figure (setup, hold in the
functional mode, drop, electromigration, power, cells, flat timing, scan
shift and capture) equals that of release 1.5's run (run record
``release-1.5``). The excerpts in ``runs/signoff/`` come from this run.

6 Not checked
=============

The flat timing in scan shift ran once, by hand, and is not part of
``make signoff``, whose flat timing check reads the functional constraints.
Scan capture is still simulated without delays (run record
``scan-capture``), so the timed budget is not shown in simulation.
