.. ---------------------------------------------------------------------------
.. integration.rst : notes for placing Bingen-ACQ in the chip top
.. ---------------------------------------------------------------------------

============================
Bingen-ACQ integration notes
============================

1. Deliverables
===============

``make handoff`` collects the views of the top level ``acq_top`` and of the
partition ``acq_slice`` in ``build/handoff/``. They are rebuilt from the
repository and are never committed.

=============================== =================================================
View                            Content
=============================== =================================================
``acq_top.gds``                 layout with the four slices and the kit's SRAMs
                                merged in
``acq_top.lef``                 abstract: outline, pins, obstructions
``acq_top_{slow,typ,fast}.lib`` timing views, one session per corner
``acq_top.v``                   routed netlist
``acq_top.spef``                parasitics from the flow's extraction, nominal RC
``acq_top.MODE.sdc``            constraints of each mode (``func``, ``scan_shift``,
                                ``mbist``), as the views were written
``acq_slice.*``                 the same views of the partition
=============================== =================================================

The corners are the kit's ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C`` (the SRAMs' fast view is ``fast_1p32V_m55C``). The
timing views are written from constraints without driving cells, so that the
clock port's driver is not counted into every arc. The static drop and
electromigration results at peak power are those of the sign-off runs,
summarized in ``runs/signoff/``.

The slice's abstract has its TopMetal1 supply pins reaching 0.22 um, and its
obstruction 0.63 um, past its outline at the south and north edges. The top
leaves 30 um channels around every slice, and its DRC is clean with the
slices placed.

2. Outline and pins
===================

The block is a rectangle of 3,060 by 2,169.7 um. The pins sit on the edges as
follows.

=========================== ===================================================
Pins                        Edge
=========================== ===================================================
``clk_core``, ``clk_smp``,  south edge at the southwest corner, beside the RF
``rst_core_n``,             front end
``rst_smp_n``, ``smp_*``
``clk_apb``, ``rst_apb_n``, north edge, west half, ending at the middle
``apb_*``, ``res_*``
``test_mode``, ``scan_*``,  north edge, east half
``mbist_*``
=========================== ===================================================

Signal routing uses Metal1 to Metal5. TopMetal1 and TopMetal2 carry only the
supply grid, and the chip top may route over the block on TopMetal2 only
where it leaves the block's straps alone.

3. Supply
=========

The block has one supply, VDD at 1.2 V, and one ground, VSS. They enter only
at twelve taps on TopMetal2, three of each net on the east edge and three on
the west edge, at the heights below (um from the south edge). The chip grid
must join every tap.

====== ======================
Net    Tap heights (um)
====== ======================
VDD    350, 1,070, 1,790
VSS    380, 1,100, 1,820
====== ======================

The static drop limit of 2% at 1.25 times the workload's power is shared as
1.0% for the top and 0.6% inside each slice. The chip grid's own drop to the
taps comes on top of this and is the chip's budget.

4. Clocks and resets
====================

``clk_core`` enters at the southwest corner. The flat insertion delay from
the pin to any register is at most 5.1 ns at the slow corner, which the
tracking channels' clock must match. ``clk_smp`` and ``clk_apb`` are
asynchronous to it and to each other. Each reset is asserted asynchronously
and released inside the block; the minimum lengths are given in the
interface specification, section 8.

5. Software sequence
====================

After every core reset, software loads each slice's codes under its hold bit
(``CTRL.hold``, then ``CODE_ADDR``, ``CODE_LO``, ``CODE_HI`` for each word),
writes the assistance entries through ``TAB_ADDR``, ``TAB_LO`` and
``TAB_HI``, sets ``LOADED``, writes ``CODE_LEN``, ``IF_FREQ`` and
``REF_SAMPLE``, clears the hold bits, sets ``CTRL.run`` and starts entries
through ``START``. Results arrive on ``res_*``. A core reset leaves the
memories' contents undefined and clears ``LOADED``, so the reload is needed
after each one, and after memory BIST, which must be followed by a core
reset.

An entry is updated only while it is not pending: software writes all its
words and then writes ``START``. A write to a pending entry is refused with
``apb_pslverr``.
