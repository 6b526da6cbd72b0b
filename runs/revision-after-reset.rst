..
   ----------------------------------------------------------------------------
   revision-after-reset.rst : REVISION and ID reads around a core reset
   ----------------------------------------------------------------------------

==================================
REVISION reads around a core reset
==================================

1 Case
======

Release 1.3 answers a read of ``REVISION`` (``0x06C``) with ``0x0000_1300``,
and releases 1.0 to 1.2 answer it with ``apb_pslverr``. Every access that
meets the core domain in reset also completes with ``apb_pslverr``, and an
access that begins within four ``clk_apb`` cycles after ``rst_core_n`` rises
may do so too (the interface description, sections 4.1, 4.6 and 8.2). The
design review's finding E6 points out that software which reads ``REVISION``
at once after a reset can therefore take release 1.3 for an earlier one. The
procedure proposed with it reads ``ID``, ``REVISION`` and ``ID``, and takes a
refused ``REVISION`` for release 1.2 or earlier only when both ``ID`` reads
complete without error and return ``0x4143_5131``.

2 Bench
=======

The resets run gained three groups of reads. Each read or sequence has a
core reset of its own, of the minimum length (150 ns), from a random phase of
``clk_apb``. Cycle ``k`` is the ``clk_apb`` cycle whose setup phase begins at
the ``(k+1)``-th falling edge after the edge of ``rst_core_n``. The groups
and what each accepts are listed below.

=============== ================================== ==============================================
Group           Reads                              Accepted
=============== ================================== ==============================================
in reset        ``REVISION`` in cycles 0 to 5      ``apb_pslverr`` with 0
                after ``rst_core_n`` falls
after release   ``REVISION`` in cycles 0 to 5      ``apb_pslverr`` with 0 or ``0x0000_1300`` when
                after ``rst_core_n`` rises         beginning within 100 ns, else ``0x0000_1300``
identification  ``ID``, ``REVISION``, ``ID`` back  each read as above, and never both ``ID`` reads
                to back from cycles 0 to 5         clean with ``REVISION`` refused
=============== ================================== ==============================================

Every read logs its result. From the resets run with seed 1::

   486843.6 ns REVISION read beginning in clk_apb cycle 5 of a core reset (130.62 ns after the fall): pslverr, 00000000
   487293.6 ns REVISION read beginning in clk_apb cycle 0 after a core reset (23.95 ns after the release): pslverr, 00000000
   487643.6 ns REVISION read beginning in clk_apb cycle 1 after a core reset (35.98 ns after the release): 00001300
   489968.6 ns ID, REVISION, ID from clk_apb cycle 0 after a core reset (23.50 ns after the release): pslverr, 00000000; 00001300; 41435131; release 1.3
   490643.6 ns ID, REVISION, ID from clk_apb cycle 1 after a core reset (38.90 ns after the release): 41435131; 00001300; 41435131; release 1.3
   BENCH PASS

The eighteen resets add about 8 us to a run of about 2 ms. In the last
sign-off run of the top the resets run took 3.2 s, against 3.0 s on a clean
checkout of commit ``a7d97a0`` just before it, and all twelve runs took
30.3 s together.

Each check was seen to fail once in a copy of the bench. Expecting an
answer in reset failed all six reads in reset, expecting ``0x0000_1301``
failed the five answered reads after release, and counting refusals from
0 ns instead of four cycles failed the refused read of cycle 0. Reading
``0x070`` in place of ``REVISION`` in the sequence, which every release
refuses as release 1.2 refuses ``0x06C``, failed the identification check at
cycles 1 to 5::

   490643.6 ns check failed: ID, REVISION, ID from cycle 1 after a core reset (38.90 ns) read as release 1.2 or earlier

3 Results
=========

To find the edges, a copy of the bench stepped the reset's phase through
111 values of the ``clk_apb`` period for every cycle, with the sequence both
back to back and with one idle cycle between reads. It ran with seeds 1, 2
and 5 at the ``clk_apb`` period of 25 ns and with periods of 20 and 30 ns.
The results are listed below, with the time from the rise of ``rst_core_n``
to the setup phase of each read.

========= ============== ================ ================ =========== ==========
Period    REVISION reads REVISION refused REVISION         Sequences   Read as
                         up to            answered from                1.2
========= ============== ================ ================ =========== ==========
25 ns     1,998          31.4 ns          31.6 ns          3,996       0
20 ns     666            34.0 ns          28.5 ns          1,332       0
30 ns     666            39.8 ns          37.1 ns          1,332       0
========= ============== ================ ================ =========== ==========

``ID`` is refused and answered as ``REVISION`` is. In reset both complete
with ``apb_pslverr`` and return 0, ``ID`` in the long core reset of the same
run. After the release, the first ``ID`` read of a sequence was refused when
it began up to 38.2 ns after the rise and answered from 30.1 ns on (at
25 ns), the band depending on the phase of ``clk_core``.
The ``REVISION`` and second ``ID`` reads of every sequence were answered, so
the procedure never took release 1.3 for an earlier release. Every refused
read began within two ``clk_apb`` cycles of the rise, inside the four that
the interface description allows.

4 Not checked
=============

The bench runs one reset for each cycle at a random phase, so it finds the
edges only over seeds. Begun within the first four cycles after the rise,
the procedure relies on refusals ending for good at the first answered read,
which the design does but the interface description does not promise. No
pair of ``ID`` reads can see a core reset that begins and ends between
them. In the same copy of the bench, a minimum-length reset asserted 5 ns
into the ``REVISION`` read, with the second ``ID`` read beginning in cycle 1
or later after the release, read as release 1.2 or earlier with seeds 1
and 2::

   3568.6 ns ID, then REVISION with a core reset 5 ns into it, then ID from clk_apb cycle 1 after the release: 41435131; pslverr, 00000000; 41435131; release 1.2 or earlier

A register that a core reset clears, written before the ``REVISION`` read and
read back after it, would reveal such a reset. That case is not in the
bench, because the design behaves as specified in it.
