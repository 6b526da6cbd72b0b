.. ---------------------------------------------------------------------------
.. specification.rst : design plan of Bingen-ACQ
.. ---------------------------------------------------------------------------

===============================
Bingen-ACQ design specification
===============================

1. Design
=========

Bingen-ACQ is the assisted acquisition engine for the L5 and E5a signals of a
dual-frequency GNSS receiver. Complex 2-bit samples arrive from the RF front
end at 20.46 Msps on their own clock and cross into the 115 MHz core domain
through an asynchronous FIFO. The top broadcasts them to four identical search
slices. Each slice searches one satellite's aided window of up to 512 code
phase and Doppler hypotheses and reports its two strongest hypotheses to a
sorter, which emits them on a 64-bit valid/ready result stream. Software
configures the engine and loads the assistance table and the primary codes
over APB. The ports, registers and results are specified in the interface
specification; this document gives the implementation.

The block is built in IHP SG13G2 as two levels. The slice ``acq_slice`` is a
hardened partition placed four times (``u_slice0`` southwest, ``u_slice1``
northwest, ``u_slice2`` southeast, ``u_slice3`` northeast). The top
``acq_top`` holds the shared logic, the assistance table and the four slice
instances.

The RTL is frozen at commit ``e5b88b8``. From then on an RTL change needs a
reason from a sign-off report, a review finding or a failing test, given in
its commit. The correlator width was set to 48 after the freeze, at commit
``d49e197``, because that width comes nearest the planned cell count
(section 5.3). The die outline (3,060 by 2,169.7 um, section 5.2) and the tap
heights (section 7) are recorded as of that commit.

2. Clocks and modes
===================

The design has three clocks, each asynchronous to the others. Their periods
are the same in every constraint file.

============ ========== ========== ==================================
Clock        Frequency  Period     Use
============ ========== ========== ==================================
``clk_core`` 115 MHz    8.695 ns   slices, scheduler, registers, sorter
``clk_smp``  20.46 MHz  48.87 ns   sample FIFO write side
``clk_apb``  40 MHz     25.0 ns    APB slave
============ ========== ========== ==================================

Setup uncertainty is 3% of each period (0.261, 1.467 and 0.75 ns) and hold
uncertainty 50 ps. Timing uses 5% derates, early and late, on cells and nets.

Three modes are constrained.

============== =========================================================
Mode           Conditions
============== =========================================================
``func``       functional, ``test_mode`` and ``scan_en`` at 0
``scan_shift`` every clock pin at 40 ns (25 MHz), ``test_mode`` and
               ``scan_en`` at 1; full mux-D scan, clock gates open
``mbist``      functional clocks, ``mbist_en`` at 1; the memory BIST
               controllers drive the macros' BIST ports at speed
============== =========================================================

The port budgets are given against the mean clock arrival at the port
registers. They are 22 ns for the samples, 11 ns for APB inputs and outputs,
and 4.3 ns for the result stream.

3. Slice
========

3.1 Data flow
-------------

A slice works on chunks of ``W = CORR_WIDTH`` consecutive samples (48 as
built, 64 planned, 48 to 64 accepted). For each chunk it runs once through every hypothesis of its window,
one hypothesis per cycle, and adds the chunk's correlation into that
hypothesis's coherent sums. The units are listed in data-flow order.

==================== =============================================================
Unit                 Function
==================== =============================================================
sample buffer        a ring of two 2W-sample segments (96 samples at W = 48),
                     written as samples arrive; chunk ``c`` lies in quarter
                     ``c mod 4`` and is read W samples at a time
slot sequencer       chunk start rule, slot loop, code periods, secondary chips,
                     symbol starts, dump decisions and the window end
carrier NCO          per row, the carrier phase of each of the W samples; the
                     next row's lanes are prepared while a row runs
wipe-off             W rotators from 2-bit I/Q and a 3-bit phase
replica              reads the code memory and slides the W-sample pilot and
                     data chip vectors by one sample per slot
adder trees          four pipelined W-input trees: pilot I, pilot Q, data I, data Q
coherent update      secondary-code sign and saturating add into the two
                     coherent grids
dump                 ``P + jD`` and ``P - jD``, their powers and the larger one
noncoherent update   saturating add into the noncoherent grid
peak search          the largest and second-largest final sums with their slots
window interface     window command, code memory load, peak report and status
memory BIST          March C- of the slice's four memories
==================== =============================================================

Hypotheses are ordered Doppler row by row and code phase column by column
within a row, so the replica slides by one sample per slot and the carrier
lanes change only at a row change. Every row of a chunk starts from the same
replica vector, which the replica keeps in a saved copy, and a third copy
advances during the chunk to the next chunk's start.

3.2 Real-time budget
--------------------

There are 115 / 20.46 = 5.621 core cycles per sample, so a chunk of W samples
lasts 5.621 W cycles (269.8 at W = 48). A window is accepted when its slot
count is at most ``floor(5.45 W)``, which is 261 at W = 48 and 348 at W = 64.
The remaining 0.17 W cycles (8 at W = 48) cover the FIFO synchronizer's
jitter of up to three cycles, the start of each chunk on an even cycle and the
four idle cycles between chunks. The four slices together hold
4 x 5.45 = 21.8 hypotheses per sample of width in real time, 1,044 at
W = 48 and 1,392 at W = 64.

3.3 Coherent read-modify-write
------------------------------

Each coherent grid is a two-port 512x32 memory holding the 16-bit I sum in
the low half and the 16-bit Q sum in the high half. Port A reads the slot in
cycle t, the read data is registered at the macro's pins at t+1, the
secondary-code sign and a saturating 16-bit add follow in the same cycle,
and port B writes the slot at t+2. The macro's clock-to-output is 6.56 ns at
the slow corner against 8.43 ns of usable period, so the read register stands
next to the pins and nothing else is in that path. Every window has at least
eight slots (the interface specification rejects fewer than eight columns),
so a slot is read again no earlier than eight cycles after its write, and no
bypass is needed.

The chunk sums are divided by ``2^coh_shift`` and rounded to nearest, ties to
even, in the stage before the add, where the sign and the shift have a cycle
of their own. Rounding down would give noise an offset of about -0.44 a
chunk at a shift of 3, the same in every slot, which over a long symbol
outweighs the noise and can cancel a weak signal.

3.4 Dump and noncoherent grid
-----------------------------

A slot dumps at its symbol end. In the dump's read-modify-write the coherent
update writes the new chunk's sums alone, and the completed sums go to the
dump. The noncoherent grid is a single-port 512x32 memory, so each dump costs
one read and one write. Chunks start on even cycles, and slot ``h`` of chunk
``c`` dumps only when ``h + c`` is even, else one chunk later. The
noncoherent reads of chunk ``c`` therefore fall in cycles of the parity of
``c`` and the writes, three cycles later, in the other parity. A chunk starts
at least four cycles after the previous chunk's last slot, so its reads never
meet that chunk's writes. An assertion in the slice checks that the grid never
sees two accesses in one cycle.

A dump's power can reach 2 x 65,535^2, about twice the 32-bit word. It is
shifted right by ``pow_shift`` and the noncoherent add saturates and sets the
window's overflow flag.

3.5 Memories
------------

The slice holds four macros, each behind a wrapper that ties ``A_DLY`` and
``B_DLY`` to 1 and carries the BIST ports.

=============== ================================== ================================
Instance        Macro                              Content
=============== ================================== ================================
``u_code``      RM_IHPSG13_1P_512x64_c2_bm_bist    pilot and data primary codes
``u_coh_pilot`` RM_IHPSG13_2P_512x32_c2_bm_bist    pilot coherent I/Q per slot
``u_coh_data``  RM_IHPSG13_2P_512x32_c2_bm_bist    data coherent I/Q per slot
``u_noncoh``    RM_IHPSG13_1P_512x32_c2_bm_bist    noncoherent sum per slot
=============== ================================== ================================

The code memory holds 320 words, 32 pilot chips in bits 31:0 and 32 data chips
in bits 63:32. It is written only while the slice is idle.

4. Top
======

The top's units are listed below.

==================== ===============================================================
Unit                 Function
==================== ===============================================================
sample CDC           asynchronous FIFO, depth 8, Gray pointers through two-stage
                     synchronizers
sample distribution  one registered broadcast of each sample with a valid strobe,
                     and the 32-bit common sample counter
APB slave            APB on ``clk_apb`` with a four-phase request and acknowledge
                     handshake into the core domain
register file        control, status, event and interrupt registers in the core
                     domain
assistance table     ``u_assist``, RM_IHPSG13_1P_256x64_c2_bm_bist, 32 entries of
                     eight words
window scheduler     gives pending entries to idle slices and advances each
                     entry's code phase and secondary-code phases to the window's
                     start sample
peak sorter          orders the slices' peak reports by power on the result stream
memory BIST          tests the assistance table and starts and collects the four
                     slice controllers
reset synchronizers  one per clock, with a test-mode bypass
==================== ===============================================================

With the slices' 16 macros the block holds 17.

Every register with a reset is cleared by the one synchronized reset of its
own clock domain. A reset crosses into another domain only as a level through
a synchronizer, and that domain acts on it on its own clock: the core side of
the sample FIFO stops reading and clears its read pointer when it sees a
sample reset, and the APB side ends its access in flight when it sees the
core go down. The data words that cross with the APB handshake have no reset,
so a reset on one side never changes them under the other side's clock. A
project script checks the rule on the synthesized netlists of both levels.

A core reset can meet a write to the assistance table or a code memory, and
the macro can then store a wrong word, because the address and enable
registers clear at slightly different times. Every core reset therefore
clears the ``LOADED`` flags, and the scheduler starts no window until
software has reloaded the memories and set the flags again.

5. Floorplan
============

5.1 Slice
---------

The slice is 1,260 um wide and 1,039.5 um high. Three macro rows span it,
with two logic bands between them. The macros' pins all lie on one long edge,
and every macro faces a band.

=================== ================================================= ============================
Row, north to south Content                                           Orientation
=================== ================================================= ============================
1, north edge       ``u_code`` at the east end                        R0, pins south into band A
band A              sample buffer, NCO, wipe-off, replica, adder
                    trees
2                   ``u_coh_data`` at the east end; the west 569 um   R0, pins south into band B
                    is a logic bridge between the bands
band B              coherent update, dump, noncoherent update, peak
                    search
3, south edge       ``u_coh_pilot`` and ``u_noncoh`` side by side     MX, pins north into band B
=================== ================================================= ============================

The slice's signal pins and its clock pin are on its west edge, at the
bridge. Read-data registers of every macro are placed at its pins. Halos are
10 um on the pin edge and 5 um elsewhere, and macros sit flush with the core
edge.

5.2 Top
-------

The die is 3,060 by 2,169.7 um, an aspect of 1.41. The east column holds
``u_slice2`` and ``u_slice3`` in R0 and the west column holds ``u_slice0`` and
``u_slice1`` mirrored (MY), so that every slice faces the spine with its pin
edge. The spine, 480 um wide, holds the top logic and ``u_assist`` rotated R90
at its west side in the middle, with its pins facing the spine's logic.
Channels between slices are 30 um and carry only wires and repeaters. A
30 um margin beyond each slice's outer end carries the supply bars. A 30 um channel along the south
edge takes the clocks, resets and samples from the southwest corner to the
spine's south end, where the sample CDC sits. The APB and result pins are on
the north edge's west half, ending at the middle of the edge over the spine,
and the test pins on the north edge's east half.

The spine is wider than its cells need. About 700 nets cross the die's
middle between the slices' pin bands, and beside the assistance table a
280 um spine leaves about 410 vertical tracks on Metal2 and Metal4 for them.
At 480 um, 326 um remain beside the table and its halos, about 900 tracks.
Moving the table to either end of the spine does not help, because the top's
logic gathers at the table's pins and the worst crossing moves with it. The
run records ``top-spine-width`` and ``top-assist-end`` give the figures.

5.3 Sizing
----------

The macro areas follow from the kit's views.

======================================= =================== ============
Macro                                   Size (um)           Area (mm2)
======================================= =================== ============
RM_IHPSG13_1P_512x64_c2_bm_bist         784.48 x 191.34     0.150
RM_IHPSG13_2P_512x32_c2_bm_bist (x 2)   685.49 x 219.77     0.301
RM_IHPSG13_1P_512x32_c2_bm_bist         416.64 x 191.34     0.080
RM_IHPSG13_1P_256x64_c2_bm_bist (top)   784.48 x 118.78     0.093
======================================= =================== ============

The slice's core is its standard-cell area over 0.52 plus its macros and
halos. At the planned 16,000 cells of about 20 um2 this was 0.62 mm2 of logic
area and 0.53 mm2 of macros, about 1.19 mm2 in all. Synthesis gives 21,446
cells at W = 64 and 18,819 at W = 48 (run record ``slice-width-choice``).
The adder trees, the wipe-off and the carrier lanes scale with W and the
rest of the slice does not, so every accepted width is over the plan. W is
48, the nearest, which is still 18% over, and the slice is 1.31 mm2. Its
width of 1,260 um is set by the top's aspect, and the 52% start sets its
height. The three macro rows take about 666 um of the 1,039.5 um height with
their halos, which leaves 205.5 um for band A and 168.1 um for band B. The spine was planned as the top's cell area over 0.50 plus ``u_assist`` and
its halo, about 0.58 mm2 at 12,000 cells; routing sets it instead (5.2). Utilization is
standard-cell area over the core less macros and halos, measured by the
project's own floorplan check.

6. Clock
========

The clock root is the ``clk_core`` pin in the southwest corner. A trunk with a
double-width, double-spacing rule runs through the south channel to the spine
and splits at the spine's south end, north to the four slices' clock pins and
the top's own registers. The flat insertion delay at the slow
corner is at most 5.1 ns, split as 3.1 ns from the pin to a slice's clock pin
and 1.9 ns inside the slice. The top's own registers are balanced to the
slices' internal latency as the slices' timing views give it. Flat skew is at
most 0.6 ns, and within a slice 0.3 ns. Macro clock pins are balanced with
their read-data registers or ahead of them, never behind. ``clk_smp`` and
``clk_apb`` have small local trees at the south and north ends of the spine.

7. Power grid
=============

The slice's grid has Metal1 rails, Metal5 straps across and TopMetal1 straps
along, with its supply pins on TopMetal1. Metal5 straps also cross the
macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). In band A the
Metal5 strap pitch is set from the slice's drop budget and no denser, because
the sample and replica buses into the adder trees need those tracks. The
budget needs none: the Metal1 rails (0.44 um on every 3.78 um row) reach the
TopMetal1 straps (2.2 um at a 75.6 um pitch) through via stacks of about
18 ohm, and the drop inside the slice is 0.08% against 0.6%. The
logic bands therefore have no Metal5 straps, and Metal5 straps (2.0 um at a
25 um pitch) lie over the macros only. The
top's grid has TopMetal2 straps across and TopMetal1 straps along, joins each
slice from TopMetal2 to its TopMetal1 pins, and reaches its own cells through
via stacks. Supply enters only at six VDD and six VSS taps on TopMetal2, three
of each on the east edge and three on the west. On each side a bar for each
net runs along the edge and joins its three taps to every strap, so that a
tap's current spreads over the whole height before it flows to the spine. The
bars are on TopMetal1, 10 um wide, in a 30 um margin beyond the slices' outer
ends, VDD at 5 to 15 um and VSS at 17 to 27 um from each edge: on TopMetal2
each bar would cross the other net's straps, and over the slices TopMetal1
carries the slices' own straps. A 5 x 3 array of TopVia2 joins each bar to
every TopMetal2 strap of its net. The margins hold no rows and no ordinary
TopMetal1 straps, and the core stops one row short of the south and north
edges, so that no supply shape lies outside the die.

The taps are at the heights below, in um from the south edge, on both the
east and the west edge.

====== ======================
Net    Tap heights (um)
====== ======================
VDD    350, 1,070, 1,790
VSS    380, 1,100, 1,820
====== ======================

At the workload's power with the memory estimates (49.7 mW a slice, 220 mW
in all), sign-off's static drop check gives 0.89% on VDD and 0.90% on VSS
for the top against its 1.0% share, and 0.09% inside the slice against
0.6%. The worst points lie in the spine.

The static drop limit is 2% at 1.25 times the workload's power. Drop is linear
in current, so this is 1.6% at the workload's power, shared as 1.0% for the
top (taps to slice pins) and 0.6% inside a slice. In the same way, 70% of the
electromigration limit at 1.25 times the power is 56% at that power, for
every supply wire and via. The workload accesses both coherent grids every
cycle. The code memory, the noncoherent grid and the assistance table are
accessed less often in operation, so for the drop and electromigration runs
each gets its full-rate access power from its Liberty view, less what the
workload already gives, as a stated estimate.

8. Test
=======

Scan is full mux-D scan, inserted by the flow after the floorplan and
stitched by location after a first placement. Chains stay within one clock
domain, so no lockup latch is needed. Each slice has four chains. The top has
two ``clk_core`` chains, one ``clk_smp`` chain and one ``clk_apb`` chain.
Clock gates have a test enable driven by ``scan_en`` or ``test_mode``, and
reset synchronizers are bypassed in test mode.

Each memory BIST controller runs March C- at speed through the macros' BIST
ports. ``mbist_en`` starts the five controllers, and ``mbist_done`` and
``mbist_fail`` collect them. The macros forbid any access in the cycle before
and after ``BIST_EN`` changes, so each controller starts only with its
memories idle, holds the functional enables low, and leaves one idle cycle
before raising ``BIST_EN`` and after dropping it. An assertion in each memory
wrapper checks this rule, because neither the Liberty views nor the models do.
A port's functional and BIST clock pins hang on one leaf net.
