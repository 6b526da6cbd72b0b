..
   ----------------------------------------------------------------------------
   trial-revision-edit.rst : metal revision bit 0 set in metal alone
   ----------------------------------------------------------------------------

==========================================
Trial metal revision edit on release 1.3
==========================================

1 Edit
======

Release 1.3's top reads metal revision 0. In the pair of bit 0,
``u_reg_file.g_metal[0].u_metal_bit.u_tie_low`` (``sg13g2_tielo``) drives
net ``_00964_`` into pin B2 of ``_09817_`` (``sg13g2_a221oi_1``) on the read
path of ``REVISION``, and ``u_tie_high`` (``sg13g2_tiehi``), abutted to its
east, drives only its own net ``_09152_``. The trial moved B2 to ``_09152_``
and left the tie-low output open, which sets bit 0 and makes the register
read ``0x0000_1301``.

The base was the top's routed database of the 15:25 UTC build (DEF MD5
``ef80afd4``, the layout of run record ``spare-checks``), copied with the
slice's abstract and timing views into a scratch folder. The flow settings
and RTL were those of commit ``a7d97a0``, which the work tree still holds.

2 Command
=========

``eco/trial_revision_edit.tcl`` ran in the router with three threads, as a
flow stage runs, with the base copy in ``ECO_BASE``::

   FLOW_BLOCK=acq_top FLOW_BUILD=$DIR FLOW_RESULT=$DIR FLOW_SDC=constraints/acq_top.func.sdc \
     ECO_BASE=$DIR/base FLOW_THREADS=3 $PLACE_ROUTE eco/trial_revision_edit.tcl

It opened an incremental global route, moved the pin, removed the wires of
both tie nets, closed the global route and ran the detailed router on
Metal2 to Metal5. The run took about 2 s, and its log gives::

   eco: _09817_/B2 from _00964_ to _09152_
   eco: 34212 cells, none added, moved or resized
   eco: 0 router violations
   eco: net _00964_ rerouted, 7 shapes before and 0 after
   eco: net _09152_ rerouted, 0 shapes before and 7 after
   eco: 12 shapes removed or added
   eco: wires changed on Metal2, Metal3
   eco: vias changed Via1_XY, Via1_YY, Via2_YX

The router reached 0 violations in its first pass, and its antenna check
found 0 net and 0 pin violations. No other net was rerouted, and the DEF's
components and special nets are unchanged. The netlist differs from release
1.3's in the one pin. Two runs of the script gave the same DEF.

The script's checks were each seen to fail once. On the edited database as
base it stopped with ``FLOW-FAIL: revision bit 0 is not read from its
tie-low cell alone``. A copy that moved ``_09817_`` by one site after routing
stopped with ``FLOW-FAIL: the edit changed cells``. A copy that kept the
spare stage's dont-touch mark on the tie nets was stopped by the database at
the disconnection of B2, so the script lifts the mark for the move.

3 Layers changed
================

The table below compares the read path's wire before and after the edit.
Coordinates are in um.

============ ================ ====================== ====================== ============================ ======
Net          Driver           Metal3                 Metal2                 Vias                         Length
============ ================ ====================== ====================== ============================ ======
``_00964_``  ``u_tie_low``    5.76 um at y 1383.06   1.635 and 3.36 um      Via1_XY at the tie pin,      10.76
                                                                            Via1_YY at B2, two Via2_YX
``_09152_``  ``u_tie_high``   3.84 um at y 1384.32   2.895 and 0.42 um      Via1_YY at the tie pin,      7.16
                                                                            Via1_YY at B2, two Via2_YX
============ ================ ====================== ====================== ============================ ======

The Via1_YY on B2 is the same shape before and after, so only its net
changed. Both DEFs were streamed with the flow's GDS merge and compared by
XOR in KLayout. Over the whole die the top cell's own shapes differ on
Metal2 (3 polygons) and Metal3 (2 polygons), and 6 via instances differ
(3 gone, 3 new), all within 6.0 by 3.7 um beside the pair. Flattened through
every level in a 60 by 50 um window around the pair, the layers below differ.

========= ======= ======== ============
Layer     GDS     Polygons Area (um2)
========= ======= ======== ============
Metal1    8/0            0 0
Via1      19/0           2 0.072
Metal2    10/0           3 1.136
Via2      29/0           4 0.144
Metal3    30/0           2 2.036
========= ======= ======== ============

The edit therefore changes the Via1, Metal2, Via2 and Metal3 masks. The
Via1 enclosures lie inside the tie cells' Metal1 pins, so Metal1 is unchanged,
as the specification states for a net that rises to Metal3 (section 9.2).

4 Function
==========

A copy of the RTL with ``METAL_REVISION`` set to ``4'h1`` in the register
file was the reference. The check ran as ``tools/equivalence.sh`` runs it,
with three changes that the routed top needs: the slice is a black box on
both sides, the top's scan outputs are left open in the netlist copy
because port buffers drive them there, and all three clocks are listed. The
results are listed below.

===================== ==================== ============ ======== ====================================
Netlist               RTL                  Result       Time (s) Difference
===================== ==================== ============ ======== ====================================
release 1.3           as released (0)      equal        2.7
edited                patched (1)          equal        2.6
edited                as released (0)      not equal    22       bit 0 of the register file's read
                                                                 data, at ``_09817_`` and the
                                                                 tie-high cell
release 1.3           patched (1)          not equal    20       the same bit, with the tie-low
                                                                 cell's net named as the fix
===================== ==================== ============ ======== ====================================

The proofs took seconds at the top, so no proof at the register file's level
was needed. The synthesis stages could not guide them, because they name the
slice without defining it, and the proofs finished without them. The
project's revision tie check (``scripts/check_spares.py ties``) passed on
the edited DEF with the patched RTL, and failed with the released one::

   FAIL  bit 0: used cell is sg13g2_tiehi, METAL_REVISION bit 0 needs sg13g2_tielo
   metal-ties acq_top: FAIL

5 DRC around the pair
=====================

The window of section 3, from (1330, 1360) to (1390, 1410) um, was cut out of
both streamed layouts, flattened, and run through the kit's KLayout DRC deck
in deep mode without the density rules, in about 50 s each. Both gave 1017
markers, the same in each, and every marker lies within 0.13 um of the
window's cut edge. No marker lies further inside, and the edit added none.

6 Not run
=========

The following were not run on the edited layout:

* DRC of the whole top (over 20 minutes at three threads) and the kit's
  stricter antenna deck.
* LVS of the edited layout against the edited netlist.
* Extraction, timing and the hand-off views. The rerouted net carries a
  constant.
* The testbench and gate-level simulation on the patched RTL and netlist.
* Sign-off, which would need the ECO's own configuration with a frozen
  table.

The patch of ``METAL_REVISION`` and of the testbench's expected ``REVISION``
that section 9.2 of the specification asks for was not written. The RTL copy
here was edited by hand. Only bit 0 was tried.

``tools/equivalence.sh`` does not run on the top's routed netlist as it
stands. It does not box the slice, so the reference stops on the slice's
memory macros, which it is not given. Its netlist step then stops on the
scan outputs, which port buffers drive in that netlist, and it lists only
``clk_core``. The tie-low net keeps
its global-route guide without a wire, which the router's antenna check
notes and skips.
