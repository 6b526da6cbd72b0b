.. ---------------------------------------------------------------------------
.. README.rst : edits of released layouts
.. ---------------------------------------------------------------------------

=========================
Edits of released layouts
=========================

1. Contents
===========

This folder holds the scripts that change a released routed layout in place.
They are listed below.

============================= ==================================================
File                          Edit
============================= ==================================================
``trial_revision_edit.tcl``   Sets metal revision bit 0 of the top from 0 to 1
                              in metal alone, by moving the read path's input
                              from the pair's tie-low cell to its tie-high cell
============================= ==================================================

The script reads the base release's ``final.odb``, moves the pins, reroutes
the two tie nets and writes ``revision_edit.odb``, ``revision_edit.def`` and
``revision_edit.v``. It fails when a cell is added, moved or resized, on any
router violation or antenna violation, and when a pair is not in the state
that release 1.3 built (tie-low cell in use, tie-high cell free). The report
``reports/revision_edit_wires.rpt`` lists every rerouted net and every wire
and via that the layout lost or gained.

2. Running
==========

The router runs the script as it runs a flow stage (``PLACE_ROUTE`` in the
tools' make include, see ``tools/``), with these variables:

=============== ===========================================================
Variable        Value
=============== ===========================================================
``FLOW_BLOCK``  ``acq_top``
``FLOW_BUILD``  folder for the reports
``FLOW_RESULT`` folder for the edited database, DEF and netlist
``FLOW_SDC``    ``constraints/acq_top.func.sdc`` (read by the flow library)
``ECO_BASE``    folder with the base release's ``final.odb`` and the slice
                views that it was built with (``acq_slice.lef`` and
                ``acq_slice_*.lib``)
=============== ===========================================================

The edited netlist is proved against a copy of the RTL whose
``METAL_REVISION`` carries the new value (Bingen-ACQ design specification,
section 9.2).
