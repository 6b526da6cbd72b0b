..
   ----------------------------------------------------------------------------
   release-1.5.rst : the sign-off runs of release 1.5
   ----------------------------------------------------------------------------

=========================
Release 1.5 sign-off runs
=========================

1 Runs
======

Release 1.5 is built from RTL on new base layers. Its RTL fixes faults G1 to
G6 of design review section 10 (errata X1 to X5 of releases 1.3 and 1.4, and
the overrun edge that release 1.4 fixed in metal), and is frozen at commit
``a85017b``. The layout scripts are those of releases 1.3 and 1.4.

The working tree's build of the frozen RTL ran ``make signoff
SIGNOFF_ARGS=--record`` and renewed ``runs/signoff.csv`` (commit
``5bdb37b``). Commit ``cb5ccac`` was then cloned into an empty folder beside
the working checkout, where sign-off's ``lock`` check finds the lock, and one
command, ``make signoff SIGNOFF_ARGS=--release`` (8 jobs, the Makefile's
default), rebuilt both levels from RTL to GDS, signed them off under the
release bars and ran every own check, in 1 h 1 min 16 s (runs of 25 December 2026). ``make handoff`` then
built the views from the same build in 63 s. The results are listed
below.

============================================= ==========================================
Step                                          Result
============================================= ==========================================
``acq_slice``, ``--record`` (working tree)    SIGNOFF PASS, 29 passed
``acq_top``, ``--record`` (working tree)      SIGNOFF PASS, 30 passed, goal
                                              ``bench_overrun_edge_faults`` = 0 and
                                              levels included
own checks (working tree)                     all pass (make exit 0)
``acq_slice``, ``--release`` (clean clone)    SIGNOFF PASS, 30 passed, ``lock`` and
                                              record included
``acq_top``, ``--release`` (clean clone)      SIGNOFF PASS, 31 passed, ``lock``, record,
                                              levels and goals included
own checks (clean clone)                      all pass (make exit 0); scan shift and
                                              scan capture pass at both levels
Bench runs in all, slice / top (clean clone)  37.9 s / 35.4 s (``rtl_simulation_s``,
                                              limit 40 s)
``make handoff`` (clean clone)                views of both levels in 63 s, drop
                                              report PASS at both, constraints free
                                              of the sign-off installation
CI, fresh clone of ``5bdb37b``, empty HOME,   passed in 17 min 17 s, beside the record
4 threads                                     run's last own checks
============================================= ==========================================

2 Figures
=========

Release 1.4's figures are those of its release run (run record
``release-1.4``), which equal release 1.3's. Release 1.5's come from the
record run and are the same in the release run, whose record check compares
them.

=================================== ==================== ====================
Figure                              Release 1.4          Release 1.5
=================================== ==================== ====================
Setup slack, slow, slice / top      +0.733 / +1.055 ns   +0.755 / +1.031 ns
Hold slack, fast, slice / top       +0.094 / +0.101 ns   +0.099 / +0.107 ns
Flat setup slow / hold fast         +0.707 / +0.087 ns   +0.728 / +0.082 ns
Flat insertion / skew, slow         not recorded         2.375 / 0.297 ns
Drop VDD / VSS, slice               0.087% / 0.079%      0.121% / 0.076%
Drop VDD / VSS, top                 0.738% / 0.721%      0.849% / 0.721%
Supply electromigration, worst use  22.1%                22.0%
Power, slice / top                  49.99 / 221.12 mW    49.58 / 219.51 mW
Cells synthesized, slice / top      18,862 / 10,903      18,879 / 10,908
Mutants caught, slice               27 of 30, 17 of 20   27 of 30, 18 of 20
Mutants caught, top                 26 of 30, 16 of 20   26 of 30, 17 of 20
Top gcell edges over capacity       25                   38
Scan chains, flops                  16,540               16,541
``REVISION``                        ``0x0000_1301``      ``0x0000_1500``
=================================== ==================== ====================

3 Figures that got worse
========================

The top's worst VDD drop rose from 0.738% to 0.849% of the supply, against
its 1.0% share. The worst point lies at (1312.8, 1685.9) um on the Metal1
rail of the spine's west edge, beside the peak sorter's registers. The clock
tree builder placed the level-7 buffer ``clkbuf_7_0_0_clk_core``
(``sg13g2_buf_16``) there, at (1300.3, 1685.9) um, where release 1.4 had it
at (1483.2, 1289.0) um, and that buffer switches every cycle. At the same
point release 1.4's layout dropped 7.87 mV against 10.19 mV now. The VSS
drop is unchanged.

The slice's worst VDD drop rose from 0.087% to 0.121% against its 0.6%
share, at (566.2, 492.0) um among a cluster of the correlator's gates that
the changed netlist's placement packed between two straps.

The top's setup slack fell by 24 ps and the flat hold slack at the fast
corner by 5 ps, both from the moved placement, and well within the margins.
The top's global routing left 38 gcell edges over capacity against 25, in
the same tightest area of the spine's middle, and detailed routing completed
them with 0 violations (``top-groute-overflow``, section 8).

4 Errata before and after
=========================

Each fault's test failed on release 1.3's RTL and passes on release 1.5's
(design review, sections 10 and 11). Release 1.4 fixed G1 in metal alone.

===== ===== ================================ ========================== =====================
Fault Erra- Test                             Release 1.3                Release 1.5
      tum
===== ===== ================================ ========================== =====================
G1    none  overrun edge, sign-off bench     1 of 12 arrival cycles     0 of 12
                                             wrong, no overrun
G2    X1    ``bist_short_request``,          fail; 3 BIST runs fail     pass; 3 pass
            ``bist_after_done``, regress
            BIST runs
G3    X2    ``bist_table_access``, regress   fail; 15 of 20 seeds fail  pass; 0 of 40 fail
G4    X3    ``sample_reset_last_chunk``      aborted flags 1 1          0 0, window's peak
G5    X4    ``bist_code_after_done``         ``apb_pslverr`` 1          0
G6    X5    ``core_reset_after_answer``,     error 1 and data 0; 56 of  ``41435131``, error 0;
            ``make reset-apb``               25,464 transfers fail      0 fail
===== ===== ================================ ========================== =====================

The review of release 1.5's changes added twelve cases, all passing, and
found no RTL fault (design review, section 11). The regression passed its
40 seeds and three BIST runs at ``b246f17`` (``regression-1.5``).

5 Scan capture
==============

The scan capture simulation (``runs/scan-capture.rst``) loaded 66 patterns
into release 1.5's final netlists, gave one capture clock and unloaded. No
compared flop differed from the logic's value.

============= ======== ======== ======== ======== ===== ==========
Level         Chained  Compared Memory   Crossing Spare Mismatches
============= ======== ======== ======== ======== ===== ==========
``acq_slice`` 3,615    3,295    320      0        30    0
``acq_top``   16,541   14,802   1,408    331      152   0
============= ======== ======== ======== ======== ===== ==========

The memory, crossing and spare columns count the flops excluded by class.
The top's run compares the slices' flops as well.

Stuck-at fault coverage is not computed by any tool here.

6 Not run or not met
====================

- The top's global routing still leaves gcell edges over capacity (38).
- The release run's bench time is a wall time. The slice's 37.9 s in the
  first release run left about 5% to sign-off's 40 s (34.6 s in the run of
  section 7), and a loaded machine can push it over
  (``runs/bench-time.rst``).
- The layout pictures and the spare table of the integration notes come
  from the record run's build; the release run's build gave the same
  pictures byte for byte and the same table.
- The memories are neither held nor bypassed in test mode, and capture
  across clocks is simulated without delays.

7 Release commit
================

Commit ``f906d95`` was the first release commit. Its CI run stopped after
648 s on a full disk: each of the nineteen review cases kept its compiled
model (about 160 MB), and the cases took 2.9 GB of the clone. Commit
``75ef3e5`` deletes each case's model once it has run and keeps its build
and run logs; a case still fails on a failed build, a run without its single
pass line, or a forced fault (``REVIEW_DEFINES=REVIEW_WRONG_ID`` fails
``apb_reset_table_read`` and the make exits 2). No design, constraint,
layout or sign-off file changed.

Commit ``75ef3e5`` was then cloned into an empty folder beside the working
checkout, and the release run of section 1 was repeated there with one
command (runs of 25 December 2026). Its excerpts in ``runs/signoff/`` come
from this run, written by ``scripts/signoff_excerpts.sh``.

============================================= ==========================================
Step                                          Result
============================================= ==========================================
``make signoff SIGNOFF_ARGS=--release``       make exit 0 in 49 min 53 s, 8 jobs
``acq_slice``, ``--release``                  SIGNOFF PASS, 30 passed, ``lock`` and
                                              record included
``acq_top``, ``--release``                    SIGNOFF PASS, 31 passed, ``lock``, record,
                                              levels and goals included
                                              (``bench_overrun_edge_faults`` = 0)
own checks                                    all pass, scan shift and scan capture
                                              at both levels (0 mismatches)
Bench runs in all, slice / top                34.6 s / 24.9 s (``rtl_simulation_s``,
                                              limit 40 s)
Mutants, all / control                        slice 27 of 30, 18 of 20; top 26 of 30,
                                              17 of 20
``make handoff``                              views of both levels in 44 s
CI, fresh clone of ``75ef3e5``, empty HOME,   passed in 18 min 6 s; at most 1.8 GB of
4 threads                                     disk in the clone, sampled every 10 s
============================================= ==========================================

The final DEF and netlist of both levels are byte for byte those of the
first release run, so every layout figure of section 2 stands: setup
+0.755 / +1.031 ns, hold +0.099 / +0.107 ns, drop VDD 0.121% / 0.849%, power
49.58 / 219.51 mW, 18,879 / 10,908 cells (slice / top), and the layout
pictures are unchanged. KLayout's layout comparison finds the GDS of both
levels equal to the first run's, though the files are not equal byte for
byte.
