..
   ----------------------------------------------------------------------------
   signoff-clean-checkout.rst : make signoff from an empty build folder
   ----------------------------------------------------------------------------

======================================
Sign-off rebuilt from a clean checkout
======================================

1 Run
=====

Commit ``d3f3267`` was cloned into a new folder with no ``build/`` and no
folder of locked limits beside it, and ``make -k signoff JOBS=8
FLOW_THREADS=8`` was run there. It builds both levels from RTL to GDS, the
ECO round and the timing views included, runs the sign-off command on each
level and then the project's own checks. It took 57 minutes 39 seconds of
wall-clock time, with at most 3.3 GB resident.

=============================== ======================
Step                            Wall-clock time
=============================== ======================
``acq_slice``, RTL to views     30 seconds
``acq_slice`` sign-off          21 minutes
``acq_top``, RTL to views       34 seconds
``acq_top`` sign-off            20 minutes
own checks                      16 minutes
=============================== ======================

2 Result
========

Both levels give SIGNOFF PASS. The lock check has nothing to compare in a
clean checkout, so it reads N/A there; in the working tree it passes::

   SIGNOFF PASS acq_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS acq_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The final DEF and netlist of both levels are byte for byte those of the
working build from which the earlier figures came; the GDS files differ
only as written. Every figure below equals the earlier runs'.

=============================== ================== ==================
Figure                          ``acq_slice``      ``acq_top``
=============================== ================== ==================
setup slack, slow (ns)          +0.767             +0.767
hold slack (ns)                 +0.096             +0.097
static drop VDD / VSS           0.094% / 0.077%    0.945% / 0.967%
power at the workload (mW)      52.55              231.45
mutants, all modules            27 of 30           26 of 30
mutants, control logic          16 of 20           16 of 20
line / branch coverage          99.9% / 99.4%      99.9% / 99.0%
=============================== ================== ==================

The own checks pass, flat timing (setup +0.626 ns, hold +0.086 ns,
insertion 2.40 ns, skew 0.16 ns), scan shift through all 20 chains, the
four-state reset check, the reset domains, electromigration (worst 36.0% of
the DC limit) and the strict antenna check (0 markers), except one::

   FAIL  utilization    0.219 of 1004174 um2 free (start 0.50, allowed 0.49 to 0.60)
   check_floorplan: FAIL (1 failed)

That item stays in ``signoff/pending``. So the run does not sign the design
off. Excerpts are in ``runs/signoff/``.
