..
   ----------------------------------------------------------------------------
   spare-fix-delay.rst : slow-corner delay of an enable fix in spare cells
   ----------------------------------------------------------------------------

==========================================
Delay of an enable fix made of spare cells
==========================================

1 Case
======

The typical metal-only fix qualifies a register's enable with one more term
(``en_new = en & qual``). The enable is cut from the register's input, runs
d um to the nearest spare group, is gated there with ``qual``, and runs d um
back. This run gives the setup slack that such a fix costs at the slow corner
(1.08 V, 125 C), for the revised group mix (``sg13g2_nand2_1``,
``sg13g2_nand2_2``, two ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_inv_2``,
``sg13g2_a21o_2``, ``sg13g2_mux2_1``, ``sg13g2_sdfrbp_1``, ``sg13g2_buf_4``,
``sg13g2_tiehi`` and the tie-low cells). The result sets the distance from
90% of a module's registers to the nearest group, first proposed as 150 um
(Manhattan). The levels' setup slack is about 0.8 ns (specification,
section 5.4).

2 Model
=======

Each case is one path in a small netlist that the script writes and times
with OpenSTA and the kit's slow Liberty (``sg13g2_stdcell_slow_1p08V_125C``).
The enable is driven by an ``sg13g2_nand2_1`` whose input has a 0.15 ns slew.
Before the fix it drives 10 fF, the D pin of an ``sg13g2_sdfrbpq_1`` included.
After the fix the D pin moves to the spare output, and the rest of the old
net (25.4 um of wire) stays on the driver. The two gates of a spare pair are
joined by 5 um of wire. ``qual`` arrives early, and B1 of ``sg13g2_a21o_2`` is
tied low.

The wires are taken from the kit's extraction rules, the tables that sign-off
extraction uses, and not from the technology LEF. Metal2 lies between Metal1
and Metal3, Metal3 between Metal2 and Metal4, both at minimum width (0.2 um)
with a neighbour at minimum spacing (0.21 um) on either side. The coupling to
those neighbours is counted as capacitance to ground. This gives
0.440 ohm/um and 0.281 fF/um on both layers. Half of each d runs on Metal2 and
half on Metal3, as a chain of pi sections of at most 10 um in a SPEF. OpenSTA's
default delay calculator reduces each net to a pi model with Elmore delays to
its loads. At 300 um the wire's own delay is only about 6 ps (132 ohm and
84 fF), so the added delay comes from gate loading.

A second run takes the rules' widest neighbour spacing (2.52 um), which is an
isolated wire of 0.158 fF/um on Metal2 and 0.154 fF/um on Metal3.

3 Command
=========

The script ``scripts/spare_fix_delay.tcl`` runs under ``make spare-fix-delay``.
The output folder is set by ``SPARE_DELAY_DIR``, and the isolated-wire run by
``SPARE_DELAY_SPACING=2.52``. The script fails when the Liberty or the rules
are missing, when a cell is not in the Liberty, when a rules table or row is
absent or unreadable, when a gate's net has no parasitics, or when a path
report cannot be parsed. The four failures below were seen once each::

   FAIL  .../sg13g2_stdcell_slow_1p08V_150C.lib is missing
   FAIL  sg13g2_nand2_1 is not in .../RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
   FAIL  table 'Metal 2 OVER 1 UNDER 3' has no row at 0.3 um
   FAIL  no table 'Metal 2 OVER 1 UNDER 3' in the extraction rules

4 Results
=========

The table below gives the dense-wire run. Edges are rise/fall at the
register's D pin, in ns. "Added" is the arrival at D against the path before
the fix, and "Derated" the same with a late derate of 1.05 on data cells and
nets. "Slack loss" is the derated change in setup slack, which also holds the
register's longer setup time at the slower D slew. "Left" is 0.80 ns less the
worse slack loss.

=================  ======  ===========  ===========  ===========  ===========  =========
Spares             d (um)  Added        Derated      Slack loss   Slew at D    Left
=================  ======  ===========  ===========  ===========  ===========  =========
nand2_1 + inv_1    50      0.34/0.35    0.35/0.37    0.36/0.36    0.12/0.10    +0.44
nand2_2 + inv_2    50      0.30/0.33    0.31/0.34    0.30/0.32    0.07/0.06    +0.48
nand2_1 + inv_2    50      0.32/0.34    0.34/0.36    0.33/0.34    0.08/0.06    +0.46
a21o_2             50      0.33/0.42    0.35/0.45    0.34/0.43    0.08/0.08    +0.37
a21o_2 + buf_4     50      0.45/0.52    0.47/0.55    0.46/0.52    0.05/0.04    +0.28
nand2_1 + inv_1    100     0.49/0.55    0.52/0.57    0.56/0.59    0.20/0.17    +0.21
nand2_2 + inv_2    100     0.42/0.48    0.44/0.51    0.45/0.50    0.12/0.10    +0.30
nand2_1 + inv_2    100     0.46/0.51    0.48/0.54    0.49/0.53    0.12/0.11    +0.27
a21o_2             100     0.47/0.60    0.49/0.63    0.50/0.63    0.12/0.12    +0.17
a21o_2 + buf_4     100     0.56/0.67    0.59/0.71    0.58/0.68    0.07/0.06    +0.12
nand2_1 + inv_1    120     0.55/0.62    0.58/0.65    0.63/0.67    0.24/0.20    +0.13
nand2_2 + inv_2    120     0.47/0.54    0.50/0.57    0.51/0.57    0.13/0.12    +0.23
nand2_1 + inv_2    120     0.51/0.58    0.53/0.60    0.55/0.60    0.14/0.12    +0.20
a21o_2             120     0.52/0.67    0.54/0.70    0.56/0.70    0.14/0.14    +0.10
a21o_2 + buf_4     120     0.61/0.73    0.64/0.77    0.63/0.75    0.08/0.07    +0.05
nand2_1 + inv_1    150     0.64/0.72    0.68/0.76    0.74/0.80    0.29/0.24    +0.00
nand2_2 + inv_2    150     0.55/0.64    0.57/0.67    0.60/0.68    0.16/0.14    +0.12
nand2_1 + inv_2    150     0.59/0.68    0.62/0.71    0.64/0.72    0.17/0.15    +0.08
a21o_2             150     0.60/0.77    0.63/0.81    0.65/0.82    0.17/0.16    -0.02
a21o_2 + buf_4     150     0.67/0.82    0.71/0.86    0.71/0.84    0.09/0.08    -0.04
nand2_1 + inv_1    200     0.79/0.90    0.83/0.94    0.92/1.01    0.38/0.31    -0.21
nand2_2 + inv_2    200     0.66/0.79    0.69/0.83    0.73/0.84    0.20/0.17    -0.04
nand2_1 + inv_2    200     0.71/0.83    0.74/0.88    0.78/0.89    0.20/0.17    -0.09
a21o_2             200     0.72/0.93    0.75/0.97    0.79/0.99    0.20/0.19    -0.19
a21o_2 + buf_4     200     0.78/0.96    0.82/1.01    0.82/1.00    0.11/0.10    -0.20
nand2_1 + inv_1    300     1.08/1.24    1.13/1.30    1.28/1.41    0.55/0.45    -0.61
nand2_2 + inv_2    300     0.89/1.07    0.93/1.12    0.99/1.16    0.28/0.24    -0.36
nand2_1 + inv_2    300     0.94/1.13    0.99/1.19    1.06/1.23    0.29/0.24    -0.43
a21o_2             300     0.95/1.22    1.00/1.29    1.07/1.33    0.29/0.25    -0.53
a21o_2 + buf_4     300     0.99/1.23    1.04/1.29    1.06/1.30    0.16/0.13    -0.50
=================  ======  ===========  ===========  ===========  ===========  =========

Most of the loss is the original driver on the outbound wire. With the
derate, the falling path of the ``sg13g2_nand2_2`` pair at 150 um reads::

   0.055    0.521    0.510    0.510 v drive_nand_inv_2_150/Y (sg13g2_nand2_1)
   0.007    0.123    0.149    0.658 ^ spare_a_nand_inv_2_150/Y (sg13g2_nand2_2)
   0.045    0.145    0.178    0.836 v spare_b_nand_inv_2_150/Y (sg13g2_inv_2)

and the same driver takes 0.167 ns at 10 fF before the fix. No spare cell can
strengthen that leg, so ``sg13g2_buf_4`` on the return only adds its own
0.17 ns. The ``sg13g2_a21o_2`` is slower than a NAND and inverter pair on the
falling edge, because it receives the driver's slow slew (0.50 ns).

The isolated-wire run gives the slack left below, in ns.

=================  =======  =======  =======  =======  =======
Spares             50 um    100 um   150 um   200 um   300 um
=================  =======  =======  =======  =======  =======
nand2_1 + inv_1    +0.54    +0.42    +0.29    +0.18    -0.06
nand2_2 + inv_2    +0.57    +0.46    +0.36    +0.27    +0.07
nand2_1 + inv_2    +0.55    +0.45    +0.34    +0.24    +0.03
a21o_2             +0.46    +0.35    +0.24    +0.13    -0.08
a21o_2 + buf_4     +0.36    +0.26    +0.17    +0.08    -0.09
=================  =======  =======  =======  =======  =======

5 Conclusion
============

With dense wiring, every way of building the fix keeps at least 0.12 ns of
slack at d = 100 um. At 150 um only the pairs with ``sg13g2_inv_2`` still pass,
with 0.08 to 0.12 ns left, and the ``sg13g2_a21o_2`` forms fail by 0.02 to
0.04 ns. At 200 um every form fails. With isolated wires every form passes up
to 200 um. The mix therefore supports d = 100 um with margin in both wire models,
and 150 um only through ``sg13g2_nand2_2`` or ``sg13g2_nand2_1`` with
``sg13g2_inv_2`` and without margin for a detour. A group placement that
brings 90% of the registers within 150 um leaves the remaining 10% beyond the
reach that the dense model supports. A second run added d = 120 um to the
dense-wire table, where every form keeps 0.05 to 0.23 ns. The spare plan
therefore takes 120 um as the distance from 90% of each module's registers
to a group (specification, section 5.4). The isolated-wire run was not made
at 120 um.

6 Not modelled
==============

The figures leave out the following:

* Coupling as crosstalk. Neighbours are quiet and their coupling is grounded.
  A neighbour switching the other way can add delay that this run does not
  show, and no signal-integrity analysis was run.
* The routed length. d is taken as the routed length of each leg. Detours
  around macros, blockages and congested regions make it longer. Between
  100 and 200 um the dense-wire slack loss grows by 0.32 to 0.42 ns per
  100 um, so a 20% detour at 150 um costs about 0.1 ns, the whole margin of
  the ``sg13g2_inv_2`` pairs.
* Slew effects beyond the register. The receiver is the register's D pin,
  whose setup time in the Liberty follows the D slew, so that much is counted.
  If the enable enters a gate ahead of the register, that gate's delay at the
  slower slew is not included. The other loads of the old net also see the
  driver's slower edge, and their paths are not timed here.
* Vias, pin access and the spare cells' own placement within the group.
* Clock effects. The clock is ideal and the derate applies to data only.
