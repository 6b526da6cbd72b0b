.. ---------------------------------------------------------------------------
.. README.rst : edits of released layouts
.. ---------------------------------------------------------------------------

=========================
Edits of released layouts
=========================

1. Release 1.4
==============

Release 1.4 is made in metal alone on release 1.3's routed slice and top.
The build rebuilds release 1.3's levels from the frozen sources, applies the
patches below to a copy of the sources in ``build/eco/src``, synthesizes the
patched RTL as the reference, and runs a metal-only round on each changed
level's routed database. The files are listed below.

============================= ========================================================
File                          Content
============================= ========================================================
``rtl.patch``                 ``chunks_done`` loads with ``cool_q`` in the slot
                              sequencer; ``METAL_REVISION`` is 1
``bench.patch``               the testbench expects ``REVISION`` ``0x0000_1301`` and
                              runs the overrun edge test after the overrun run; both
                              design descriptions list the test's file
``stage.tcl``                 the metal-only round: rewires, routes the touched nets
                              on Metal2 and Metal3, checks and writes the level's
                              results
``acq_slice.tcl``             the slice's edits: one spare NAND2 and seven pins
``acq_top.tcl``               the top's edit: metal revision bit 0
``views.tcl``                 timing view of a changed level at one corner, with the
                              changed slice's views at the top
``spef.tcl``                  parasitics of a changed level at one RC corner
``sdc.tcl``                   hand-off constraints of a changed level, one mode and
                              corner
``trial_revision_edit.tcl``   the trial edit of release 1.3's run record ``trial-
                              revision-edit``, kept as it ran
============================= ========================================================

The round fails when a cell is added, removed, moved or resized, on any
router or antenna violation, when a spare cell that an edit takes is already
in use, and when a layer outside the level's list changes. Its log lists the
spare cells used and left in each group that it touched, and
``reports/10_metal_wires.rpt`` every rerouted net and every shape that the
layout lost or gained.

2. Running
==========

``make eco`` builds both changed levels, with ``build/eco/LEVEL`` holding
the results as ``build/LEVEL`` holds release 1.3's, and proves each edited
netlist equal to the patched RTL (``tools/equivalence.sh``, the slice boxed
at the top, every clock listed). ``make signoff-eco`` runs the sign-off
configurations ``acq_slice_eco`` and ``acq_top_eco``, and
``make eco-own-checks`` the project's own checks on the changed design, the
GDS mask comparison against release 1.3 included. ``make eco-bench`` runs the
patched testbench alone.
