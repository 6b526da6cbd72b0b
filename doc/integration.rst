.. ---------------------------------------------------------------------------
.. integration.rst : datasheet for placing Bingen-ACQ in the chip top
.. ---------------------------------------------------------------------------

============================
Bingen-ACQ integration notes
============================

1. Block
========

Bingen-ACQ is delivered as one hard block, ``acq_top``, built in IHP SG13G2
for a 1.2 V supply. It contains four placed copies of the hardened slice
``acq_slice`` and 17 SRAM macros. The chip places ``acq_top`` alone. The
slice's views are supplied so that the chip can time the block flat.

The block is delivered as release 1.5, built from RTL on new base layers.
Release 1.4 was made in metal alone on release 1.3's base layers. A chip that
took release 1.4 sees the changes listed below.

======================================= ==================================================
Item                                    Release 1.5 for a chip that took release 1.4
======================================= ==================================================
outline, signal pins, pin order, taps   unchanged (sections 3, 4 and 5.1)
BIST request (X1)                       a request of two ``clk_core`` cycles or more is
                                        taken and held until a core reset, whatever
                                        ``mbist_en`` does after it (section 8.2)
``mbist_done``, ``STATUS[6]`` (X1)      every request that is taken runs all five
                                        controllers and raises ``mbist_done``.
                                        ``STATUS[6]`` reads 1 from the request until
                                        ``mbist_done`` rises, and 0 after it.
``LOADED``, entries after BIST (X1)     ``LOADED`` keeps the value that software wrote,
                                        but the scheduler takes no entry from the request
                                        until the core reset, which clears ``LOADED``.
                                        No window runs on the test patterns.
table access during BIST (X2)           a ``TAB_LO`` read or ``TAB_HI`` write completes
                                        with ``apb_pslverr`` and has no effect for as
                                        long as ``STATUS[6]`` reads 1
code words after BIST (X4)              a ``CODE_HI`` write after ``mbist_done`` is done
                                        under the usual rules (interface specification,
                                        section 4.4), whatever the level of ``mbist_en``
sample reset after the last slot (X3)   a window whose slice has issued its last slot
                                        reports normally and is no longer aborted
answer before a core reset (X5)         an access that the core domain answered at a
                                        ``clk_core`` edge before ``rst_core_n`` falls
                                        completes with that answer (read data and
                                        error), but for an answer within a
                                        synchronizer's resolution time of the reset
                                        (interface specification, section 4.1)
first access after a reset (X5)         the first access after an APB or a core reset
                                        can take one ``clk_apb`` cycle more than the
                                        bounds of interface specification, section 4.1
overrun edge of the sample ring         behaves as in release 1.4 (interface
                                        specification, section 6.6), with the fix now in
                                        the slot sequencer's logic instead of a spare gate
``REVISION`` register                   ``0x06C`` reads ``0x0000_1500`` (base-layer
                                        revision ``0x15``, metal revision 0)
masks                                   all new. Release 1.4's metal masks do not apply to
                                        release 1.5's wafers, nor release 1.5's masks to
                                        the wafers of releases 1.3 and 1.4.
spare and decap cells                   placed again by the same scripts, so their places
                                        move (section 9.1). Every spare group is whole, and
                                        the metal-revision tie pairs stay.
======================================= ==================================================

The IDs in parentheses are the errata of releases 1.3 and 1.4 in the interface
specification, section 11. Release 1.5 fixes all five, and that section lists
none for it.

The measured figures of this datasheet come from the clean-checkout run of
commit ``a73d0b8`` on release 1.5's layout (run record
``scan-enable-timing``): the sign-off command, whole, on ``acq_slice`` and on
``acq_top``, the project's own checks on the same layout (flat timing,
electromigration, scan shift and scan capture simulation, four-state reset
simulation, reset domains, strict antenna, floorplan and kept pins), which
all passed, and the hand-off drop report written from the two sign-off runs.
They equal those of release 1.5's record run (run record ``release-1.5``)
except in scan shift, where the run times ``scan_en`` (section 8.1). A
figure from an earlier release says so where it is given.

The worst setup and hold slack of each run in the functional mode are given
below. The sign-off runs time the BIST and scan shift modes as well. In
both sign-off runs the BIST mode gives the same figures. Scan shift gives
more setup slack, and the same hold slack except at the top's fast corner,
where a path from ``scan_en`` leaves +0.100 ns (section 8.1). The top's
sign-off times each slice by its timing view, while the flat timing check
times both levels together on their parasitics.

=============== ========= ================== =================
Run             Corner    Setup slack (ns)   Hold slack (ns)
=============== ========= ================== =================
slice sign-off  slow      +0.755             +0.262
slice sign-off  typical   +3.187             +0.161
slice sign-off  fast      +3.685             +0.099
top sign-off    slow      +1.031             +0.373
top sign-off    typical   +2.224             +0.213
top sign-off    fast      +2.929             +0.107
flat timing     slow      +0.728             +0.239
flat timing     typical   +2.207             +0.143
flat timing     fast      +2.891             +0.082
=============== ========= ================== =================

2. Deliverables
===============

2.1 Views
---------

``make handoff`` builds both levels of release 1.5 and collects their views in
``build/handoff/``. The views are rebuilt from the repository and are never
committed. The table lists the views of ``acq_top``.

============================== ===================================================
View                           Content
============================== ===================================================
``acq_top.gds``                layout, with the four slices and the kit's SRAMs
                               merged in
``acq_top.lef``                abstract: outline, pins, obstructions
``acq_top_slow.lib``           timing view at ``slow_1p08V_125C``
``acq_top_typ.lib``            timing view at ``typ_1p20V_25C``
``acq_top_fast.lib``           timing view at ``fast_1p32V_m40C`` (SRAMs at
                               ``fast_1p32V_m55C``)
``acq_top.v``                  routed netlist
``acq_top.slow.spef``          parasitics at maximum RC
``acq_top.typ.spef``           parasitics at nominal RC
``acq_top.fast.spef``          parasitics at minimum RC
``acq_top.MODE.CORNER.sdc``    constraints of one mode (``func``, ``scan_shift``,
                               ``mbist``) at one corner (``slow``, ``typ``,
                               ``fast``), nine files (section 2.2)
``acq_top.power.txt``          static drop per net with its place, current of
                               each tap, worst electromigration use per layer
``acq_slice.*``                the same views of the slice, whose drop report
                               has no tap table
============================== ===================================================

The kit's rule file holds one nominal RC model. The maximum and minimum RC
corners scale its capacitances by 1.12 and 0.88, as the sign-off command
does, and each corner is extracted from the routed layout in a session of its
own. The timing views are written from constraints without driving cells,
because the clock pin's driver would otherwise be counted into every arc.

2.2 Constraints
---------------

Each constraint file holds one mode at one corner, as the routed layout's
timing session at that corner read it, on that corner's parasitics extracted
as above. An analysis at one corner must read that corner's files with the
same corner's Liberty and parasitics, as the table below gives. No file names
anything of the sign-off installation.

========= ============================== ===================== ==========================
Corner    Cell Liberty                   Parasitics            Constraints
========= ============================== ===================== ==========================
slow      ``slow_1p08V_125C``            ``acq_top.slow.spef`` ``acq_top.MODE.slow.sdc``
typical   ``typ_1p20V_25C``              ``acq_top.typ.spef``  ``acq_top.MODE.typ.sdc``
fast      ``fast_1p32V_m40C``            ``acq_top.fast.spef`` ``acq_top.MODE.fast.sdc``
========= ============================== ===================== ==========================

The slice's files follow the same pattern. Port budgets count from the mean
clock arrival at the port registers (section 7.1). A budget on ``clk_core``
or ``clk_smp`` counts from a reference pin, the register clock pin whose
arrival lies nearest that mean at the file's corner. An APB budget counts
from the ``clk_apb`` pin with the mean arrival at the APB registers added as
a number, because the inputs' hold and the outputs' setup are counted at the
pin and a port takes one reference for both of its checks. The inputs' maximum
delay is then 11 ns plus the mean, and the outputs' minimum delay is minus
the mean. Since that number is the file's own corner's, a file must not be
read at another corner. On release 1.5's layout the files hold 1.088 ns at
slow, 0.734 ns at typical and 0.528 ns at fast, within 1 ps of the top
sign-off run's own means.

Read with the top sign-off run's parasitics, release 1.5's files give every
APB port's setup and hold slack within 0.5 ps of that run's at slow and fast
(``make handoff-apb-check``, which fails on a port more than 10 ps off). The
figures rest on the Liberty that the sign-off command reads, the
OpenROAD flow platform's copy of the kit's cells (revision 0.1.3). The kit's
own Liberty (revision 0.1.4) gave the same paths 10 to 24 ps less slack with
the same constraints and parasitics on release 1.2's layout, because its pin
capacitances differ. That comparison was not repeated on releases 1.3 to 1.5.

3. Outline and layers
=====================

3.1 Outline
-----------

Both levels are rectangles with their origin at the southwest corner. The
outlines are those of the abstracts of release 1.5's record run. They are
the outlines of releases 1.0 to 1.4, which the floorplan keeps although the
drift fix added cells (specification, section 5.3). The project's kept-pins
check compared both routed layouts with them and passed.

============== ===================== ============
Level          Outline (um)          Area (mm2)
============== ===================== ============
``acq_top``    2,840.64 x 2,147.04   6.099
``acq_slice``  1,260.00 x 1,047.06   1.319
============== ===================== ============

Every shape of both abstracts lies inside its outline. The slices and the
assistance table stand in the top as follows (DEF orientations, origin of the
placed outline).

============================ ==================== ============ ==================
Instance                     Origin (um)          Orientation  Place
============================ ==================== ============ ==================
``u_slice0``                 30.00, 30.24         FN           southwest
``u_slice1``                 30.00, 1,087.38      S            northwest
``u_slice2``                 1,550.64, 30.24      N            southeast
``u_slice3``                 1,550.64, 1,087.38   FS           northeast
``u_assist`` (256x64 SRAM)   1,300.00, 37.80      W            spine, south end
============================ ==================== ============ ==================

3.2 Layers
----------

The block uses every metal layer of the kit. The layers are used as follows.

============= ===============================================================
Layer         Use inside ``acq_top``
============= ===============================================================
Metal1        cell rails
Metal2-Metal5 signal routing, with the signal pins on Metal2 and Metal4
TopMetal1     supply straps and pins of the slices, the top's supply straps
              in VDD and VSS pairs (37.8 um apart, every 151.2 um) along the
              spine and channels, and the edge bars
TopMetal2     supply straps across the whole die and the twelve taps
============= ===============================================================

The abstract obstructs the whole outline on Metal1 to TopMetal2. The chip
routes no signal over the block on TopMetal2 or on any layer below it, and
its own grid joins the block only at the twelve taps of section 5.1.

3.3 TopMetal2 over the block
----------------------------

The top's TopMetal2 straps run east to west across the whole die, VSS and
VDD in turn. Width and pitch are the top's grid settings, and the centres
are read from the routed layout.

========================== ===================================================
Item                       Value
========================== ===================================================
strap width                10.0 um
pitch of one net           60.0 um
VSS strap centres          20 + 60k um from the south edge (k = 0 to 35, up to
                           2,120 um), so VSS covers 15 to 25 um of every 60 um
VDD strap centres          50 + 60k um (k = 0 to 34, up to 2,090 um), so VDD
                           covers 45 to 55 um of every 60 um, and one 2.5 um
                           strap centred at 6.0 um across the whole width
gap between straps         20 um
========================== ===================================================

No TopMetal2 over the block is open to the chip (section 3.2). The straps
cover a third of the block's area on TopMetal2 (20 um in every 60 um), which
is inside the kit's density range of 25% to 70%. The block has no metal
fill.

4. Pins
=======

The signal pins are 0.2 um wide and reach 0.72 um into the outline on their
layer. They stand on two edges, as read from the abstract of release 1.5's
record run. Every signal pin of both levels has the place and layer that it
had in releases 1.1 to 1.4, as the kept-pins check found on both routed
layouts, so the chip's routing to the block need not change. ``clk_apb``
enters at the southwest corner with the other clocks, while ``rst_apb_n``
stays with the APB bus. The table gives pin centres, and the die's middle is
at x = 1,420.32 um.

=================================== ====== ====================== =========================
Pins                                Edge   x (um)                 Layers
=================================== ====== ====================== =========================
``smp_q[1:0]``, ``smp_i[1:0]``      south  115.68 to 117.60       Metal2, Metal4
``rst_smp_n``, ``rst_core_n``       south  117.60, 118.56         Metal4, Metal2
``clk_smp``                         south  118.56                 Metal4
``clk_core``, ``clk_apb``           south  119.52                 Metal2, Metal4
``rst_apb_n``                       north  1,310.88               Metal2
``apb_*`` (82 pins)                 north  1,300.32 to 1,414.56   Metal2, Metal4
``res_*`` (66 pins)                 north  1,307.04 to 1,409.76   Metal2, Metal4
``test_mode``, ``scan_en``          north  1,433.76               Metal2, Metal4
``scan_in``, ``scan_out`` (40 pins) north  1,426.08 to 1,540.32   Metal2, Metal4
``mbist_done``, ``mbist_en``,       north  1,466.40, 1,514.40,    Metal2, Metal4, Metal4
``mbist_fail``                             1,534.56
``VDD``, ``VSS``                    east,  taps (section 5.1)     TopMetal2
                                    west
=================================== ====== ====================== =========================

Where two pins share an x position they lie on different layers. The APB
and result pins end 5.66 um west of the die's middle and the test pins start
5.66 um east of it. Each bit's layer is in the abstract.

5. Supply
=========

5.1 Taps
--------

The block has one supply, ``VDD`` at 1.2 V, and one ground, ``VSS``. Both
enter only at twelve taps on TopMetal2, three of each net on the east edge
and three on the west edge. Each tap is a pin 30 um long, from the edge
inward, and 10 um wide, centred on a full-width strap of its net. The chip grid
must join every tap. The sign-off configuration's list of power sources is
the one record of the taps, and the top's grid script reads it. Its source
points lie at x = 5.00 um on the west and x = 2,835.64 um on the east.

====== ======================= ================= ======================
Net    Centre heights (um)     West pin (x, um)  East pin (x, um)
====== ======================= ================= ======================
VDD    350, 1,070, 1,790       0 to 30           2,810.64 to 2,840.64
VSS    380, 1,100, 1,820       0 to 30           2,810.64 to 2,840.64
====== ======================= ================= ======================

Inside the block, a 10 um TopMetal1 bar per net runs along each edge (VDD
5 to 15 um and VSS 17 to 27 um from the edge) and joins the three taps of its
side to every TopMetal2 strap of its net.

5.2 Power and currents
----------------------

The peak power is that of the testbench's sustained workload (all slices at
full width, both coherent grids accessed every cycle, noise-like samples) at
the typical corner, with the full-rate access power of the code memories,
the noncoherent grids and the assistance table added as a stated estimate
(design specification, section 7).

Sign-off's power check gave the figures below. In the top's run every slice
counts with the power of its own run.

=============================== ============ ================ ==========================
Item                            Power (mW)   Current a net    Run
                                             (mA at 1.2 V)
=============================== ============ ================ ==========================
one slice                       49.58        41.3             slice sign-off
block, four slices included     219.50       182.9            top sign-off
block at 1.25 times the power   274.38       228.7            derived
=============================== ============ ================ ==========================

The table below gives each tap's share of that current, from the hand-off
drop report of the same top run. Each net's taps together deliver the
current that the net draws (182.920 mA), to within 0.01%.

====== ====== =========== ================ ================
Net    Edge   Height (um) Current (mA)     At 1.25 times
                                           (mA)
====== ====== =========== ================ ================
VDD    west   350         31.407           39.26
VDD    west   1,070       26.863           33.58
VDD    west   1,790       32.944           41.18
VDD    east   350         31.543           39.43
VDD    east   1,070       27.045           33.81
VDD    east   1,790       33.116           41.39
VSS    west   380         35.143           43.93
VSS    west   1,100       27.062           33.83
VSS    west   1,820       29.943           37.43
VSS    east   380         34.574           43.22
VSS    east   1,100       26.692           33.37
VSS    east   1,820       29.494           36.87
====== ====== =========== ================ ================

5.3 Drop and electromigration
-----------------------------

The limit is a static drop of 2% per rail at 1.25 times the workload's
power. Drop is linear in current, so this is 1.6% at that power. The block's
budget takes all of it: 1.0% for the top, from the taps to the slices' pins
and the top's cells, and 0.6% inside each slice. Likewise every supply wire
and via must stay under 70% of its DC electromigration limit at 1.25 times
the power, which is 56% at the power. The drop figures are the sign-off
command's static analysis with ideal sources at the taps (top) or at the
slice's TopMetal1 pins (slice). They are estimates, because the memories'
added access power is estimated and the top's analysis takes each slice as
its abstract, which draws its own run's power as one lump at its pins.

The worst drop of each net at the workload's power is given below, with its
place in the level's own coordinates (um). The slice's figures hold for each
of its four copies.

=========== ===== ========= ======== ====== =========================== ==============
Level       Net   Drop (mV) Drop     Share  Worst place                 Run
=========== ===== ========= ======== ====== =========================== ==============
acq_top     VDD   10.19     0.849%   1.0%   1,312.80, 1,685.88 (Metal1) top sign-off
acq_top     VSS   8.65      0.721%   1.0%   1,531.45, 646.84 (Metal1)   top sign-off
acq_slice   VDD   1.45      0.121%   0.6%   566.17, 492.00 (Metal1)     slice sign-off
acq_slice   VSS   0.91      0.076%   0.6%   638.28, 382.16 (Metal1)     slice sign-off
=========== ===== ========= ======== ====== =========================== ==============

The top's figures use 85% (VDD) and 72% (VSS) of its 1.0% share. The top's
worst VDD point lies in the west half of the spine's north part, and its
worst VSS point at the east side of the spine's south part, beside the east
slices.

The allocation leaves no share of the 2% to the chip grid. The chip grid's
own drop, from the chip's supply to the taps, comes on top of the block's
figures above. Added together, the top's and the slice's worst drops are at
most 11.64 mV (0.97%) on VDD and 9.56 mV (0.80%) on VSS at the workload's
power. Of the 1.6% (19.2 mV) that the limit allows at that power, the
block's figures leave 7.56 mV (0.63%) on VDD and 9.64 mV (0.80%) on VSS
unused, which is 9.45 mV and 12.05 mV of the 2% (24 mV) at 1.25 times the
power. If the chip holds the 2% limit from its own supply to the cells, that
remainder is all that the chip grid may drop to the taps.

The worst electromigration use of each layer is given below, as a share of
the layer's DC limit at the workload's power, against 56%. It is from the
project's electromigration check (``make em``) on the sign-off runs named
above. TopMetal1 inside the slice carries no current in the slice's run,
which feeds the slice at those pins, and is loaded in the top's run.

=========== ========== ===== ========= ============= =============================
Level       Layer      Net   Use       Current (mA)  Worst place (um)
=========== ========== ===== ========= ============= =============================
acq_top     TopMetal2  VSS   22.0%     35.150        5.00, 380.00 (a west tap)
acq_top     Metal1     VSS   15.2%     0.067         1,319.24, 1,077.30
acq_top     TopMetal1  VDD   11.1%     3.666         2,736.04, 1,606.08
acq_top     TopVia2    VDD   8.4%      21.016        2,830.64, 1,790.00 (east bar)
acq_top     Via1-Via4  VSS   3.8%      0.076         1,319.61, 1,077.30
acq_top     Metal4     VSS   3.5%      0.199         1,355.00, 82.81
acq_top     TopVia1    VSS   2.7%      0.076         1,319.61, 1,077.30
acq_slice   Metal1     VSS   14.4%     0.063         472.63, 646.38
acq_slice   TopVia1    VDD   7.5%      0.209         1,109.80, 199.28
acq_slice   Metal5     VDD   5.9%      0.235         880.25, 947.44
acq_slice   Metal4     VDD   3.4%      0.193         883.43, 113.67
acq_slice   Via1-Via4  VDD   2.7%      0.055         505.00, 650.16
=========== ========== ===== ========= ============= =============================

The chip's wire into each tap carries the tap's current of section 5.2, up to
35.1 mA at the workload's power and 43.9 mA at 1.25 times.

5.4 Decoupling
--------------

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) take the free row
space of both levels, after the last step that places logic. Their
capacitance, and its share of the charge that one cycle of the workload
draws, are estimates of the design specification, section 7.1. Sign-off
analyses static drop only, so the supply droop within a cycle is not
checked, and the block states no droop figure (section 10).

6. Clocks
=========

6.1 Clock pins
--------------

The block has three clocks, each asynchronous to the others. In scan shift
every clock pin runs at 25 MHz (40 ns).

============ ========== ========== ================== =================
Clock        Frequency  Period     Setup uncertainty  Hold uncertainty
============ ========== ========== ================== =================
``clk_core`` 115 MHz    8.695 ns   0.261 ns           0.05 ns
``clk_smp``  20.46 MHz  48.87 ns   1.467 ns           0.05 ns
``clk_apb``  40 MHz     25.0 ns    0.75 ns            0.05 ns
============ ========== ========== ================== =================

The constraints give the clock pins no input transition of their own. Every
input, clock pins included, is driven by a ``sg13g2_buf_4`` whose input edge
is ideal, so the pin sees that buffer's output slew into the pin's load. The
timing views carry no driver, and the chip's own driver sets the edge. Timing
uses 5% derates, early and late, on cells and nets.

6.2 Core clock insertion
------------------------

``clk_core`` enters at the southwest corner and reaches every register and
memory clock pin of the block, the slices included. The chip's tracking
channels must be balanced to this insertion delay, which is at most 5.1 ns
at the slow corner with a flat skew of at most 0.6 ns. The flat timing run
measured it across both levels as the late arrival of the rising edge, with
the 5% late derate, at every register and memory clock pin, less the
arrival at the ``clk_core`` pin.

======= ================ ================= ============ ====================
Corner  Registers (ns)   Memory clock pins  Skew, all    Skew, registers
                         (ns)               sinks (ns)   alone (ns)
======= ================ ================= ============ ====================
slow    2.133 to 2.375   2.078 to 2.265     0.297        0.242
typical 1.403 to 1.550   1.342 to 1.472     0.208        0.147
fast    0.982 to 1.075   0.915 to 1.019     0.160        0.094
======= ================ ================= ============ ====================

There are 16,402 register clock pins and 25 memory clock pins. The memory
clock pins are balanced with their read-data registers or ahead of them, so
they set the earliest arrival.

6.3 APB clock insertion
-----------------------

``clk_apb`` enters at the southwest corner and reaches its 89 registers,
the APB slave and its reset synchronizer, in the spine's north part next to
the APB pins, over about 3.3 mm of wire. The flat timing run measured its
insertion in the same way as the core clock's.

======= ====================
Corner  Registers (ns)
======= ====================
slow    1.148 to 1.157
typical 0.777 to 0.784
fast    0.560 to 0.566
======= ====================

The APB budgets hold at the pin (section 7.1), so the chip need not balance
its APB master to this delay. The block's APB inputs carry delay cells for
their hold against the pin.

6.4 Crossings between clocks
----------------------------

No path between two clocks is timed as synchronous. Each crossing is bounded
by one core period (8.695 ns) in the constraints, and its hold check is
false. The crossings are listed below.

============================ ====================== =======================================
Crossing                     From, to               Structure
============================ ====================== =======================================
sample FIFO write pointer    ``clk_smp``, core      Gray code, two-stage synchronizer
sample FIFO words            ``clk_smp``, core      read only at entries that the
                                                    synchronized pointer marks as filled
sample FIFO read pointer     core, ``clk_smp``      Gray code, two-stage synchronizer
APB request                  ``clk_apb``, core      level through a two-stage synchronizer,
                                                    with address, direction and write data
                                                    held while it is high
APB acknowledge, read data   core, ``clk_apb``      level through a two-stage synchronizer,
and error                                           with read data and error held while it
                                                    is high
core alive, interrupt        core, ``clk_apb``      levels through two-stage synchronizers
``rst_core_n``,              pins, every domain     asserted asynchronously, released
``rst_smp_n``, ``rst_apb_n``                        through a two-stage synchronizer in
                                                    each domain that the reset clears
``mbist_en``                 pin, core              level through a two-stage synchronizer
============================ ====================== =======================================

The chip therefore needs no phase or frequency relation between the three
clocks, beyond the nominal frequencies that the real-time and APB access
figures assume (section 10).

7. Port timing
==============

7.1 Budgets and conditions
--------------------------

The budgets count from the mean arrival of the port's clock at the block's
port registers, not from the clock pin. An input may reach its pin up to the
budget after the clock edge reaches those registers, and an output leaves the
outside the budget before the next such edge. The chip's path gets exactly
the budget when its own register is clocked at the same time as the block's
port registers. Any difference between the two clock arrivals adds to the
budget or takes from it.

The APB budgets hold at the ``clk_apb`` pin as well, which lies at the
southwest corner, about 3.3 mm of wire from the APB registers. An APB input
may change at the pin's rising edge, since the block holds its inputs
against the pin (its hold check counts from the pin), and it must be stable
11 ns after the registers' mean arrival. An APB output is valid 11 ns
before the pin's next rising edge and holds until the registers' mean
arrival. The chip can therefore time its APB master against its own clock
at the block's pin, without balancing to the block's insertion delay
(section 6.3).

In every mode the constraints drive each input with a ``sg13g2_buf_4`` and
load each output with 20 fF, as the sign-off configuration's port entries
state. The chip must not load an output with more, nor drive an input with a
weaker cell, without timing the block again.

7.2 Figures as built
--------------------

The table gives each interface's budget and the worst slack, over the three
corners of the functional mode, of the paths that start or end at its
ports, from the flat timing run of both levels on sign-off's parasitics.
Setup is worst at the slow corner and hold at the fast one for every
interface. The APB rows hold the budgets at the ``clk_apb`` pin as well
(section 7.1).

=================================== ========== =========== ==================== ====================
Ports                               Clock      Budget      Setup slack (ns)     Hold slack (ns)
=================================== ========== =========== ==================== ====================
``smp_i``, ``smp_q``                clk_smp    in 22 ns    +22.707              +0.381
``apb_*`` inputs                    clk_apb    in 11 ns    +9.998               +0.375
``apb_*`` outputs                   clk_apb    out 11 ns   +11.044              +0.138
``res_ready``                       clk_core   in 4.3 ns   +1.170               +0.088
``res_valid``, ``res_data``         clk_core   out 4.3 ns  +3.212               +0.187
``mbist_done``, ``mbist_fail``      clk_core   out 4.3 ns  +2.831               +0.302
``scan_in``                         chain's    in 4.3 ns   +1.001               +0.116
``scan_out``                        chain's    out 4.3 ns  +0.836               +0.195
``mbist_en``                        async      8.695 ns    not timed here       none
                                               at most
``rst_core_n``, ``rst_smp_n``,      async      8.695 ns    not timed here       none
``rst_apb_n``                                  at most
=================================== ========== =========== ==================== ====================

The asynchronous inputs are bounded by one core period and timed by the top
sign-off, which passed their recovery and maximum-delay checks. In scan
shift the scan ports, ``scan_en`` included, have 10 ns on the 40 ns clock,
and the sign-off timing of that mode passed (section 8.1). The top
sign-off's clock check puts every port register within its limit of its
clock's mean arrival. The scan ports, whose worst
paths enter or leave a slice, and ``res_ready`` have the least setup margin.
``res_ready`` is not registered at the boundary and feeds the sorter's
hand-over logic.

8. Test
=======

8.1 Scan
--------

Scan is full mux-D scan. For shift, ``test_mode`` and ``scan_en`` are 1,
every clock pin runs at 25 MHz and the resets are held inactive. In test
mode the reset synchronizers are bypassed and every clock gate is open. The
chains stay within one clock domain and need no lockup latch. The chain
lengths below are from the chain lists of release 1.5's build.

``scan_en`` has the scan ports' budget on each of the three clocks (section
7.1). It may change at a rising edge's mean arrival at the port registers
and must be stable 10 ns after it. At 25 MHz it must therefore be stable from
30 ns before a capture edge until that edge reaches the registers, and it
may change again right after that edge. The scan shift constraints time it
from the pin to the scan enable of every scan flop, at every corner of both
levels. In the sign-off run of commit ``a73d0b8`` on release 1.5's layout
its worst slack was +22.536 ns setup (slow) and +0.302 ns hold (fast) in
the slice, and +15.734 ns setup (slow) and +0.100 ns hold (fast) at the top.
The clock gates' test enable is ``test_mode`` or ``scan_en``, so with
``test_mode`` at 1 no path from ``scan_en`` reaches a clock gate.

=================================== ============================ =========== ============
``scan_in`` bit                     Chain                        Clock       Flops
=================================== ============================ =========== ============
0, 4, 8, 12                         chain 0 of ``u_slice0`` to   clk_core    903 each
                                    ``u_slice3``
1 to 3, 5 to 7, 9 to 11, 13 to 15   chains 1 to 3 of each slice  clk_core    904 each
16                                  top                          clk_core    971
17                                  top                          clk_core    971
18                                  top                          clk_smp     50
19                                  top                          clk_apb     89
=================================== ============================ =========== ============

The chains hold 16,541 flops, 3,615 in each slice and 2,081 at the top, and
the spare flops (section 9.1) are on none of them. The longest chain, 971
flops, loads in 38.84 us at 25 MHz. ``scan_out`` bit n is the end of the
chain that ``scan_in`` bit n starts. The scan shift simulation shifts every
chain at these lengths. In release 1.5's record run it passed at both
levels: no chain gave a differing bit at its own length, while every chain
gave hundreds at one flop fewer or more.

The SRAM macros are neither bypassed nor held in test mode. Their enables,
addresses and ``BIST_EN`` come from functional logic and scan flops, so the
macros read and write during shift as the shifted state sets them, and
``BIST_EN`` changes without the idle cycles that the macros require. Their
contents are undefined after scan, and a core reset and a reload (section 9)
must follow any scan test. The read data at the capture edge is the word of
the last read during shift. It is defined in silicon but not set by the
pattern, so a pattern generator must take the flops that it feeds as
unknown at capture. Flops whose input comes from a register of another clock
capture across clocks without a hold check, and should be masked or
captured one clock at a time.

The scan capture simulation (run record ``scan-capture``) loads all 20
chains of both final netlists, the top with its four slices, gives one
capture edge with ``scan_en`` low for each of 66 patterns, and compares every
captured flop with the synthesized netlist before scan insertion. The flops
behind the macros and those across clocks are excluded from the comparison.
It passes when no compared flop differs. Release 1.5's record run gave the
figures below, where the top's count includes its slices' flops. It passed
at both levels.

=========== ========== ========== ============== ========== ============
Level       Chained    Compared   Behind macros  Crossing   Mismatches
=========== ========== ========== ============== ========== ============
acq_slice   3,615      3,295      320            0          0
acq_top     16,541     14,802     1,408          331        0
=========== ========== ========== ============== ========== ============

The simulation has no cell or wire delays, so it checks the capture logic
and not its timing. Stuck-at fault coverage is not computed, and neither
scan simulation gives a measure of it.

8.2 Memory BIST
---------------

Memory BIST runs March C- at speed over all 17 macros through their BIST
ports, in five controllers (one per slice and one at the top). The core
domain takes a request once and holds it until the next core reset
(interface specification, section 9). The sequence is as follows.

1. Software that needs a report from every entry it has started clears
   ``CTRL.run`` and waits until ``STATUS[5]`` reads 0, so that no window
   command is still being sent.
2. With ``clk_core`` running at its functional frequency and the core out of
   reset for three cycles or more, the chip raises ``mbist_en`` for at least
   two ``clk_core`` cycles. The pin is synchronized inside and can be
   asynchronous to every clock. It need not be held, since any later change
   of ``mbist_en``, a second request included, has no effect until a core
   reset.
3. A window whose command a slice took whole before the request runs to its
   end and reports, and that slice's controller starts once the report is
   taken. A command not fully sent at the request is dropped. Its window
   neither runs nor reports, and its entry's pending bit stays clear.
   ``STATUS[6]`` reads 1 from the request until ``mbist_done`` rises.
4. ``mbist_done`` rises after the run, and ``mbist_fail`` rises with it if any
   memory failed. Both hold until ``rst_core_n`` falls.
5. The chip asserts ``rst_core_n``, and software reloads the codes and the
   assistance table (section 9).

The outcome of a request shorter than two cycles, or near a core reset, is
given in the interface specification, section 9.1. Releases 1.3 and 1.4 need
the request held (section 9).

The run length below is the count of the design specification, section 8.
The testbench's ``mbist`` run expects exactly this count. It passed on
release 1.5's RTL (design review, section 10), and on the synthesized and
final netlists in the top sign-off of release 1.5's record run. There it
passed from each of four start states (three random seeds and all ones) on
both netlists, and ``mbist_done`` rose at edge 5,137 after the idle request
in every run.

======================================================= ==================================
Item                                                    Value
======================================================= ==================================
``mbist_en`` rising to ``mbist_done`` rising            5,137 ``clk_core`` edges, counting
                                                        the first edge that samples
                                                        ``mbist_en`` high (44.7 us)
when the rise meets the synchronizer's setup window     one edge more (5,138)
when a slice is busy at the request                     later by the wait for its window
                                                        to end and its report to be taken
======================================================= ==================================

From the request until the next core reset the scheduler takes no entry.
Entries pending at the request, or started during or after BIST, stay
pending until the core reset clears them. BIST runs once per core reset. A
core reset during BIST drops the macros' BIST enable in the middle of an
access, which the macros forbid, and leaves their contents undefined.

9. Resets and software sequence
===============================

Each of ``rst_core_n``, ``rst_smp_n`` and ``rst_apb_n`` is active low,
asserted asynchronously and released inside the block through its own
synchronizers. Each can be asserted alone or together with the others. What
each clears and its minimum length are given in the interface specification,
section 8. The chip must hold all three inactive while the chains shift.

After every core reset, software loads each slice's codes under its hold bit
(``CTRL.hold``, then ``CODE_ADDR``, ``CODE_LO``, ``CODE_HI`` for each word),
writes the assistance entries through ``TAB_ADDR``, ``TAB_LO`` and
``TAB_HI``, sets ``LOADED``, writes ``CODE_LEN``, ``IF_FREQ`` and
``REF_SAMPLE``, clears the hold bits, sets ``CTRL.run`` and starts entries
through ``START``. Results arrive on ``res_*``. A core reset leaves the
memories' contents undefined and clears ``LOADED``, so the reload is needed
after each one, and after memory BIST, which must be followed by a core
reset.

An entry is updated only while it is not pending, so software writes all its
words and then writes ``START``. A write to a pending entry is refused with
``apb_pslverr``.

Software tells the release from ``REVISION`` at ``0x06C``, which holds the
base-layer revision in bits 15:8 and the metal revision in bits 3:0. It reads
as listed below.

============ ==========================================================
Release      Read of ``0x06C``
============ ==========================================================
1.0 to 1.2   no register, the read completes with ``apb_pslverr``
1.3          ``0x0000_1300``
1.4          ``0x0000_1301``
1.5          ``0x0000_1500``
============ ==========================================================

Every register completes with ``apb_pslverr`` while the core domain is in
reset, and may do so in the first four ``clk_apb`` cycles after
``rst_core_n`` rises, so an error at ``0x06C`` alone does not mark an earlier
release. Software must identify the release with the three reads of the
interface specification, section 4.6 (``ID``, ``REVISION``, ``ID``), outside
any core reset.

On releases 1.3 and 1.4 software must also keep the workarounds of their
errata (interface specification, section 11). Among them, ``mbist_en`` is held
high until ``mbist_done`` and lowered only while ``rst_core_n`` is low, the
table is accessed only while ``STATUS[6]`` reads 0, and codes are loaded only
after the core reset that follows BIST. Release 1.5 needs none of them, but
they are still correct on it, so software that keeps them runs on releases
1.3 to 1.5 alike.

9.1 Spare cells and metal revision
----------------------------------

The slice carries 30 groups of 14 spare cells and the top 32 for a later
metal-only change (specification, section 5.4). A group holds one each of
``sg13g2_nand2_1``, ``sg13g2_nand2_2``, ``sg13g2_inv_1``, ``sg13g2_inv_2``,
``sg13g2_a21o_2``, ``sg13g2_mux2_1``, ``sg13g2_sdfrbp_1``, ``sg13g2_buf_4``
and ``sg13g2_tiehi``, two ``sg13g2_nor2_1``, and three ``sg13g2_tielo`` that
tie every input low. Outputs are open, and the spare flop's clock is tied low
and on no scan chain. The cells are named ``spare_MODULE_GROUP_cellN`` and
``spare_MODULE_GROUP_tieN``, the flop being ``cell8``. Their places are
listed below as the mean of each group's cells, in um in the level's own
coordinates. The table was written by ``scripts/spare_groups_table.py`` from
the routed layouts of release 1.5's record run, whose sources are those of
commit ``cb5ccac``, and the layouts of both release runs (commits ``cb5ccac``
and ``75ef3e5``, the same DEF byte for byte) give the same table. The
places move with each placement run of changed sources.

============= ================= ====== =========================================================
Level         Module            Groups Group centres (x, y)
============= ================= ====== =========================================================
``acq_slice`` ``u_coh_update``      14 (150, 468), (197, 437), (263, 309), (302, 259),
                                       (600, 244), (668, 389), (789, 377), (881, 357),
                                       (974, 356), (1005, 255), (1048, 389), (1127, 247),
                                       (1139, 355), (1209, 389)
``acq_slice`` ``u_slot_seq``        10 (77, 793), (162, 659), (135, 720), (122, 592), (170, 555),
                                       (216, 492), (173, 885), (230, 391), (218, 601),
                                       (232, 669)
``acq_slice`` ``u_win_if``           6 (42, 450), (71, 707), (93, 868), (186, 779), (138, 980),
                                       (203, 905)
``acq_top``   ``u_peak_sorter``      6 (1370, 1712), (1518, 1739), (1403, 1833), (1522, 1903),
                                       (1357, 1967), (1492, 2063)
``acq_top``   ``u_reg_file``        10 (1411, 1099), (1450, 1182), (1371, 1196), (1519, 1192),
                                       (1501, 1248), (1344, 1285), (1359, 1424), (1462, 1511),
                                       (1364, 1564), (1452, 1733)
``acq_top``   ``u_scheduler``       16 (1517, 184), (1518, 311), (1525, 490), (1519, 630),
                                       (1523, 752), (1363, 883), (1505, 861), (1435, 963),
                                       (1520, 1011), (1351, 1030), (1471, 1100), (1525, 1129),
                                       (1443, 1325), (1522, 1339), (1509, 1459), (1463, 1633)
============= ================= ====== =========================================================

Release 1.4 used one cell, ``spare_slot_seq_1_cell0`` (``sg13g2_nand2_1``) of
the slice's group ``spare_slot_seq_1``, for its fix of the overrun edge.
Release 1.5 has that fix in its logic, so every group of both levels is
whole, with 420 spare cells in the slice (each of its four copies) and 448 at
the top, as counted in the routed layouts of release 1.5's record run.

The metal revision (``REVISION[3:0]``, interface specification 4.6) comes
from the tie pairs ``u_reg_file.g_metal[N].u_metal_bit.u_tie_low`` and
``u_tie_high``, which abut in one row and are locked. A metal-only change
sets bit N by moving its read-path input from one cell of the pair to the
other, and specification 9.2 gives what else the change must carry. Release
1.4 moved bit 0 to its tie-high cell. In release 1.5 every bit reads its
tie-low cell, for metal revision 0.

10. Known weaknesses
====================

The weaknesses below were found by tests, reviews, runs or reasoning and
are not fixed. The table gives what each means for the chip.

+--------------------------------------+----------------------------------------------------+
| Weakness                             | Consequence for the chip                           |
+======================================+====================================================+
| Sign-off's DRC of the block did not  | The chip's density check must cover the block's    |
| check metal density, and the block   | layout, which the abstract hides. Only the         |
| has no metal fill.                   | TopMetal2 density is known (section 3.3).          |
+--------------------------------------+----------------------------------------------------+
| The drop and electromigration        | The full-rate access power of the code memories,   |
| figures rest on estimated macro      | noncoherent grids and assistance table is added    |
| power and on the slice's abstract.   | from their typical Liberty views, the top's        |
|                                      | analysis draws each slice's power as one lump at   |
|                                      | its pins, and the activity comes from a simulation |
|                                      | without cell delays, so glitch power is left out.  |
+--------------------------------------+----------------------------------------------------+
| Sign-off analyses static drop only,  | The chip's dynamic analysis must cover the block   |
| and the decap cells are sized by     | where a droop figure is needed. By the estimate of |
| estimate.                            | specification 7.1, the decap cells alone hold      |
|                                      | about a third of a cycle's charge within 60 mV in  |
|                                      | the slice and a quarter at the top.                |
+--------------------------------------+----------------------------------------------------+
| A metal-only change has spare cells  | A fix whose wires must cross the spine where its   |
| but no reserved tracks.              | vertical tracks are all in use may need new base   |
|                                      | layers instead.                                    |
+--------------------------------------+----------------------------------------------------+
| The top's global routing leaves      | Release 1.5 leaves 38 edges, over by 42 tracks in  |
| gcell edges over capacity in the     | all (release 1.4 left 25, each over by one or two  |
| spine.                               | tracks). Detailed routing completed every net      |
|                                      | without violation in both releases. Three attempts |
|                                      | to remove the overflow failed (run record          |
|                                      | ``top-groute-overflow``). The spine's middle has   |
|                                      | little room left for the wires of a metal-only     |
|                                      | change.                                            |
+--------------------------------------+----------------------------------------------------+
| The hand-off parasitics at maximum   | The corners follow the sign-off command's own      |
| and minimum RC are the nominal       | derivation, not separate extraction rules.         |
| extraction with capacitance scaled   |                                                    |
| by 1.12 and 0.88.                    |                                                    |
+--------------------------------------+----------------------------------------------------+
| The block's timing depends on the    | The APB port slacks come out 10 to 24 ps smaller   |
| revision of the cell Liberty that is | with the kit's own Liberty (revision 0.1.4) than   |
| read.                                | with the platform's copy (revision 0.1.3) that     |
|                                      | sign-off reads, as measured on release 1.2's       |
|                                      | layout (section 2.2).                              |
+--------------------------------------+----------------------------------------------------+
| The APB access time bound holds for  | Near a ratio where 2 or 3 core periods are a whole |
| synchronizers that sample at the     | number of APB periods, a metastable stage can add  |
| clock edge, as the simulator does,   | a cycle beyond the bound. The testbench checks the |
| and is tested at two APB periods.    | bound at 25 ns and 20 ns only.                     |
+--------------------------------------+----------------------------------------------------+
| A sample clock more than 1.5% fast   | The window's results then carry the ``overrun``    |
| can overrun a window at the slot     | flag and are invalid.                              |
| limit.                               |                                                    |
+--------------------------------------+----------------------------------------------------+
| The core never takes an APB request  | The margin rests on the core reset's minimum       |
| from before its own reset only       | length of 150 ns. The APB bench around a core      |
| because the APB side withdraws it    | reset (design review, section 10) saw every        |
| within four ``clk_apb`` cycles.      | request withdrawn at least 87 ns before the core   |
|                                      | left reset, on release 1.3's RTL at the nominal    |
|                                      | clocks.                                            |
+--------------------------------------+----------------------------------------------------+
| A core reset that meets a write to   | The table and every code memory are undefined      |
| the table or a code memory can store | after any core reset, and software must reload     |
| a wrong word.                        | them.                                              |
+--------------------------------------+----------------------------------------------------+
| A core reset during memory BIST      | The macros' contents are undefined, and a core     |
| breaks the macros' access rule.      | reset and a reload must follow in any case.        |
+--------------------------------------+----------------------------------------------------+
| The memory wrappers' access-rule     | In a chip simulation these assertions can fire     |
| assertions can fire on random        | before reset in one random-initialization mode of  |
| register values before reset.        | the simulator. Sign-off's random starts pass.      |
+--------------------------------------+----------------------------------------------------+
| The memories are neither bypassed    | Their contents are undefined after shift, and      |
| nor held in scan.                    | ``BIST_EN`` toggles during shift without the idle  |
|                                      | cycles that the macros require. A core reset and a |
|                                      | reload must follow scan test, and the flops fed by |
|                                      | the macros' read data capture values that the      |
|                                      | pattern does not set (section 8.1).                |
+--------------------------------------+----------------------------------------------------+
| The scan capture simulation has no   | It checks the capture logic, not its timing, so    |
| delays.                              | the hold of flops that capture across clocks is    |
|                                      | not shown. Stuck-at fault coverage is not          |
|                                      | computed.                                          |
+--------------------------------------+----------------------------------------------------+
| The equivalence proof in CI runs     | Glitches on clocks and resets are not checked by   |
| with its clock and reset control     | it.                                                |
| rule off.                            |                                                    |
+--------------------------------------+----------------------------------------------------+
