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
(section 5.3). The floorplan of section 5.2 then replaced the first one,
whose spine could not reach the top's starting utilization. Its die outline
(2,840.6 by 2,147.0 um) and its taps (section 7) are the block's outline and
supply pins from then on. From release 1.1 the APB clock enters at the
southwest corner with the other clocks (section 6), and the RTL is
unchanged. Release 1.3 reopened the RTL for the drift fix of section 3.6 and
the ``REVISION`` register (section 4), and the RTL was frozen again at commit
``b944466``. Release 1.5 reopened it for the fixes of the faults found in
release 1.3 (design review, section 10), and it is frozen again at commit
``a85017b``, with the same rule for any later change. The outline and the
pins stay as they were (section 5.3).

2. Clocks and modes
===================

The design has three clocks, each asynchronous to the others. Their periods
are the same in the functional and BIST constraints. In scan shift every
clock runs at 40 ns with 1.2 ns of setup uncertainty.

============ ========== ========== ==================================
Clock        Frequency  Period     Use
============ ========== ========== ==================================
``clk_core`` 115 MHz    8.695 ns   slices, scheduler, registers, sorter
``clk_smp``  20.46 MHz  48.87 ns   sample FIFO write side
``clk_apb``  40 MHz     25.0 ns    APB slave
============ ========== ========== ==================================

Setup uncertainty is at least 3% of each period (0.261, 1.467 and 0.75 ns)
and hold uncertainty 50 ps. Timing uses 5% derates, early and late, on cells and nets.

Three modes are constrained.

============== =========================================================
Mode           Conditions
============== =========================================================
``func``       functional, ``test_mode`` and ``scan_en`` at 0
``scan_shift`` every clock pin at 40 ns (25 MHz), ``test_mode`` at 1,
               ``scan_en`` free with the scan ports' budget, so that
               shift and capture are both timed; full mux-D scan,
               clock gates open
``mbist``      functional clocks, ``mbist_en`` at 1; the memory BIST
               controllers drive the macros' BIST ports at speed
============== =========================================================

The port budgets are given against the mean clock arrival at the port
registers. They are 22 ns for the samples, 11 ns for APB inputs and outputs,
and 4.3 ns for the result stream. The APB budgets also hold at the ``clk_apb``
pin, which lies about 3.3 mm of wire from the APB registers (section 6). An APB input
may change at the pin's rising edge and must be stable 11 ns after the mean
arrival, and an APB output is valid 11 ns before the pin's next rising edge
and holds until the mean arrival. The constraints time each side of the
budget against whichever of the two references is harder: input hold and
output setup at the pin, input setup and output hold at the mean arrival.
The mean arrival is taken at each corner, about 1.4 ns after the pin's edge
at the slow corner and 0.7 ns at the fast one, so each corner's checks use
that corner's figure. The flow, which times the slow and fast corners
together, takes the slow corner's figure for setup and the fast corner's for
hold.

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
so a slot is read again no earlier than eight cycles after its read, six
after its write, and no bypass is needed.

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

3.6 Code drift at a window's start
----------------------------------

The scheduler advances the entry's code phase to the window's start sample
with ``floor(Delta * drift / 2^32)``, and the slice then adds the drift of
each chunk from a 32-bit fraction. Up to release 1.1 that fraction started
at 0, so the part ``f`` of ``Delta * drift / 2^32`` below a whole sample was
lost. A received code with drift ``y`` samples since the start has its
sampled index ``floor(f + y)`` samples past the floored start, while the
replica counted ``floor(y)``, one less wherever the fractions of ``f`` and
``y`` add up to a whole sample or more. Once ``y`` spans a few samples that
holds on about the share ``f`` of the chunks for either sign of the drift;
with small negative drift it holds on nearly every chunk, and the peak came
one column late.

From release 1.2 the scheduler passes the whole dropped fraction ``F`` (32
bits) in bits 63:32 of the window command's beat 5, which were 0, and the
slice starts its fraction at ``F``. The replica's index then equals the
received code's sampled index at the first sample of every chunk. Within a
chunk the received code moves by ``W * drift / 2^32`` samples, at most 0.094
samples at ``W = 48``, as before. The slice's ports stay as they are, so the
top's routing to the four slices is unchanged. Two other fixes were weighed.
Rounding the start to the nearest sample and starting the fraction at one
half gives a replica one sample ahead of the sampled index whenever ``f`` is
at least one half, because the received code is sampled. Passing only the
top 11 bits of ``F`` in beat 2's unused bits leaves the replica one sample
behind for up to ``2^21 / |drift|`` samples after the start, which with a
drift of a few units is longer than a one-symbol window.

Release 1.2 made the change as a functional ECO on release 1.1's routed
databases (section 9.1), and from release 1.3 it is part of the RTL. The
``REVISION`` register marks release 1.3 and later. Releases 1.1 and 1.2
read alike and differ only in a window's result (interface specification,
section 4.6).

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

``REVISION`` holds a base-layer revision and a metal revision of four bits,
set in the RTL by the register file's constants ``BASE_REVISION`` and
``METAL_REVISION``. Each metal-revision bit comes from a wrapper,
``acq_metal_bit``, that holds a tie cell of each value and passes the one
that its ``VALUE`` parameter selects to the register's read path. Synthesis
keeps the wrapper whole, so neither tie cell is merged with another or folded
into the read logic, and the flow keeps both cells from repair and places the
free one beside the one in use (section 5.4). A metal-only change sets a bit by moving the read path's input
from one tie cell to its neighbour (section 9.2). Release 1.3 reads
base-layer revision ``0x13`` and metal revision 0, and release 1.5
``0x15`` and 0.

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

The slice's signal pins and its clock pin are on its west edge, at its north
end, beside the north row's ``u_code``. They span the height of that row
(851.9 to 1,037.1 um), and the last 10 um at the corner stay free. The west
476 um of the north row is band A's logic, so the sample, window and code
load ports enter band A directly, next to the sample buffer, the slot
sequencer and the code memory's write port. The peak report, status and BIST
ports reach band B through the bridge, 450 to 715 um away. Every port is registered
at the boundary, so these paths are register to register. Read-data
registers of every macro are placed at its pins. Halos are 10 um on the pin
edge and 5 um elsewhere, and macros sit flush with the core edge.

5.2 Top
-------

The die is 2,840.6 by 2,147.0 um, an aspect of 1.32. The slices' pins lie at
the north end of their west edge, and the top turns each slice so that its
pin edge faces the spine and its pin region lies next to the die's
horizontal centre line.

============ ========== ============= ============================================
Instance     Place      Orientation   Pin region (die y, um)
============ ========== ============= ============================================
``u_slice0`` southwest  MY            east edge, 882.2 to 1,067.3
``u_slice1`` northwest  R180          east edge, 1,097.4 to 1,282.5
``u_slice2`` southeast  R0            west edge, 882.2 to 1,067.3
``u_slice3`` northeast  MX            west edge, 1,097.4 to 1,282.5
============ ========== ============= ============================================

The four pin regions lie within 401 um of each other at the die's middle, so the top's
logic that serves all four slices (sample broadcast, window and code buses,
scheduler, registers and the peak reports into the sorter) gathers once, in
the spine's middle. The spine's north part carries the APB, result and test
nets to the north edge, and its south part the clocks, resets and samples from
the southwest corner. The ``clk_apb`` trunk runs on through the south part and
the middle to the APB slave in the north part. The south part carries fewer nets, so ``u_assist``
stands there, rotated R90 at the spine's west side from y = 37.8 um, with its
pins facing east into the spine's logic. Its top with its halo ends at
827.3 um, below the south slices' pin regions.

The slices' pin ends face each other across their 5 um halos alone (10 um
between the slices), since no net crosses the die's middle outside the spine.
A 30 um channel along the south edge carries the three clocks, the core and
sample resets and the samples from the southwest corner to the spine. It keeps one row of cells across the
die for their repeaters and the rows under the spine, and the rest of it
holds no rows, so that no logic is placed along it. The APB and result pins
lie on the north edge over the spine's west half, and the test pins over its
east half, so the north edge needs no channel. A 30 um margin beyond each
slice's outer end carries the supply bars.

The spine is 260.6 um wide, set by the top's cells at the starting
utilization (5.3). The nets that cross a horizontal cut through the spine
were counted on the routed top of release 1.1 (run record
``apb-clock-southwest``), with each slice's and the table's pins where their
abstracts put them. The ``clk_apb`` trunk crosses every cut. They peak at the die's middle,
where the north and south slices' pins meet. The tracks below are the
vertical ones on Metal2 (0.48 um pitch, half of them usable after the global
router's adjustment) and Metal4 (0.48 um pitch, 90% usable), across the
spine's whole width including the slices' halos, which carry wires, less
about 5.5 tracks a layer under each TopMetal1 strap's via stacks. Beside
``u_assist`` only the 121.9 um between its pin-edge halo and ``u_slice2``
count.

=============== ============ ================
Cut (die y, um) Nets across  Vertical tracks
=============== ============ ================
400             240          about 340
800             344          about 340
1,073.5         639          about 730
1,400           586          about 730
1,800           385          about 730
=============== ============ ================

At the middle 88% of the tracks are needed and beside the table's top all of
them. Global routing leaves 25 gcell edges over capacity by one or two
tracks at these places, in release 1.1 as in release 1.3, and detailed
routing completes them with no violation. The figure holds only with the
slices' pins where release 1.1 placed them: pins placed again from release
1.3's placement gave 129 to 262 (section 5.3, run record
``top-congestion-fold``). The spine's
TopMetal1 pairs stand 151.2 um apart (section 7), because each strap's via
stacks block tracks at the places where the slices' pins enter.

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
their halos, which leaves 205.5 um for band A and 168.1 um for band B. The spine's rows, with the south channel's repeater row, hold the top's
standard-cell area at 0.50, and ``u_assist`` with its halo and the slices'
pin-edge halos come on top. The top's cells (210,617 um2 with scan flops)
need 421,235 um2 of free rows, which gives a spine of 260.6 um and a die of
2,840.6 by 2,147.0 um (6.10 mm2). The slice's die is one row taller than its
core at the south and the north edge (1,260 by 1,047.06 um, 1.319 mm2), so
that its rails, and the via stacks and straps that reach them, lie inside the
outline. Utilization is standard-cell area over the core less macros and
halos, measured by the project's own floorplan check after global placement.
It reads 0.52 on the top and 0.54 on the slice there, since placement adds
buffers.

From release 1.3 the outline and the pins no longer follow the netlist. The
slice keeps its 275 rows of core and the top its width of 2,840.64 um, so
both dies stay 1,260 by 1,047.06 um and 2,840.64 by 2,147.04 um, although the
drift fix adds cells (the slice's core would otherwise grow by one row).
Every signal pin of both levels stays where releases 1.1 and 1.2 placed it,
from ``flow/LEVEL/pins_kept.tcl``, which ``scripts/kept_pins.py`` writes from
release 1.2's routed DEF (built from its tag). The slice then starts at a
utilization of 0.521.

5.4 Spare cells
---------------

Both levels carry groups of spare cells, so that a fix found after the base
layers are made can be made in metal alone. A fix of this kind is most
likely in control logic: the slice's slot sequencer, its window interface
and the coherent grid's read-modify-write, and in the spine the register
file, the scheduler, which holds the top's side of the window command, and
the peak sorter at the result interface. A control fix takes a few gates and
at most one register, so one group is sized for one such fix.

The mix of one group is listed below. Every input of a group is tied low,
eight pins at most to a tie cell (the Liberty fanout limit), and every output
is open. The tie-low cells also give a fix its constant 0 and the tie-high
cell its constant 1. One cell of each kind that a fix drives a wire with has
twice the drive, because the wire back to the logic is the fix's largest
load.

====================== ===== ========================
Cell                   Count Use
====================== ===== ========================
``sg13g2_nand2_1``         1 two-input gate
``sg13g2_nand2_2``         1 two-input gate, double drive
``sg13g2_nor2_1``          2 two-input gates
``sg13g2_inv_1``           1 inverter
``sg13g2_inv_2``           1 inverter, double drive
``sg13g2_a21o_2``          1 AND-OR, double drive
``sg13g2_mux2_1``          1 multiplexer
``sg13g2_sdfrbp_1``        1 scan flop with reset
``sg13g2_buf_4``           1 buffer
``sg13g2_tiehi``           1 constant 1
``sg13g2_tielo``           3 input ties, constant 0
====================== ===== ========================

A group is 14 cells and 190.5 um2. The number of groups follows from the
delay that a fix adds. The typical fix qualifies an enable with one more term
(``en & qual``), so the enable runs from its driver to the group and the
result runs back to the register, twice the distance between them. At the
slow corner with the late derate, such a fix on a path with 0.8 ns of slack
leaves 0.05 to 0.23 ns when the group is 120 um away (Manhattan), 0.12 to
0.30 ns at 100 um, and misses by up to 0.04 ns at 150 um, depending on which
of the group's cells make the AND (run record ``spare-fix-delay``). The
budget is therefore 120 um from 90% of each module's registers to the nearest
group. The remaining registers are farther away, and a fix there needs a path
with more slack or a wire on a faster layer.

The flow's spare stage, between global placement and repair, finds each
module's registers by name and places one group at each centre that k-means
clustering on Manhattan distance gives for them. It starts from equal parts
along the axis of the registers' larger spread, so that runs repeat exactly.
The number of groups per module is the least that meets the budget on the
routed layout, where ``make spare-reach`` measures it from each register to
the centre of the nearest group and fails above 120 um. The table below
gives the groups and their reach in release 1.3's layouts.

================= ===== ====== ========= =========== ======== ========
Module            Level Groups Registers Median (um) 90% (um) Max (um)
================= ===== ====== ========= =========== ======== ========
``u_slot_seq``    slice     10       227          44       84      452
``u_win_if``      slice      6       461          65      114      329
``u_coh_update``  slice     14       200          38       94      473
``u_reg_file``    top       10       360          50      103      923
``u_scheduler``   top       16       871          60      104      192
``u_peak_sorter`` top        6       486          67      102      253
================= ===== ====== ========= =========== ======== ========

The slice has 30 groups, 420 cells, which is 1.8% of its 23,002 cells, and
the top has 32 groups, 448 cells, 3.1% of its 14,512 (tap and antenna cells
counted, fill and decap cells not). The table below gives the share of the
rows that the cells take with and without the spares and the decap cells
(``scripts/layout_utilization.py`` on release 1.3's routed layouts).

=================== ========= ================ ===========
Level               Logic     Logic and spares With decaps
=================== ========= ================ ===========
``acq_slice``           58.1%            58.8%       96.6%
``acq_top``             55.1%            56.4%       91.2%
=================== ========= ================ ===========

The gates, buffers and tie cells are marked so that timing repair, buffer
removal and the ECO rounds leave them, and their tie nets get no buffers.
The spare flop is not marked, because the tree builder stops on a marked
flop, but its pins lie on the marked tie nets, so repair does not change it
either.

The spare flop's clock pin is tied low, so the flop lies outside the clock
tree, and timing analysis lists its clock pin as an unclocked register pin.
This is not a timing exception: the flop launches and captures nothing, and
its output is open. ``make unclocked-check`` fails on any unclocked register
that is not a spare flop (``spare_*_cell8``). The spare flop is on no scan
chain, because a chain needs its clock. A metal-only change that uses it
makes five connections: the clock pin to a nearby leaf net of the core tree,
``RESET_B`` to the domain's synchronized reset, ``D`` to the fix, and for
scan ``SCD`` from the previous element of the chain that it joins, the next
element's ``SCD`` from its ``Q``, and ``SCE`` to ``scan_en``. Such a change
must put the flop on its chain and run the scan shift simulation and the
coverage estimate again. Until then the unused spare cells are not tested,
which costs no coverage of the logic in use.

The same stage marks the eight tie cells of the metal revision bits
(section 4), places each pair in the row nearest the cell in use, abutted on
legal sites with the free cell to the east, and locks both, so that later
placement neither separates the pair nor puts another tie cell between its
cells. The free cell's output drives nothing. ``make metal-ties`` checks on
the routed layout that each pair abuts in one row, is locked, and has its
free output unconnected and its used cell of the value that ``METAL_REVISION``
gives.

6. Clock
========

The clock root is the ``clk_core`` pin in the southwest corner. A trunk with a
double-width, double-spacing rule runs through the south channel to the spine
and climbs it to the middle, where the four slices' clock pins lie within
about 400 um of each other at the spine's edges, and the tree fans out there
to them and to the top's own registers. From the trunk in the spine's middle
the four pin regions are 120 to 400 um away, and u_slice0's and u_slice3's
regions lie 478 um apart (661 um Manhattan), which the tree builder
balances. The flat insertion delay at the slow
corner is at most 5.1 ns, split as 3.1 ns from the pin to a slice's clock pin
and 1.9 ns inside the slice. The top's own registers are balanced to the
slices' internal latency as the slices' timing views give it. Flat skew is at
most 0.6 ns, and within a slice 0.3 ns. Macro clock pins are balanced with
their read-data registers or ahead of them, never behind. ``clk_smp`` has a
small local tree at the spine's south end, where the sample FIFO's write side
sits.

All three clocks enter at the southwest corner, as the requirements place
the clocks there, beside the RF front end's samples. The 89 ``clk_apb``
registers (the APB slave and its reset synchronizer) sit in the spine's north
part, next to the APB pins. The ``clk_apb`` trunk runs from its pin along the
south channel beside the core and sample trunks, about 1.3 mm to the spine,
and up the spine about 2.0 mm to a small tree among those registers, about
3.3 mm in all. From the pin to the spine's middle it has the core trunk's
double-width, double-spacing rule; the last 0.8 mm into the north part runs
at the default rule. Its repeaters are ``sg13g2_buf_16`` cells in the south
channel's repeater row and in the spine's rows. Its insertion delay is about
1.4 ns at the slow corner and 0.7 ns at the fast one, against about 0.5 ns
from the north edge before.

The APB bus still enters on the north edge, so an APB input that changes at
the ``clk_apb`` pin's edge reaches its register before that edge has crossed
the die. Its hold is timed against the pin (section 2), and the flow's hold
repair adds delay cells on each APB input, about 0.7 ns at the fast corner
plus the hold margin. An APB output leaves about 2.1 ns after the pin's edge
at the slow corner, clock-to-output included, and still has about 11 ns of
the 14 ns that the budget leaves it.

``rst_apb_n`` enters with the APB bus on the north edge's west half, as the
requirements place the APB interface there, and the bus's reset belongs to
it. It is released through the APB domain's two-stage synchronizer beside the
APB slave, about 0.1 mm from its pin, so it adds no net to the spine's cuts.
Only its clock comes from the southwest corner, and the synchronizer's stages
see the same clock edge whichever edge the reset enters on.

7. Power grid
=============

The slice's grid has Metal1 rails, Metal5 straps across and TopMetal1 straps
along, with its supply pins on TopMetal1. Metal5 straps also cross the
macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). In band A the
Metal5 strap pitch is set from the slice's drop budget and no denser, because
the sample and replica buses into the adder trees need those tracks. The
budget needs none: the Metal1 rails (0.44 um on every 3.78 um row) reach the
TopMetal1 straps (2.2 um at a 75.6 um pitch) through via stacks of about
18 ohm, and the drop inside the slice is 0.11% against 0.6%. The
logic bands therefore have no Metal5 straps, and Metal5 straps (2.0 um at a
25 um pitch) lie over the macros only. The slice's die is one row taller
than its core at the south and north edges, so its rails and straps end
inside its outline. The
top's grid has TopMetal2 straps across (10 um at a 60 um pitch for each net)
and TopMetal1 straps along (2.2 um, a VDD and a VSS strap in every 151.2 um),
joins each slice from TopMetal2 to its TopMetal1 pins, and reaches its own
cells through via stacks. The TopMetal1 pitch is twice the slice's, because
the via stacks under each strap block routing tracks in the spine, whose
cells draw little current. ``u_assist``, turned R90, has its Metal4 supply
bars across, so TopMetal1 straps at a 25 um pitch cross it, with via stacks
down to its bars and TopVia2 up to the TopMetal2 straps. Supply enters only at six VDD and six VSS taps on TopMetal2, three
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
east edge (x = 2,835.6 um) and the west edge (x = 5.0 um). The top's sign-off
limits hold them as the list of power sources, which is the one record of
them. The grid script reads that list and stops on a tap that lies off the
die's east or west edge.

====== ======================
Net    Tap heights (um)
====== ======================
VDD    350, 1,070, 1,790
VSS    380, 1,100, 1,820
====== ======================

At the workload's power with the memory estimates (49.7 mW a slice, 220 mW
in all), sign-off's static drop check gives 0.67% on VDD and 0.72% on VSS
for the top against its 1.0% share, and 0.11% on VDD and 0.09% on VSS
inside the slice against 0.6% (whole sign-off runs of commit ``0dcbf00``).
The worst points of the top lie in the spine, beside the table and in its
north part. Most of the top's drop builds up along the TopMetal2 straps from
the edge bars to the middle, so those straps are 10 um wide; at 6 um the top
read 0.96% and 0.99% (run record ``top-pins-at-middle``).

The slice's own drop run feeds VDD and VSS at its TopMetal1 pins, which holds
every TopMetal1 node of the slice at the supply voltage. That run therefore
shows no drop along the slice's TopMetal1 straps and no current in them, and
its electromigration figures end at TopVia1. The top's run feeds the grid at
the twelve taps alone and keeps each slice's TopMetal1 straps in its network,
as pins of the slice's abstract that draw the slice's power, so their current
density and their part of the drop are judged there. The project's
electromigration check prints the worst use of every metal and via layer at
both levels.

The static drop limit is 2% at 1.25 times the workload's power. Drop is linear
in current, so this is 1.6% at the workload's power, shared as 1.0% for the
top (taps to slice pins) and 0.6% inside a slice. In the same way, 70% of the
electromigration limit at 1.25 times the power is 56% at that power, for
every supply wire and via. The workload accesses both coherent grids every
cycle. The code memory, the noncoherent grid and the assistance table are
accessed less often in operation, so for the drop and electromigration runs
each gets its full-rate access power from its Liberty view, less what the
workload already gives, as a stated estimate.

7.1 Decoupling capacitance
--------------------------

From release 1.3, decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``)
take the free row space of both levels. They are sized from the charge that
the standard cells draw in one cycle of the peak workload. Sign-off analyses
static drop only, so the supply droop within a cycle is not checked, and
every figure in this section is an estimate.

The power P is the standard cells' dynamic power at the workload in release
1.2's sign-off runs (typical corner), whose power reports split each level's
power between standard cells and macros. A macro draws its cycle charge first
from its own array capacitance, so the macros are listed apart, with the code
memory, the noncoherent grid and the assistance table at the full-rate access
power that the drop runs use. Leakage draws no charge burst and is left out
(5 uW in the slice, 3 uW at the top). The requirements put a factor of 1.25
on the power for the static drop and electromigration limits only. No limit
is set on droop, so the need is taken at the workload's power itself. Note
that sign-off's activity comes from a simulation without cell delays, which
leaves glitch power out of P.

At V = 1.2 V and f = 115 MHz the switched capacitance is
C_sw = P / (V^2 f), and one cycle draws the charge Q = P / (V f). The decap
must supply that charge before the grid and the package respond, with a droop
of at most 5% of VDD (60 mV), so it needs C = Q / 0.06 V, which is 20 times
C_sw. The 5% bound serves for sizing only. The block is not given the
supply's tolerance at its taps, so no share of the 10% between the nominal
supply and sign-off's 1.08 V is claimed for drop and droop together.

The table below gives the derived figures for each level.

================= ========== =========== ========= ====== =========
Level             Cells (mW) Macros (mW) C_sw (pF) Q (pC) Need (nF)
================= ========== =========== ========= ====== =========
``acq_slice``          19.71       29.96     119.0  142.8      2.38
``acq_top`` alone      13.94        7.20      84.2  101.0      1.68
die, four slices       92.77      127.03     560.2  672.3     11.20
================= ========== =========== ========= ====== =========

Counted on the whole power, macros and leakage included, the need would be
6.00 nF in the slice, 2.55 nF at the top alone and 26.55 nF for the die.

The cells' capacitance between VDD and VSS was measured in ngspice with the
kit's transistor models and the cells' netlists, by an AC analysis at 115 MHz,
and checked by the charge of a 5% supply step, which agrees within 0.2%. Each
corner is simulated at the supply and temperature of sign-off's corner of
that name.

================== ========= ======== ========= ===== ========== ============
Cell               Slow (fF) Typ (fF) Fast (fF) Sites Area (um2) Typ (fF/um2)
================== ========= ======== ========= ===== ========== ============
``sg13g2_decap_4``     17.07    17.92     18.62     4       7.26         2.47
``sg13g2_decap_8``     33.77    35.47     36.87     7      12.70         2.79
================== ========= ======== ========= ===== ========== ============

``sg13g2_decap_8`` gives 5.07 fF a site against 4.48 fF for
``sg13g2_decap_4``, so it is placed first. The free row space is the sites
that filler and decap cells take in release 1.3's routed layouts. Abutting
cells of either kind in a row form one gap, and each gap takes as many
``sg13g2_decap_8`` as fit and then ``sg13g2_decap_4``. The decap cells in
both layouts are exactly those of this rule. The table below gives them,
their capacitance at the typical corner, and its share of the need and of
the need counted on the whole power.

================= ========== ======= ======= ======= ======= =============
Level             Free (um2) decap_8 decap_4  C (pF) Of need Of whole need
================= ========== ======= ======= ======= ======= =============
``acq_slice``        301,319  19,763   3,667   766.7   32.2%         12.8%
``acq_top`` alone    169,499  10,662   2,458   422.2   25.1%         16.5%
die, four slices   1,374,775  89,714  17,126 3,489.0   31.1%         13.1%
================= ========== ======= ======= ======= ======= =============

Free space sets the limit. Filled completely, the rows hold 6.4 times the
standard cells' switched capacitance in the slice and 5.0 times at the top,
against the 20 times of the need. The decap cells alone therefore hold about
a third of a cycle's charge within 60 mV in the slice and a quarter at the
top, and the grid must deliver the rest within the cycle. Capacitance that
this estimate does not count, such as the idle cells and the n-wells, adds
to theirs, and no check of the project measures it. Gaps shorter than four
sites keep their fillers (3.2% of the slice's free sites and 3.5% of the
top's), and with the ends of longer gaps 7.9% and 9.6% of the free sites
take no decap. The macro halos and placement blockages hold no rows, so
every free site counted is legal for a decap cell. The decap cells' leakage
from the Liberty views is 0.40 and 0.79 nW a cell at the typical corner,
about 18 uW for a full slice.

A decap cell carries more than its rails on Metal1. VDD fingers reach down
from the upper rail and VSS fingers up from the lower rail, and their heights
overlap, so the cell cuts every horizontal Metal1 track of its row (kit LEF).
The slice may route signals on Metal1, and no signal wire can cross a decap
cell there. The flow gives the router Metal2 as its lowest signal layer at
both levels, and release 1.3's layouts have no Metal1 wire beyond the via
landings on cell pins.

Each level runs ``insert_decap`` after global routing and antenna repair,
following ``analyze_power_grid`` on VDD in the same session, and then places
its fillers. The kit gives the decap cells the fillers' class (CORE SPACER),
so they go in after the last step that places cells and before the fillers
take the remaining sites. Detailed routing follows with the decap cells in
place and routes around their fingers. In release 1.3's flow runs it ends
with no violation at either level, in the routing stage and in the ECO round.
Global routing runs before the decap cells exist, which leaves its capacity
unchanged, because it routes on Metal2 and above.

No cell is placed after ``insert_decap`` except in a round that first runs
``remove_fillers``, which removes the decap cells with the fillers because
they share a class. The ECO round does that before its repair, places the
new cells with every standing cell locked, and runs ``insert_decap`` and
filler placement again before it routes. Any other step would find no more
than three free sites together, because no gap keeps more. A metal-only
change uses only the spare cells (section 5.4) and needs no free site. No
vertical tracks are reserved in the spine for its wires, so a metal-only
change whose wires must cross the spine where its vertical tracks are all in
use (section 5.2) may find no track there. This is a known limit.

The tool fills gaps nearest the worst drop first until it reaches its
target. The targets below lie above the capacitance that the rows can hold,
so they never stop the insertion early, and the drop map sets only the
order. Target and cell values are in pF, the capacitance unit of the kit's
Liberty views, and the cells carry their typical capacitance.

============= =============== =================================================
Level         ``-target_cap`` ``-cells``
============= =============== =================================================
``acq_slice``            7500 ``{sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}``
``acq_top``              3190 ``{sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}``
============= =============== =================================================

The cell capacitance, the free space, the decap counts, the power split and
the shares above are made by ``scripts/decap_capacitance.sh``, which reads
the kit, the routed layouts and the sign-off runs' power reports at run time.

8. Test
=======

Scan is full mux-D scan, inserted by the flow after the floorplan and
stitched by location after a first placement. Chains stay within one clock
domain, so no lockup latch is needed. Each slice has four chains. The top has
two ``clk_core`` chains, one ``clk_smp`` chain and one ``clk_apb`` chain.
Clock gates have a test enable driven by ``scan_en`` or ``test_mode``, and
reset synchronizers are bypassed in test mode. In scan shift every clock pin
runs at 40 ns, and the scan ports, on the north edge's east half, have 10 ns
in and out on their chain's clock. ``scan_en`` has the same 10 ns on the
clock of every chain that it switches, all three at the top. As for every
port, the budget counts from that clock's mean arrival at the chain's
registers, so a chain whose clock enters at the southwest corner (all of
them) needs no delay on its scan input.

Each memory BIST controller runs March C- at speed through the macros' BIST
ports. ``mbist_en`` starts the five controllers, and ``mbist_done`` and
``mbist_fail`` collect them. The macros forbid any access in the cycle before
and after ``BIST_EN`` changes, so each controller starts only with its
memories idle, holds the functional enables low, and leaves one idle cycle
before raising ``BIST_EN`` and after dropping it. An assertion in each memory
wrapper checks this rule, because neither the Liberty views nor the models do.
A port's functional and BIST clock pins hang on one leaf net.

A controller makes one memory access a cycle. March C- makes ten accesses to
each word, a write in the first element, a read in the last and a read and a
write in each of the four between, so a controller with N words is done at the
(10N + 10)th rising edge counted from the edge that takes its start. That is
5,130 edges for a slice's 512 words and 2,570 for the assistance table's 256.
Each read is compared two cycles after the macro takes it, so a stuck-at-1 bit
in word w raises the fail flag at edge N + 2w + 8 of that count and a
stuck-at-0 bit at edge 3N + 2w + 8. The flag then holds until a core reset.

The slice controllers set the run length. When every memory is idle at the
request, ``mbist_done`` rises at the 5,137th rising edge of ``clk_core`` after
``mbist_en`` rises, counting the first edge that samples ``mbist_en`` high.
The table below gives the steps.

====== ===========================================================
Edges  Step
====== ===========================================================
2      ``mbist_en`` synchronizer at the top
1      slice input register
2      window and code ports closed (ready low, then the ready
       registered at the boundary)
4      entry: start taken and hold raised, a cycle for the
       functional enables to fall, ``BIST_EN`` raised with an idle
       cycle on each side
5,120  March C-, 512 words at 10 cycles a word
6      exit: the last read compared, ``BIST_EN`` dropped with an
       idle cycle on each side, done
2      slice and top output registers
5,137  total
====== ===========================================================

This is 44.7 us at 115 MHz. The top controller takes its start at edge 3 and
is done at edge 2,572. In hardware ``mbist_en`` can meet the synchronizer's
setup window and be taken one edge later, which gives 5,138. A slice that is
busy at the request starts its controller only when its window has ended and
its report has been taken, and ``mbist_done`` is later by that wait. The
testbench's ``mbist`` run and the BIST unit test (``make mbist-unit``) measure
these counts on the RTL.

9. ECO releases
===============

9.1 Release 1.2
---------------

Release 1.2 was release 1.1 with the change of section 3.6, made as a
functional ECO on release 1.1's routed databases. The frozen RTL and flow
scripts stayed as they were, and the change to the RTL, the model, the cases
and the testbench was a set of patches that the build applied to a copy of
the sources. An ECO round on each level placed the new cells with every
standing cell locked and rerouted only the nets whose pins changed: 76 cells
in the slice (32 scan flops for beat 5 bits 63:32, which joined chain 3, with
their leaf buffers, tie cells and the logic that loads the fraction) and 37
at the top. Each level had a sign-off configuration of its own, with the same
limits and a frozen table that held the ports, pins, outline, placement and
clock tree of release 1.1. Release 1.3 takes the change into the RTL and is
built from it, and release 1.2 is built from its tag.

9.2 Releases after 1.3
----------------------

Every release changes ``REVISION``, so that software can tell it from the
releases before it (interface specification, section 4.6). A release built
from RTL sets ``BASE_REVISION`` in the register file and starts the metal
revision at 0. An ECO release leaves the frozen RTL as it is and sets the
value in a patch in ``eco/``, which the build applies to a copy of the
sources with the rest of the release's change. Release 1.5 is built from
RTL on new base layers and reads ``0x0000_1500``.

A metal-only release keeps the base layers of the release before it and
changes the metal revision in bits 3:0, which counts from 0 on each base
layer. Its ECO round moves the read path's input of each changed bit to the
other tie cell of its pair, and its patch sets ``METAL_REVISION`` in the
register file to the same value, which gives each ``acq_metal_bit`` its
``VALUE``. The patch also sets the testbench's expected ``REVISION``.
Equivalence and the testbench run on the patched copy, and LVS compares the
edited layout against the edited netlist. The first metal-only release on
release 1.3's base layers reads ``0x0000_1301``.

Each tie output is a Metal1 pin among the Metal1 obstructions of its cell
(``sg13g2_tiehi`` and ``sg13g2_tielo`` in the kit's LEF), and the read path
reaches it through a Via1 from Metal2, the router's lowest signal layer.
Moving the input therefore changes the Via1 and Metal2 masks at least, and
Via2 and Metal3 as well where the routed net rises to Metal3. The Via1's
Metal1 enclosure can reach past the pin, so Metal1 changes too (by 0.12 um2
at release 1.4's revision edit).

Release 1.4 is the first metal-only release on release 1.3's base layers.
Its ECO round (``eco/stage.tcl`` at tag ``release-1.4``) reads each changed
level's routed database, rewires spare cells and standing pins as
``eco/LEVEL.tcl`` lists them,
removes the wires of every net whose pins changed and routes those nets
again on Metal2 and Metal3, with no cell added, removed, moved or resized.
Global routing gets no capacity on Metal5, and the router keeps the nets to
their layer range, so Metal5 and the layers above, which carry the grid,
stay as released. The round fails on a changed cell, a router or antenna
violation, or a changed layer outside the level's list, and the GDS of each
changed level is compared with release 1.3's layer by layer
(``scripts/mask_diff.py`` at that tag). The slice's fix makes ``chunks_done`` load with
``cool_q``: a spare NAND2 of ``cool_q`` and the start and stop gate drives
the load select's inverse, and seven pins move to it or to its inverter.
The net that carried the old select keeps only ``cool_q``'s input and loses
a Metal4 span, so the slice's masks are Metal1 to Metal4 and Via1 to Via3.
The top's only edit is metal revision bit 0, on Metal1 to Metal3 and Via1
and Via2.

A base-layer ECO release, made as release 1.2 was by placing cells on the
routed databases of the release before it, changes the base-layer revision
in bits 15:8 through ``BASE_REVISION`` in its RTL patch. Its ECO round makes
the read path's constant bits follow, and its metal revision starts again
at 0.
