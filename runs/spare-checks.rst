..
   ----------------------------------------------------------------------------
   spare-checks.rst : spare reach, revision ties and unclocked spare flops
   ----------------------------------------------------------------------------

=================================================
Spare reach, revision ties and unclocked flops
=================================================

1 Checks
========

Three checks of the routed levels cover findings E1, E4 and E10 of the
design review (Design review results, section 9). Each is part of
``make own-checks``, prints one PASS or FAIL line for every item and a closing line for each level, and
exits non-zero on any FAIL. A missing file, a DEF statement or report line
that cannot be read, or an empty result (no registers, groups, tie pairs or
listed pins) is a FAIL.

=================== ================================ ===============================================
Target              Script                           Rule
=================== ================================ ===============================================
``spare-reach``     ``scripts/check_spares.py``      90% of each module's registers within 120 um
                                                     (Manhattan) of a group's centre, both levels
``metal-ties``      ``scripts/check_spares.py``      each revision bit's pair FIXED, in one row,
                                                     abutted, free output driving nothing, used output
                                                     with a load, used cell tielo for a 0 of
                                                     ``METAL_REVISION``
``unclocked-check`` ``scripts/check_unclocked.tcl``  unclocked register pins are spare flops only,
                                                     exactly one in each group, both levels
=================== ================================ ===============================================

``spare-reach`` takes the modules and group counts from ``spare_groups`` in
each level's flow settings and the registers from the DEF, as the cells of
a module whose Liberty cell has a flip-flop or latch group. A group's centre
is the mean of the centres of its cells and tie cells. The 90% figure is the
nearest rank. ``metal-ties`` reads ``METAL_REVISION`` from the RTL and the
nets of the top's DEF. ``unclocked-check`` runs in the router on each level's
``final.odb`` with the kit's slow Liberty, the slice's own timing view at the
top, and the level's ``func`` constraints. It parses the list that
``check_setup -verbose -no_clock`` writes, and a report without its count
line fails. ``SPARE_FROM`` and ``SPARE_SETUP`` point the checks at a copy of
the layouts and flow settings.

2 Spare reach
=============

The first layouts of release 1.3 (flow of commit ``92ee467``, built at
11:49 UTC) placed two or three groups a module at the centres of equal parts
of its registers. The spare stage now places the groups at k-means centres
of the registers. Its latest layouts (built at 15:24 and 15:25 UTC, DEF MD5
``a5815982`` for the slice and ``ef80afd4`` for the top) have 30 groups in
the slice and 32 at the top. The table below gives the distance from each
register to the nearest group's centre, in um.

================= ===== ========= ====== ====== ====== ====== ====== ====== ====== ======
Module            Level Registers Groups Median 90%    Max    Groups Median 90%    Max
                                  (old)  (old)  (old)  (old)  (new)  (new)  (new)  (new)
================= ===== ========= ====== ====== ====== ====== ====== ====== ====== ======
``u_slot_seq``    slice       227      2  111.0  249.3   1034     10   49.1   80.7    619
``u_win_if``      slice       461      2  109.0  237.5    837      6   59.5  112.8    657
``u_coh_update``  slice       200      3  150.4  300.4    499     14   40.4   88.5    199
``u_reg_file``    top         360      2  125.7  240.0    740     10   54.0  100.9    465
``u_scheduler``   top         871      3  154.9  282.1    706     16   60.1  101.9    349
``u_peak_sorter`` top         486      2  125.5  193.5    268      6   68.0  109.7    155
================= ===== ========= ====== ====== ====== ====== ====== ====== ====== ======

Every module failed on the old layouts and passes on the new ones::

   FAIL  u_coh_update          3       200    150.4    300.4    499.0
   spare-reach acq_slice: FAIL (90% of registers within 120 um of a group's centre)
   PASS  u_win_if              6       461     59.5    112.8    656.6
   spare-reach acq_slice: PASS (90% of registers within 120 um of a group's centre)

The register counts equal those of the specification (section 5.4). Its
reach figures for the old layouts differ from these by up to 12 um, because
they were measured to other centres. The limit is 120 um (specification,
section 5.4), and every module meets it (112.8 um at most). An earlier build
of the k-means stage with 18 and 20 groups (15:13 and 15:14 UTC) failed it,
with 144.7 um for ``u_peak_sorter``, and so did the next with 8 groups for
``u_slot_seq`` (126.7 um), which now has 10. The farthest registers of
``u_slot_seq`` and ``u_win_if`` still lie more than 600 um from a group,
which the 90% rule allows.

3 Metal revision ties
=====================

In the old top every pair failed. The cells were PLACED, bits 1 and 2 lay in
different rows, and each free ``sg13g2_tiehi`` drove a net of its own::

   FAIL  bit 1: u_reg_file.g_metal[1].u_metal_bit.u_tie_high is PLACED, not FIXED
   FAIL  bit 1: rows at y = 1334.34 and 1330.56 um
   FAIL  bit 1: centres 0.48 um apart, 1.92 um when abutted

In the new top every pair is FIXED in one row with centres 1.92 um apart,
and each ``sg13g2_tielo`` in use drives one pin of the read path, as a 0 of
``METAL_REVISION`` needs. Synthesis leaves each free cell's output on a net
of its own, which the metal bit's RTL names and which has no other pin. The
rule takes such a net as open, and fails when the free output reaches any
other pin::

   PASS  bit 0: sg13g2_tielo drives _00964_ (2 pins), sg13g2_tiehi open, both FIXED at y = 1383.48 um, centres 1.92 um apart
   metal-ties acq_top: PASS

A first version of the rule asked for no net at all and failed on every
bit of the new top for that net alone.

4 Unclocked registers
=====================

Every layout passes. The old levels list 7 unclocked clock pins each, the
new slice 30 and the new top 32, each one the ``CLK`` pin of a group's
``sg13g2_sdfrbp_1``::

   PASS  spare_scheduler_15_cell8/CLK  spare flop of u_scheduler
   PASS  32 spare flops unclocked, one in each of 32 groups
   unclocked-check acq_top: PASS

5 Bad inputs
============

Each check was seen failing on the inputs in the table below. The DEF and
database copies were edited by hand or by a short router session. The tie
cases start from the passing copy of section 3, and revision 5 is an RTL
copy with ``METAL_REVISION`` set to 5.

============================================ =================== ====================================================
Input                                        Check               Result
============================================ =================== ====================================================
old layouts                                  ``spare-reach``     FAIL on all six modules
old top                                      ``metal-ties``      FAIL on all four bits
bit 3's free output joined to a gate input    ``metal-ties``      FAIL on bit 3, two cells drive a load
bit 2's ``u_tie_high`` PLACED                ``metal-ties``      FAIL on bit 2, not FIXED
bit 1's ``u_tie_high`` one site east         ``metal-ties``      FAIL on bit 1, centres 2.40 um apart
revision 5                                   ``metal-ties``      FAIL on bits 0 and 2, tiehi needed
a ``)`` removed from a net of bit 0          ``metal-ties``      FAIL, connection cannot be read
``PLACED`` spelt ``PLACD`` in a component    ``spare-reach``     FAIL, unknown component attribute
a module name in ``spare_groups`` changed    ``spare-reach``     FAIL, no registers, no groups, stray groups
folder without layouts                       all three           FAIL, file missing
old slice, a register's clock disconnected   ``unclocked-check`` FAIL, ``u_slot_seq.advance_count_q[0]`` listed
old slice, one spare flop removed            ``unclocked-check`` FAIL, 6 flops for 7 groups
old slice, every spare flop removed          ``unclocked-check`` FAIL, the report holds no count line
============================================ =================== ====================================================

6 Not checked
=============

``metal-ties`` does not trace the used cell's load to the read data of the
REVISION register. It counts the pins on the net only. The nets are read
from the DEF's NETS section, and SPECIALNETS is not read.
``unclocked-check`` runs at the slow corner and the ``func`` mode only. The
sign-off runs of the new layouts were not made here.
