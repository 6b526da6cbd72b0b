..
   ----------------------------------------------------------------------------
   eco-1.4.rst : the metal-only ECO of release 1.4
   ----------------------------------------------------------------------------

===========================
Release 1.4 metal-only ECO
===========================

1 Fault
=======

Release 1.3 was searched for faults by a bench of APB transfers around a
core reset, a constrained-random regression and a fresh review (design
review, section 10). The fault chosen for a metal fix is G1: the slot
sequencer's ``chunks_done`` took the finished chunk's number in the cycle in
which the chunk's last slot issued, one cycle before that slot reads the
sample ring. A sample of chunk ``c + 4`` that reaches the slice in that cycle
passes the overrun check and overwrites the sample that the slot is about to
read, so the slot's result is wrong and ``overrun`` stays low (interface
specification, section 6.6). The fix loads ``chunks_done`` with ``cool_q``,
which is the same condition a cycle later (``eco/rtl.patch``).

The testbench's overrun run now ends with the overrun edge test
(``+overrun_edge``, ``tb/acq_overrun_edge.sv``): a slice of its own, driven
through its ports with the top's clocks held, takes a control window and then
twelve windows in which sample 0 of chunk K + 4 arrives 8 cycles before to 3
cycles after chunk K's last slot issues. Each must either carry ``overrun``
or equal the control window. The patched bench on release 1.3's RTL gave, at
W = 48::

   overrun_edge: offset 163 (edge -1): overrun 1, aborted 1, best power 0 slot 0, second power 0 slot 0, ok
   overrun_edge: offset 164 (edge 0): overrun 0, aborted 0, best power 1280 slot 159, second power 320 slot 113,
     FAULT, no overrun and results differ from the control
   overrun_edge: offset 165 (edge 1): overrun 0, aborted 0, best power 320 slot 113, second power 320 slot 115, ok
   FIGURE overrun_edge_faults 1
   BENCH FAIL

On the patched RTL the window at the edge carries ``overrun`` and the figure
is 0, at W = 48, 53 and 64. The top's ECO configuration holds
``bench_overrun_edge_faults`` at 0 as a goal. The slice's configuration
runs the same bench without the test: with the test's own slice in the
bench, the slice's power check took the workload run's activity from that
idle slice and failed ("no clock of the mode func runs in the workload"), so
the test's file, which switches the slice on, is listed for the top's bench
alone.

2 Edits
=======

The slice's round (``eco/acq_slice.tcl``) takes one spare NAND2 of group
``spare_slot_seq_1``, 57 um from the centre of the cells that it changes,
and moves seven standing pins. In release 1.3 the load select of
``chunks_done`` is ``E = slot_issue & chunk_end & !win_start & !win_stop``,
on net ``_13227_`` and inverted on ``_13222_``, and ``cool_q`` registers ``E``
itself. The NAND2 makes the inverse of ``cool_q & !win_start & !win_stop``
from ``cool_q`` and the start and stop gate ``_00721_``. The pins that read
``_13222_`` (the hold select, bit 14's select and the inverter that drives
bits 0 to 6 and 15) move to the NAND2's output, and the pins that read
``_13227_`` for bits 7 to 13 move to that inverter's output. ``cool_q``'s own
input stays on ``E``. The top's round (``eco/acq_top.tcl``) moves metal
revision bit 0's read-path input to its tie-high cell.

The table below gives what each round changed, from its log and the GDS
comparison with release 1.3 (``scripts/mask_diff.py``).

================================= =============================== ===============================
Item                              ``acq_slice``                   ``acq_top``
================================= =============================== ===============================
Spare cells used                  ``spare_slot_seq_1_cell0``      none (the revision tie pair
                                  (``sg13g2_nand2_1``)            of bit 0)
Left in the group                 nand2_2, 2 nor2_1, inv_1,       all 32 groups whole
                                  inv_2, a21o_2, mux2_1,
                                  sdfrbp_1, buf_4, tiehi and the
                                  three tie-low cells
Pins moved                        7 standing pins and the         1
                                  spare's three
Cells added, removed, moved,      0                               0
resized
Nets rerouted                     7                               3
Router and antenna violations     0                               0
Masks changed (GDS comparison)    Metal1, Via1, Metal2, Via2,     Metal1, Via1, Metal2, Via2,
                                  Metal3, Via3, Metal4            Metal3
Area changed, Metal1 / Metal2 /   0.28 / 38.6 / 68.4 um2          0.12 / 2.9 / 2.4 um2
Metal3
================================= =============================== ===============================

The slice's new wires lie on Metal2 and Metal3. Via3 and Metal4 change
because ``_13222_``, which keeps only ``cool_q``'s inverter, loses a 31 um
Metal4 span (two Via3 and 6.3 um2 of Metal4 removed, nothing added). Keeping
Metal4 as released would have meant leaving bit 14's gate on ``_13222_`` and
building its new select from four more spare cells. Metal5, TopMetal1 and
TopMetal2 and their vias are unchanged at both levels, as the sign-off
configurations' frozen layers require.

Global routing with no Metal5 capacity did not by itself keep the slice's
nets off Metal5: the first round laid a 16 um Metal5 segment and stopped on
its layer check. The router now keeps the touched nets to Metal2 and Metal3
(``tools/``). Lowering the router's top layer instead rerouted every net
with wire above it (1,634 nets at the top, 377 violations), so it was not
used.

The spare flops were not used, so the scan chains and the clock tree are
those of release 1.3.

3 Function
==========

``tools/equivalence.sh`` proved each edited routed netlist equal to the
patched RTL resynthesized, the top with the slice boxed and all three clocks
listed, the slice with ``clk_core``. It was seen to refuse two wrong edits:
metal revision bit 1 in place of bit 0 at the top (not equal, naming the
read path's gate ``_09668_``), and the slice's NAND2 with ``cool_q`` on both
inputs, which leaves out the start and stop gate (no proof, exit 2, counted
as a failure).

The patched reference synthesis of the slice has 19,527 cells against
18,862 for release 1.3's RTL. Synthesis gave a different netlist for the
one-line change (its slack estimate fell from 0.06 to 0.003 ns); the
reference is used only for the equivalence proof, and the layout keeps
release 1.3's cells.
