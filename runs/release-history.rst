..
   ----------------------------------------------------------------------------
   release-history.rst : releases 1.0 to 1.4 and their builds
   ----------------------------------------------------------------------------

===============
Release history
===============

1 Releases
==========

Bingen-ACQ had five releases before release 1.5, each a tag of the
repository. Releases 1.0, 1.1 and 1.3 were built from RTL. Releases 1.2 and
1.4 were ECOs on the routed levels of the release before them, so their tags
rebuild that release's levels first. Every release keeps the die outline
(1.319 mm2 slice, 6.099 mm2 top) and the taps of release 1.0. The releases
are listed below.

=======  ===============  ===========  ======================================  ==========================================
Release  Tag              Commit       Built as                                Change
=======  ===============  ===========  ======================================  ==========================================
1.0      ``release-1.0``  ``36e2566``  from RTL                                floorplan redesigned
1.1      ``release-1.1``  ``2688ff3``  from RTL                                ``clk_apb`` moved to the southwest corner
1.2      ``release-1.2``  ``0cb0ffe``  functional ECO on release 1.1's levels  code drift fix
1.3      ``release-1.3``  ``51cea0b``  from RTL                                drift fix in the RTL, ``REVISION``,
                                                                               spare and decap cells
1.4      ``release-1.4``  ``07a9b7c``  metal-only ECO on release 1.3's levels  overrun edge fault G1 fixed
=======  ===============  ===========  ======================================  ==========================================

Tag ``release-1.4`` was moved twice: from ``89cfb3d`` to ``e657002``, which
recorded the first one-command run, and then to ``07a9b7c``, which records
the run of ``229ec94``. All three commits have the same RTL, layouts and
views. Each tag's README gives the release's figures as they stood then.

The RTL was frozen at commit ``e5b88b8`` and was part of the sign-off lock
through release 1.2. The correlator width was set from 64 to 48 at commit
``d49e197``, because 48 is the accepted width nearest the planned cell count
(run record ``slice-width-choice``). Release 1.3 reopened the RTL for two
changes only, the drift fix taken from release 1.2's patches and the
``REVISION`` register with its metal-revision tie pairs, and froze it again
at commit ``b944466``.

2 Building an older release
===========================

An older release is built from a clean checkout of its tag, or a fresh clone
of it, with the installed tools and sign-off command. From release 1.3 on,
the Makefile passes ``SIGNOFF_ARGS`` to every sign-off run, so one command
rebuilds the release and signs it off under the release bars:

.. code-block:: sh

   git checkout release-1.4
   make signoff SIGNOFF_ARGS=--release
   make handoff

At ``release-1.3`` these commands build and sign off the two levels
``acq_slice`` and ``acq_top`` from RTL. At ``release-1.4``, ``make signoff``
rebuilds release 1.3's levels from RTL, then the metal-only ECO from the
patches and edit scripts in that tag's ``eco/`` folder, signs off all four
configurations (``acq_slice``, ``acq_top``, ``acq_slice_eco``,
``acq_top_eco``) and runs the own checks of both releases. ``make handoff``
then delivers release 1.4's views. At that tag, ``make eco`` runs the ECO
alone on release 1.3's routed databases, with the reference synthesis of the
patched sources and the equivalence proof of each edited level, and
``make eco-bench`` runs the patched testbench on the patched RTL through
sign-off.

The Makefiles of releases 1.0 to 1.2 do not pass ``SIGNOFF_ARGS``, so
``make signoff`` there signs off with the ordinary bars. The release bars
are applied afterwards by one run on each configuration of the same build,
each with its own output folder:

.. code-block:: sh

   git checkout release-1.1
   make signoff
   signoff run signoff/acq_slice.toml --release --out build/signoff/release_acq_slice
   signoff run signoff/acq_top.toml --release --out build/signoff/release_acq_top
   make handoff

At ``release-1.2``, ``make signoff`` builds release 1.1's levels, then the
drift ECO on them, and signs off the four configurations, as release 1.4's
build does with release 1.3's. The release bars were never applied to
release 1.2.

3 Release 1.0
=============

Release 1.0 replaced the first floorplan, whose spine could not reach the
top's starting utilization, with the floorplan of the design specification,
section 5.2. Its outline (2,840.6 by 2,147.0 um) and taps are those of every
later release.

A clean checkout of ``36e2566`` ran ``make signoff`` on 8 threads in
45 min 34 s. Both levels gave SIGNOFF PASS (29 checks passed at the slice,
30 at the top, record included), and every own check passed.
``signoff run --release`` then gave SIGNOFF PASS at both levels with the
same figures, ``make handoff`` built the views, and CI passed from a fresh
clone with an empty HOME in 15 min 52 s (run record ``release-1.0``,
`release-1.0.rst <release-1.0.rst>`_).

4 Release 1.1
=============

Release 1.1 moved ``clk_apb`` to the southwest corner beside the other
clocks, with the RTL unchanged, and closed the top again.

A clean checkout of ``2688ff3`` ran ``make signoff`` on 8 threads in
52 min 15 s with SIGNOFF PASS at both levels (29 and 30 passed, record
included) and every own check passing. ``signoff run --release`` gave
SIGNOFF PASS at both levels, ``make handoff`` built the views, and CI passed
in 18 min 23 s (run record ``release-1.1``,
`release-1.1.rst <release-1.1.rst>`_). The hand-off constraints of the top
held the APB budgets' mean arrival from the flow's session without
parasitics (0.654 ns at the slow corner), about 0.6 ns less than sign-off's
extracted tree. Release 1.3 brought the hand-off slacks within 0.5 ps of
sign-off's (section 6).

5 Release 1.2
=============

Release 1.2 is release 1.1 with the code drift fix (design specification,
section 3.6) made as a functional ECO on its routed levels. The frozen RTL
and scripts stayed as they were, and the change to the RTL, model, cases and
testbench was a set of patches that the build applied to a copy of the
sources. The ECO round added 76 cells in the slice and 37 at the top, with
none moved, removed or resized (design specification, section 9.1, run
record ``drift-eco``, `drift-eco.rst <drift-eco.rst>`_).

A clean checkout of ``0cb0ffe`` ran ``make signoff`` on 11 threads in
77 min 54 s. It gave SIGNOFF PASS, record included, on ``acq_slice`` (29
passed) and ``acq_top`` (30 passed) of release 1.1 and on ``acq_slice_eco``
(30 passed) and ``acq_top_eco`` (31 passed, the frozen and levels checks
and the peak column goal included), and every own check of both releases
passed. CI passed in 26 min 48 s (run record ``release-1.2``,
`release-1.2.rst <release-1.2.rst>`_). ``signoff run --release`` was not
run on release 1.2.

6 Release 1.3
=============

Release 1.3 is built from RTL. It takes release 1.2's drift fix into the
RTL, model and testbench, and adds a read-only ``REVISION`` register at
``0x06C`` (reads ``0x0000_1300``, with four metal-revision bits from kept
tie-cell pairs, interface specification section 4.6). It also adds 30
groups of 14 spare cells in the slice and 32 at the top (design
specification, section 5.4), decap cells in the free rows of both levels
(section 7.1), and hand-off constraints per mode and corner. The outline,
the floorplan, every signal pin and the taps are those of releases 1.1 and
1.2.

Its figures come from whole sign-off runs with ``--record`` on the layouts
of commit ``cef32a8`` (``acq_slice`` SIGNOFF PASS, 29 passed, ``acq_top``
SIGNOFF PASS, 30 passed, runs of 24 December 2026) and the own checks on the
same layouts, all passing. A clean checkout of ``51cea0b`` then ran
``make signoff SIGNOFF_ARGS=--release`` in 51 min 52 s with SIGNOFF PASS at
both levels (29 and 30 passed, record included) and every own check
passing. ``make handoff`` built the views, and CI passed from a fresh clone
with an empty HOME in 19 min 49 s (run record ``release-1.3``,
`release-1.3.rst <release-1.3.rst>`_). Its levels passed again in release
1.4's clean-checkout runs.

The review of release 1.3's changes (design review, section 9) gave eleven
findings, each with a fix and a covering test or run, and its table names
the tests that were not run. The table below gives the figures that
release 1.3 changed against release 1.2.

============================================  ===========================  ==============================  ==============================
Figure                                        Release 1.2                  Release 1.3                     Run
============================================  ===========================  ==============================  ==============================
Cells synthesized, slice / top                18,862 / 10,878              18,862 / 10,903                 sign-off size
Spare cells, slice / top                      none                         420 (1.8%) / 448 (3.1%)         flow, ``make spare-reach``
Registers of each listed module within        none                         90%                             ``make spare-reach``
120 um of a spare group
Decap capacitance, slice / top (estimate)     none                         767 / 422 pF, 32% / 25% of      ``scripts/decap_capacitance.sh``
                                                                           the need from one cycle's
                                                                           charge
Row utilization, slice: logic, with spares,   57.8% (logic only)           58.1%, 58.8%, 96.6%             ``make layout-utilization``
with decaps
Row utilization, top: logic, with spares,     55.4% (logic only)           55.1%, 56.4%, 91.2%             ``make layout-utilization``
with decaps
Peak column error                             0 over seven windows         0 over ten windows, three of    testbench drift run, goal
                                                                           them directed cases that
                                                                           release 1.1 gets one column
                                                                           late
Read of ``0x06C``                             ``apb_pslverr``              ``0x0000_1300``, metal          testbench apb and resets runs
                                                                           revision 0
Hand-off APB port slacks against sign-off's   up to 0.14 ns (slow) and     within 0.5 ps at slow and fast  ``make handoff-apb-check``
                                              0.46 ns (fast) apart
Outline and pins                              1.319 / 6.099 mm2            the same                        sign-off, ``make kept-pins``
============================================  ===========================  ==============================  ==============================

7 Release 1.4
=============

7.1 Change
----------

Release 1.3 was searched for faults by an APB bench around core resets, a
constrained-random regression and a fresh review, which found seven faults
(design review, section 10). Release 1.4 is made in metal alone on release
1.3's base layers. It fixes fault G1 of release 1.3 (design review, section
10): a sample of chunk c + 4 that reached a slice in the cycle of chunk c's
last slot overwrote that slot's sample without setting ``overrun``, so a
result was silently wrong (interface specification, section 6.6). The slot
sequencer now counts the chunk as done a cycle later. The slice's ECO takes
one spare NAND2 of group ``spare_slot_seq_1`` and moves seven pins, and the
top's moves metal revision bit 0 to its tie-high cell, so ``REVISION`` reads
``0x0000_1301``. No cell is added, removed, moved or resized. The slice's
masks Metal1 to Metal4 and Via1 to Via3 change, and the top's Metal1 to
Metal3, Via1 and Via2. Metal5, TopMetal1, TopMetal2 and their vias are as in
release 1.3 (run record ``eco-1.4``, `eco-1.4.rst <eco-1.4.rst>`_, design
specification, section 9.2). Release 1.3's RTL and scripts stayed as they
were, and ``make signoff`` at the tag rebuilds release 1.3's levels and then
the ECO from the patches and edit scripts in ``eco/``.

7.2 Runs
--------

The figures were recorded in a clean checkout of ``bad522e``, where
``make signoff SIGNOFF_ARGS=--record`` rebuilt release 1.3's levels and the
ECO and gave SIGNOFF PASS for ``acq_slice`` (28 passed) and ``acq_top`` (29
passed). Commit ``b6e84df`` then moved the overrun edge test into the top's
bench alone, because the slice's power check had failed on the test's idle
slice. In the same checkout,
``make signoff-eco own-checks eco-own-checks SIGNOFF_ARGS=--record`` gave
SIGNOFF PASS for ``acq_slice_eco`` (29 passed) and ``acq_top_eco`` (30
passed, goal ``bench_overrun_edge_faults`` = 0 and the levels check
included), runs of 25 December 2026. Every own check of both releases
passed there, in 66 min 45 s with both ECO sign-off runs, among them the GDS
mask comparison with release 1.3, scan shift through all 20 chains, the
four-state reset simulation, flat timing, electromigration and the strict
antenna deck. ``signoff run --release`` then gave SIGNOFF PASS on
``acq_slice_eco`` (30 passed) and ``acq_top_eco`` (31 passed, record
included), and ``make handoff`` delivered release 1.4's views in 53 s.

The release was then run in one command, ``make signoff
SIGNOFF_ARGS=--release``, from clean checkouts of two later commits with the
same RTL, layouts and views (runs of 25 December 2026). Both gave SIGNOFF
PASS under the release bars, record included, on ``acq_slice`` (29 passed),
``acq_top`` (30 passed), ``acq_slice_eco`` (30 passed) and ``acq_top_eco``
(31 passed, goal ``bench_overrun_edge_faults`` = 0 and the levels check
included), and every own check of both releases passed. Commit ``229ec94``
shortens the testbench's runs a second time, running windows side by side
where a run leaves slices idle, with every check kept (run record
``bench-time``, `bench-time.rst <bench-time.rst>`_, section 6). The
release's runs are listed below (run record ``release-1.4``,
`release-1.4.rst <release-1.4.rst>`_, sections 1, 4 and 5, excerpt in
`release-run-229ec94.txt <signoff/release-run-229ec94.txt>`_).

============  ==========================  ===========  ===========================  ================  ==============================
Commit        Run                         Time         Bench runs in all, sign-off  ``make handoff``  CI, fresh clone, empty HOME
                                                       (slice, top, slice ECO,
                                                       top ECO)
============  ==========================  ===========  ===========================  ================  ==============================
``bad522e``,  ``--record``, split by the  66 min 45 s  45.6 to 50.5 s               53 s              30 min 26 s at ``b6e84df`` on
``b6e84df``   fix of ``b6e84df``          (own checks                                                 4 threads, beside the sign-off
                                          and ECO                                                     runs
                                          sign-off)
``133755e``   one command, 10 jobs        1 h 44 min   42.9, 45.7, 37.7, 46.2 s     55 s              28 min 35 s, idle; 17 min 37 s
                                          24 s                                                        at ``efadaf5``
``229ec94``   one command, 8 jobs         1 h 57 min   28.4, 32.6, 37.1, 37.6 s     50 s              19 min 5 s, idle
                                          17 s
============  ==========================  ===========  ===========================  ================  ==============================

Commit ``efadaf5`` runs CI's sign-off function check beside the other
tests, which still run one after another, so CI's time fell from
28 min 35 s to 17 min 37 s. Release 1.4 is signed off by the run of
``229ec94``, and the release commit adds these records to it. Release 1.3
stays signed off from its tag.

7.3 Figures
-----------

Release 1.4's sign-off runs gave release 1.3's figures, since its layouts
keep release 1.3's cells, and the flat clock skew stayed at 0.297 ns at the
slow corner. The figures that the ECO changed are listed below.

============================================  ===========================  =========================================  ==============================
Figure                                        Release 1.3                  Release 1.4                                Run
============================================  ===========================  =========================================  ==============================
Cells synthesized, slice / top                18,862 / 10,903              19,527 / 10,956 for the patched RTL, the   sign-off size
                                                                           reference of the equivalence proof; the
                                                                           layouts keep release 1.3's cells
Cells added, removed, moved, resized                                       0 at both levels                           ECO round, sign-off frozen
Masks changed against release 1.3                                          slice Metal1 to Metal4, Via1 to Via3;      ``make eco-mask-diff``,
                                                                           top Metal1 to Metal3, Via1, Via2           sign-off frozen
Nets rerouted, slice / top                                                 7 / 3                                      ECO round
Spare cells free, slice / top                 420 / 448                    419 / 448                                  ECO round
Overrun edge: wrong results without           1 of 12 arrival cycles       0 of 12                                    testbench overrun run, goal
``overrun``
Read of ``0x06C``                             ``0x0000_1300``              ``0x0000_1301``, metal revision 1          testbench apb and resets runs
Mutants caught, slice / top                   27 of 30, 17 of 20 /         the same, no survivor in the changed       sign-off mutants
                                              26 of 30, 16 of 20           logic
Bench, simulated time of the twelve runs      21.65 ms                     16.57 ms (23.1 s of wall time one after    sign-off bench logs, run record
                                                                           another on an idle machine)                ``bench-time``
============================================  ===========================  =========================================  ==============================

The other six faults found in release 1.3 (design review, section 10) are
not fixed in release 1.4's logic. Faults G2 to G6 are listed as errata X1
to X5 with their workarounds (interface specification, section 11), and G7,
a fault of the interface specification's text, was corrected there (section
6.6). Release 1.5 fixes X1 to X5 in the RTL.

7.4 Targets
-----------

The targets and release 1.4's figures are listed below. Its layouts keep
release 1.3's cells, so the figures that the ECO did not move are release
1.3's, and release 1.4's sign-off runs gave the same.

=========================  ===============  ===============================  =====================
Target                     Limit            Release 1.4                      Run
=========================  ===============  ===============================  =====================
Core clock setup, slow     8.695 ns         slice +0.733 ns, top +1.055 ns,  sign-off, flat timing
1.08 V 125 C, 5% OCV                        flat +0.707 ns
Hold, slow and fast        0 ns             slice +0.094 ns, top +0.101 ns,  sign-off, flat timing
                                            flat +0.087 ns
Port budgets: samples,     22, 11, 4.3 ns   met in every mode and corner,    top sign-off (sdc,
APB, results                                APB also at the ``clk_apb`` pin  slack), flat timing
                                            (input hold +0.292 ns, output
                                            setup +11.314 ns)
Core clock insertion from  5.1 ns           2.200 to 2.497 ns                flat timing
the pin, flat, slow
APB clock insertion from   none             1.149 to 1.157 ns slow,          flat timing
the southwest pin                           0.561 to 0.566 ns fast
Core clock skew, flat,     0.6 ns           0.297 ns slow, 0.227 ns fast     flat timing
registers and macros
Static drop at peak power  1.0% top,        top 0.74% VDD, 0.72% VSS,        sign-off ir, memory
(2% at 1.25 x)             0.6% slice       slice 0.09% VDD, 0.08% VSS       estimates added
Supply electromigration    56% of the DC    worst 22.1% (top TopMetal2 at    own check on
at peak power (70% at      limit            a tap)                           sign-off currents
1.25 x)
Peak column error,         0 columns        0 over ten windows (1 on         testbench drift run,
positive, negative and                      release 1.1)                     goal
zero drift
Hypotheses in real time    21.6             21.75                            testbench workload
per sample of width
Hypotheses in real time    1,037            1,044 at W = 48, 1,152 at        testbench workload,
at the built width                          W = 53, 1,392 at W = 64          ``make widths``
Die area, slice / top      1.34 / 6.15 mm2  1.319 / 6.099 mm2                sign-off goals
Starting utilization,      52% / 50%        54.2% / 52.3% after global       own floorplan check
slice / top                                 placement, outline kept from
                                            release 1.0
Aspect, channels           1.2 to 1.5,      1.32, channels 30 um south and   own floorplan check
                           40 um            10 um between the slice pairs
Slice cells (planned)      16,000           18,862 synthesized at W = 48,    sign-off size,
                                            the nearest accepted width       ``make width-study``
                                            (21,446 at 64)
Top cells (planned)        12,000           10,903 synthesized               sign-off size
Clock pins at the          requirements     ``clk_core``, ``clk_smp`` and    own floorplan check
southwest corner, APB and                   ``clk_apb`` at the southwest
results on the north                        corner, ``rst_apb_n`` with the
edge's west half                            APB bus
DRC, LVS                   clean            clean at both levels             sign-off
Scan chains                4 a slice,       20 chains shift clean (903 and   own scan shift
                           4 at the top     904 flops a slice chain)         simulation
Memory BIST                March C- on all  5,137 cycles, a stuck bit in     testbench,
                           17 SRAMs         any memory raises                ``make mbist-unit``
                                            ``mbist_fail``
=========================  ===============  ===============================  =====================

8 Figures by release
====================

The main sign-off figures of every release are listed below. Each column
comes from the release's run record (``release-1.0`` to ``release-1.4``),
and the Run column names the check.

==============================  ============  ============  ============  ============  ================  ================
Figure                          1.0           1.1           1.2           1.3           1.4               Run
==============================  ============  ============  ============  ============  ================  ================
Setup slack, slow, slice / top  +0.810 /      +0.810 /      +0.810 /      +0.733 /      +0.733 /          sign-off slack
                                +0.792 ns     +0.875 ns     +0.714 ns     +1.055 ns     +1.055 ns
Hold slack, slice / top         +0.088 /      +0.088 /      +0.089 /      +0.094 /      +0.094 /          sign-off slack
                                +0.106 ns     +0.092 ns     +0.092 ns     +0.101 ns     +0.101 ns
Flat setup slow / hold fast     +0.679 /      +0.559 /      +0.484 /      +0.707 /      +0.707 /          own flat timing
                                +0.076 ns     +0.076 ns     +0.076 ns     +0.087 ns     +0.087 ns
``clk_core`` insertion, flat,   2.120 to      2.111 to      2.115 to      2.200 to      2.200 to          own flat timing
slow                            2.435 ns      2.360 ns      2.407 ns      2.497 ns      2.497 ns
Static drop VDD / VSS, top      0.671% /      0.688% /      0.689% /      0.738% /      0.738% /          sign-off ir
                                0.724%        0.730%        0.730%        0.721%        0.721%
Static drop VDD / VSS, slice    0.110% /      0.110% /      0.110% /      0.087% /      0.087% /          sign-off ir
                                0.091%        0.091%        0.091%        0.079%        0.079%
Supply electromigration,        22.0%         22.0%         22.0%         22.1%         22.1%             own check
worst use (top TopMetal2)
Power at the workload,          49.66 /       49.66 /       49.67 /       49.99 /       49.99 /           sign-off power
slice / top                     219.76 mW     219.80 mW     219.83 mW     221.12 mW     221.12 mW
Top global routing, gcell       18            25            25            25            25                flow, run table
edges over capacity
Mutants caught, slice           27 of 30,     27 of 30,     27 of 30,     27 of 30,     27 of 30,         sign-off mutants
(all, control)                  17 of 20      17 of 20      17 of 20      17 of 20      17 of 20
Mutants caught, top             26 of 30,     26 of 30,     26 of 30,     26 of 30,     26 of 30,         sign-off mutants
(all, control)                  16 of 20      16 of 20      16 of 20      16 of 20      16 of 20
DRC, LVS                        clean         clean         clean         clean         clean             sign-off
``make signoff``                45 min 34 s,  52 min 15 s,  77 min 54 s,  51 min 52 s,  1 h 57 min 17 s,  clean checkout
                                8 threads     8 threads     11 threads    11 jobs       8 jobs
CI, fresh clone                 15 min 52 s   18 min 23 s   26 min 48 s   19 min 49 s   19 min 5 s        ``make test``
==============================  ============  ============  ============  ============  ================  ================

Release 1.2's figures are those of its ECO configurations, and its power
figures are those of the sign-off record (``runs/signoff.csv``) at its tag.
Release 1.3's levels in release 1.4's runs gave the same figures as release
1.3's own run.

9 Weaknesses of releases 1.0 to 1.4
===================================

The weaknesses below concern older releases only. Those that still hold are
listed in the README.

- Releases 1.0 to 1.4 simulate scan shift only, not scan capture or test
  patterns.
- Releases 1.3 and 1.4 (X1 to X5, design review section 10, faults G2 to
  G6). The faults stay, with their workarounds in the interface
  specification's errata (section 11), and their tests fail as listed misses
  outside CI: ``make review-cases`` (six of seven cases fail),
  ``make reset-apb`` (56 of 25,464 transfers) and ``make regress`` (15 of 20
  seeds and all three directed runs, each on the BIST faults, in about 14
  minutes on 4 threads). BIST follows
  the level of ``mbist_en`` (X1), so a request that falls before a core
  reset lets a window taken before BIST report a result of the test
  patterns with no flag.
- Release 1.4. The slice's ECO changes Metal4 and Via3, where a rerouted net
  lost a Metal4 span, though its new wires lie on Metal2 and Metal3 (run
  record ``eco-1.4``). The wrong slice edit that the equivalence script
  refused ended with no proof (exit 2) rather than a counterexample. The
  spare flops were not used, so using one is still untried.
- Release 1.4. The sign-off bench's 40 s is a wall time, the simulator's
  summed over the twelve runs, which sign-off runs beside each other and its
  other checks. At ``229ec94`` they took 23.1 s one after another on an idle
  machine and 28.4 to 37.6 s in the release run at 8 jobs. A bench-only
  sign-off run at 10 jobs on the idle machine gave 35.2 s, and the release
  run of ``133755e`` at 10 jobs, with 20.16 ms simulated against 16.57 ms,
  gave 37.7 to 46.2 s. The margin of the ECO configurations, about 6%,
  holds only while sign-off's jobs leave each run a core. Every slice is
  evaluated at every core clock edge, busy or idle, so the time follows the
  simulated time, which the two shortening passes cut from 21.65 to
  16.57 ms. The rest of the time lies in windows that the runs check, such as the 32-period symbols of
  the rounding case, which fail at 16 (run record ``bench-time``).
- Releases 1.1 to 1.4. The top's global routing leaves 25 gcell edges over
  capacity by one or two tracks (18 in release 1.0), at the ends of the
  slices' pin regions and beside the assistance table, and detailed routing
  completes them with no violation. With the pins placed again from release
  1.3's placement the figure was 129 to 262 (run record
  ``top-congestion-fold``), so releases 1.3 and 1.4 keep release 1.2's pins.

The weaknesses that still hold are listed briefly in the README. Their
figures from releases 1.3 and 1.4 are these:

- The top reaches its mutant bar of 26 with none to spare. The slice's
  surviving mutant of the BIST's fail path is shown by ``make mbist-unit``,
  which sign-off's mutant check does not run (run record
  ``mutant-survivors``).
- ``make reset-apb`` on release 1.3 showed every request withdrawn at least
  87 ns before the core left a 150 ns reset, within four ``clk_apb`` cycles
  of the APB side seeing the core down, and requests taken after a 50 ns
  reset.
- A tenth of each listed module's registers lie beyond the 120 um spare
  budget (up to 923 um in the register file), where a one-gate fix needs
  more slack than 0.8 ns minus the wire's delay (run record
  ``spare-fix-delay``). Release 1.4 used no spare flop.
- The decap cells give 767 pF in the slice and 422 pF at the top, 32% and
  25% of the need derived from one cycle's charge (an estimate by
  ``scripts/decap_capacitance.sh``).
- The identification of releases by ``ID``, ``REVISION``, ``ID`` relies on
  refusals ending for good at the first answered read, which the design
  does but the interface does not promise (run record
  ``revision-after-reset``).
- The weak-signal model case stays out of sign-off's bench because the
  bench's runs must stay under 40 s together.
