..
   ----------------------------------------------------------------------------
   signoff-clean-checkout.rst : make signoff from an empty build folder
   ----------------------------------------------------------------------------

======================================
Sign-off rebuilt from a clean checkout
======================================

1 Runs
======

Each run cloned one commit into a new folder, with no ``build/`` and no
folder of locked limits beside it, and ran ``make -k signoff JOBS=8
FLOW_THREADS=8`` there. That builds both levels from RTL to GDS, the ECO
round and the timing views included, runs the sign-off command on each level
and then the project's own checks. The lock check has nothing to compare in
such a folder and reads N/A there; in the working tree it passes.

=============================== ================ ================ ================
Step                            ``d3f3267``      ``d49e197``      ``f9de3db``
=============================== ================ ================ ================
correlator width                64               48               48
``acq_slice``, RTL to views     30 s             31 s             26 s
``acq_slice`` sign-off          21 min           18 min           20 min
``acq_top``, RTL to views       34 s             33 s             40 s
``acq_top`` sign-off            20 min           18 min           20 min
own checks                      16 min           12 min           12 min
in all                          57 min 39 s      48 min 47 s      52 min 44 s
=============================== ================ ================ ================

2 At the planned width of 64
============================

Commit ``d3f3267`` gave SIGNOFF PASS at both levels::

   SIGNOFF PASS acq_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS acq_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Its final DEF and netlist of both levels were byte for byte those of the
working build of the earlier runs. The own checks passed except the top's
utilization (0.219 against the 0.50 start).

3 At the built width of 48
==========================

Commit ``d49e197`` sets ``CORR_WIDTH`` to 48 (run record
``slice-width-choice``). Every check of the sign-off command passed at both
levels except the record of main figures, which still held those of the
width of 64, and the top's check of its slice's report, which followed from
it::

   FAIL  record       9 of 19 items passed, 0 s
         fail synth_cells: 18819, recorded as 21446 (within 429)
   SIGNOFF FAIL acq_slice (not signed off): 27 passed; failed: record; ...
   FAIL  levels       0 of 1 items passed, 0 s
         fail acq_slice: build/signoff/acq_slice/report.json says FAIL
   SIGNOFF FAIL acq_top (not signed off): 28 passed; failed: levels, record; ...

The record is renewed by a whole run with ``--record``. Both levels were
then run that way in the working tree, whose final DEF and netlist equal
the clean run's byte for byte, and the renewed ``runs/signoff.csv`` was
committed (section 4).

=============================== ================== ==================
Figure (clean run, W = 48)      ``acq_slice``      ``acq_top``
=============================== ================== ==================
setup slack, slow (ns)          +0.831             +1.406
hold slack (ns)                 +0.095             +0.099
static drop VDD / VSS           0.095% / 0.086%    0.887% / 0.901%
power at the workload (mW)      49.70              220.1
mutants, all modules            27 of 30           26 of 30
mutants, control logic          16 of 20           16 of 20
line / branch coverage          99.3% / 99.1%      99.6% / 99.0%
=============================== ================== ==================

The own checks passed, flat timing (setup +0.807 ns, hold +0.077 ns at the
fast corner, insertion 2.38 ns, skew 0.18 ns), scan shift through all 20
chains (895 or 896 flops in each slice chain), the four-state reset check,
the reset domains, electromigration (worst 35.1% of the DC limit, on a VSS
tap's TopMetal2) and the strict antenna check (0 markers), except one::

   FAIL  utilization    0.227 of 969247 um2 free (start 0.50, allowed 0.49 to 0.60)
   check_floorplan: FAIL (1 failed)

4 With the renewed record
=========================

Commit ``f9de3db`` adds the renewed record and the documents to ``d49e197``. Its clean run gave SIGNOFF PASS at both levels, the record check
included, with the same figures, mutant counts and own checks as the run of
``d49e197``::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS acq_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS acq_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   FAIL  utilization    0.227 of 969247 um2 free (start 0.50, allowed 0.49 to 0.60)
   check_floorplan: FAIL (1 failed)

The top's utilization stays in ``signoff/pending``, so none of these runs
signs the design off. The excerpts in ``runs/signoff/`` are from this run.
