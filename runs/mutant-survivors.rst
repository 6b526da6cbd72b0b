..
   ----------------------------------------------------------------------------
   mutant-survivors.rst : mutants left alive and the tests they got
   ----------------------------------------------------------------------------

===============================
Mutants left alive by the bench
===============================

1 Cause
=======

Sign-off draws 30 mutants over all modules and 20 in control logic. The first
whole runs left seven alive at the slice and ten at the top, where the bench
caught 24 of 30 against a bar of 26::

   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   note: survivor 2 (all): rtl/acq_scheduler.sv:162: bit 1 of a constant inverted in 'state_q <= S_IDLE;'
   note: survivor 19 (all): rtl/acq_peak_search.sv:26: u_slice0.u_peak_search.best_power[3] inverted in 'peak_power > best_power'

2 Fix
=====

Each survivor that a legal stimulus at the ports can show got a test; the
design was not changed.

=============================================== ===============================================================
Survivor                                        Test
=============================================== ===============================================================
slice 16: ``best_power[25]`` stuck at 0 on the  ``overrun``: two satellites in one column, the weaker ending
way to the second peak                          first as best and then moved down to second, with power bit 25
                                                set; both peaks compared with the model
top 2: the scheduler's abort branch goes to a   ``resets``: a sample reset at ten offsets over the fetch, phase
wrong state                                     advance and command beats; the entry must be pending again or
                                                report as aborted, and nothing may start before a new reference
top 19: bit 3 of the best power inverted in the ``resets``: a noise-only window with a power shift of 13, whose
comparison                                      final sums are 2 to 8, compared exactly with the model
=============================================== ===============================================================

Each test passes on the RTL and failed with its mutant applied by hand to a
copy of the RTL, on every seed tried (three for slice 16, six for top 2 and
top 19).

3 Survivors that no legal stimulus shows
========================================

The reasons below were worked out by hand, and for some by a run with the
mutant applied; they are not proofs.

=============================================== ===============================================================
Survivor                                        Reason
=============================================== ===============================================================
BIST ``fail`` stuck at 0 (slice 104)            no port can inject a memory fault, and the bench may not reach
                                                inside the design
BIST single-operation phase (slice 108)         the only effect is ``mbist_done`` 512 cycles later, and the
                                                specification gives no BIST duration
BIST idle ignoring ``code_ready`` (slice 109)   differs only while a sample reset holds ``win_abort``; BIST then
                                                starts one cycle earlier and overwrites the memory anyway
carrier NCO ``load_q`` never reset (slice 106), a legal reset spans many clock edges, and each of these flops
``win_valid_q``, ``smp_valid``, ``delay_q``,    loads its cleared source's value at the first of them
``done_q`` never reset (top 25, 98, 110)
noncoherent grid clock inverted (slice 9)       in zero-delay simulation a read is never followed by another
                                                read in the next cycle, so results do not change
functional enable not held in BIST (slice 10)   each controller starts only when its slice is idle, so the
                                                enable is already low
BIST read enable or write enable stuck at 1     extra BIST reads are never compared, and a read that becomes a
(top 20, 26)                                    write of the expected value changes nothing in a good memory
row counter bit 6 stuck at 0 (top 102)          at most 43 rows fit in 348 slots of at least 8 columns
noncoherent pipeline flush constant (top 92)    a stale entry repeats a value already seen and is never
                                                strictly larger; a stray done pulse in the report state is
                                                ignored
APB request drop on the acknowledge or on a     the request then falls one ``clk_apb`` cycle later, when the
core seen down stuck at 0 (top 12)              access leaves its wait state; the specification bounds only
                                                the access time (32 cycles), and after a core reset the
                                                request still falls before the core's 150 ns minimum reset
                                                and release are over
=============================================== ===============================================================

4 After the review-case changes
===============================

The RTL changes for the second plan review moved the draw. Top mutant 91 (the
error flag of a completed table write left as the access before had set it)
survived; the ``apb`` run now follows every kind of refused access with an
accepted write, and caught it (checked also with the mutant applied by hand
to a copy of the RTL). Slice mutant 30 holds bit 2 of ``last_word_q`` at 1.
That register keeps the code word read last, so that the replica does not
read the same word twice. The stuck bit can only make a fetch of word
``w + 4`` right after word ``w`` look like a repeat, and no fetch jumps forward
by four words: a chunk advances at most 28 chips, a row start goes back, and
the wrap from the last word to word 0 would need a code under 256 chips.
The ``reject`` run gained a window of 600 chips (last word 18, partly used,
with other chips loaded beyond it) on all four slices, which passes with
and without the mutant. A monitor of such false repeats, added to a copy of
the RTL, saw none in the twelve runs and in 48 more windows of 600 to 1,023
chips with the largest drift either way. It is listed here by that
reasoning, not by a proof.

Top mutant 16 (the slice's registered command valid kept through reset) was
caught in two whole runs and survived in the next one and in CI, both on the
same RTL. The logs of the runs that caught it were not kept. Where it
survived, its symbols run took 14.6 s against 6.4 s without it, so the
catches may have been time-outs; that was not confirmed. The ``resets`` run gained core resets swept over a command
transfer to slice 0, each followed by a reload and a window compared with the
model; they pass with the mutant applied by hand as well. With top 12, which
moves the request's fall by one ``clk_apb`` cycle, the top's draw now has
five survivors that no check within the specification shows, and the bar of
26 is missed::

   acq_slice  all 27 of 30 caught (1 proved equivalent), control 16 of 20
   acq_top    all 25 of 30 caught (1 proved equivalent), control 16 of 20

The top's item stands in ``signoff/pending``.

5 Access time of the register interface
=======================================

Top mutant 12 holds the link request high for one more ``clk_apb`` cycle after
each completed access, so that the handshake returns a cycle late. The
specification had bounded an access only at 32 cycles. Section 4.1 of the
interface now gives the access time of every ordinary register at the nominal
clocks, four or five cycles, which follows from the two synchronizer stages
each way and holds with 3.2 ns of phase to spare. The ``apb`` run gained a
burst of 320 accesses, 294 of them back to back, each timed against it::

   RTL:        access time of 320 accesses, 294 back to back, 4 cycles 201, 5 cycles 119
   mutant 12:  check failed: read of 038 after 0 idle cycles: pready high 6 cycles after the access phase began
               4 cycles 19, 5 cycles 16, 6 cycles 285

The mutant was applied by hand to a copy of the RTL. The RTL did not change.

Whether the top's draw reached its bar had depended on the sign-off command's
own analysis of survivors 16 and 20, which is stopped after a time that the
machine's load decides: of eight runs on one RTL, four gave 25 of 30 and four
26. With mutant 12 caught, every draw in which those analyses stop still
reaches 26.

6 At the built width of 48
==========================

With ``CORR_WIDTH`` at 48 the draw is the same set of mutants. The clean
checkout's run of ``d49e197`` left the same survivors at both levels, with
the slice's ``last_word_q[2]`` mutant numbered 29 instead of 30::

   acq_slice  all 27 of 30 caught (1 proved equivalent), control 16 of 20
   acq_top    all 26 of 30 caught (1 proved equivalent), control 16 of 20

7 After the floorplan change
============================

The whole runs of both levels after the floorplan change (commit
``0dcbf00``, layout unchanged since ``8dee951``) drew the same mutants. The
top's survivors are those of section 6. At the slice the control draw caught
one more, and three survive::

   acq_slice  all 27 of 30 caught (1 proved equivalent), control 17 of 20
   acq_top    all 26 of 30 caught (1 proved equivalent), control 16 of 20

   104 (control)  rtl/acq_mbist.sv:212: 'fail_q | (read_stage2_q & mismatch)' stuck at 0
   106 (control)  rtl/acq_carrier_nco.sv:92: u_correlator.u_carrier_nco.load_q is never reset
   109 (control)  rtl/acq_win_if.sv:103: '!code_ready' stuck at 1 in the idle condition of the BIST

Mutant 104 keeps ``mbist_fail`` low whatever the memories return. No port
can put a fault into a memory, so sign-off's bench cannot show it. The
memory BIST unit test (``make mbist-unit``) runs the controllers against
memory models with a stuck bit and requires ``fail`` to rise. With the
mutant applied by hand to a copy of the controller, it fails::

   134353.2 ns check failed: slice controller: fail 0 with a stuck bit
   134353.2 ns check failed: slice controller: fail from cycle -1, expected 1106
   make: *** [Makefile:189: mbist-unit-controllers] Error 1

Sign-off's mutant check runs the top's testbench alone, so the mutant still
counts as a survivor there.

8 After the drift ECO of release 1.2
====================================

The ECO's configurations draw their mutants from the patched RTL. The
whole runs with ``--record`` caught 27 of 30 and 17 of 20 at the slice and
26 of 30 and 16 of 20 at the top, as on release 1.1. The survivors are the
same kinds as before (resets of registers that the logic always loads before
use, BIST enables, the BIST fail path of section 7, and the slot row
counter's high bit), and none lies in the changed logic: the beat 5 field,
the slice's new flops, the fraction's start, or the scheduler's beat 5 load.
The drift run's peak column check catches a fraction that starts wrong,
since release 1.1's RTL, whose fraction starts at 0, fails it.

9 Release 1.5
=============

Release 1.5's RTL fixes G1 to G6 (design review, section 10), which moved the
draw by one number above mutant 20 at the top. The whole run of the RTL with
its fixes (the working tree's build of the frozen RTL, before the
``--record`` run) caught::

   acq_slice  all 27 of 30 caught (1 proved equivalent), control 18 of 20
   acq_top    all 26 of 30 caught (1 proved equivalent), control 17 of 20

The top's survivors are listed below with the reason that no check within
the specification shows them.

==== ========= ============================================ ================================================
No.  Draw      Mutant                                       Reason
==== ========= ============================================ ================================================
16   all       the slice's ``win_valid_q`` never reset      a legal reset spans many clock edges, and the
                                                            flop loads its cleared source at the first
21   all       ``bist_read_men`` of a coherent grid stuck   extra BIST reads are never compared (section 3,
               at 1                                         top 20 of earlier draws)
25   all       ``smp_valid`` of the sample distribution     as mutant 16
               never reset
26   all       the code memory's BIST write enable stuck at a read that becomes a write of the expected
               1                                            value changes nothing in a good memory
93   control   the noncoherent pipeline's flush constant    a stale entry repeats a value already seen and
                                                            is never strictly larger (section 3, top 92)
99   control   the coherent update's ``delay_q`` never      as mutant 16
               reset
103  control   bit 6 of the row counter's increment stuck   at most 43 rows fit in 348 slots of at least 8
               at 0                                         columns (section 3, top 102)
==== ========= ============================================ ================================================

None of them lies in the logic that release 1.5 changed: the held BIST
request and its fan-out to the scheduler, the slices and ``STATUS[6]``, the
scheduler's dropped command, the table and code refusals, the slice's ready
ports and BIST idle condition, the chunk count of G1, the abort gate of G4,
and the acknowledge and its synchronizer of G6. The bar of 26 is met with
none to spare, as before.

At the slice the control draw moved as well: mutants 107 to 109 are now the
BIST busy condition, the slot sequencer's dump enable and the BIST's
single-operation phase, and the bench catches all three (the ``mbist`` run
catches the phase, which section 3 listed as a survivor of an earlier draw).
The slice's survivors are mutants 9 and 10 (the noncoherent grid's clock and
functional enable in BIST, section 3), 29 (``last_word_q[2]``, section 4),
and control mutants 104 (the BIST fail path, caught by ``make mbist-unit``,
section 7) and 106 (``load_q`` never reset, section 3). The survivors of
both levels are those of the ``--record`` run of release 1.5 as well.
