.. ---------------------------------------------------------------------------
.. design_review.rst : findings of the plan review and their cover
.. ---------------------------------------------------------------------------

=====================
Design review results
=====================

1. Findings
===========

The plan was reviewed before design work, in three independent readings that
saw only the requirements and the plan: ordinary operation; limits, errors
and mode changes; and budgets. The table gives each fault that was shown with
a failing case, its severity, the fix now in the specification, and the test
or run that covers it. Test names are the testbench's runs (``+test=NAME``).

==== =============================================== ======== ========================================= ===================================
ID   Failing case                                    Severity Fix                                       Test or run
==== =============================================== ======== ========================================= ===================================
R1   Chunks started when their last sample arrived,  high     Chunks start on even cycles, at least     ``symbols`` (symbol ends in every
     359 or 360 cycles apart at W = 64, so a slot's           four cycles after the previous chunk's    slot parity, against the model),
     cycle parity did not alternate. A slot could             last slot. Slot h of chunk c dumps only   the odd-width run at W = 53, and
     wait four chunks (ten at W = 53) to dump, and a          when h + c is even, else one chunk        the slice's assertion that the
     deferred dump read the next symbol's chunks              later; the dump's write restarts the      noncoherent grid never sees two
     over the completed sums. The single-port                 sum (specification 3.4)                   accesses in one cycle
     noncoherent grid also got a read and a write in
     one cycle.
R2   L5 and E5a carry pilot and data in quadrature.  high     The dump forms P + jD and P - jD          ``symbols`` (known data bits: 3 dB
     With P = jA and D = dA, P + D and P - D both             (interface specification 6.4)             over the pilot alone, right sign)
     give 2A^2, so the data channel added nothing
     and the larger power picked noise.
R3   A dump's power reaches 2 x 65,535^2, twice the  high     Power shift per window, saturating        ``saturate`` (saturation, flag,
     32-bit word. A strong signal at half scale               noncoherent add, overflow flag in the     peak slot)
     wrapped the noncoherent sum to zero at the               results (interface specification 6.4)
     fourth dump, and the peak search then reported
     a noise slot.
R4   The code rate follows Doppler. At 3 kHz the     high     Per-window code drift: every slot's code  ``drift`` (peak energy within 1 dB of
     code moves one sample in about 20 ms, so over            phase moves by one sample at a chunk      the drift-free case)
     ten E5a symbols the peak crossed ten slots and           boundary when the drift accumulator
     the best slot kept 12% of the energy (9 dB).             carries (interface specification 6.2)
R5   A sample reset alone cleared only the FIFO's    high     Either reset clears both pointers and     ``resets`` (each reset alone and
     write pointer. From equal pointers at 5 the              both synchronizers; a sample reset        together, mid-traffic, at minimum
     read side saw 11 entries in a FIFO of 8, read            aborts windows, sets a sticky event and   length, from a random start, in each
     stale samples, and the sample count used for             holds the scheduler until a new sample    cycle of a transfer, first access
     every later window was wrong.                            reference (interface specification 8)     after each reset)
R6   The macros forbid any access in the cycle       medium   Controllers start only with their         ``mbist`` on RTL and on the final
     before and after BIST_EN changes. Entering BIST          memories idle, hold the functional        netlist, with a request during a
     during a window switched BIST_EN with the                enables low and leave an idle cycle on    window; the wrapper assertion active
     enable high, and no Liberty arc or model checks          each side; a wrapper assertion checks
     the rule.                                                it; BIST is followed by a reset and a
                                                              reload (specification 8)
R7   Entries named no slice, so the scheduler could  medium   Each entry names its slice; a per-slice   ``two_slices`` (two satellites on two
     give a window to a slice holding another                 hold bit covers code loading (interface   slices finishing out of order, a code
     satellite's codes, and software had no safe              specification 4.4, 5)                     load under hold and one without)
     time to load a code.
R8   Each tap fed one TopMetal2 strap whose current  high     A wide TopMetal2 bar per net along each   top-level drop run fed at the twelve
     ran 1,350 um to the spine. The memories alone            edge joins the taps to every strap        taps only, with the figure per net
     gave 17.5 mA a tap and 2.9% drop against the             (specification 7)
     top's 1.0% share.
R9   The replica reads a code word about once in ten medium   Each memory not accessed every cycle in   drop and electromigration runs with
     cycles, so the code memory's full-rate power             the workload gets its full-rate access    the added power listed per macro
     (about 29 mW) was missing from the drop and              power added for those runs, as a stated
     electromigration runs.                                   estimate (specification 7)
==== =============================================== ======== ========================================= ===================================

2. Found sound
==============

The review also recomputed and found sound: the cycles per chunk, the
coherent read-modify-write spacing and its timing into the write port, the
code memory's capacity, the FIFO depth, the areas and the aspect of 1.3, the
pin counts, the routing layers with the rotated assistance table, the SRAM
read paths (about 1.1 ns left at the slow corner), the port budgets, the
clock insertion split, and the derivations of 1.6% drop and 56% of the
electromigration limit.

3. Review of the interface specification
========================================

The interface specification adds detail to the plan and one change: a lower
bound of eight code phases per row, so that the carrier lanes of the next row
can be prepared while a row runs. It keeps every window at eight slots or
more, which also covers the coherent read-modify-write spacing that the plan
met by padding windows to four slots. It was reviewed in the same way, by a
reader who had no part in it. The faults shown are listed below; the
specification now carries each fix.

==== =============================================== ======== ========================================= ===================================
ID   Failing case                                    Severity Fix                                       Test or run
==== =============================================== ======== ========================================= ===================================
F1   The deferred dump fell on an odd h + c. With    high     A slot dumps when h + c is even and its   ``symbols``; the noncoherent grid
     L = 10230, W = 64, q0 = 20160, slot 1 dumped             column started a symbol in chunk c or      assertion
     twice and slot 0 never, and a deferred read met          c - 1
     a write on the single-port grid.
F2   Columns already past a symbol boundary at       high     Symbol counts are taken from column 0,    ``symbols`` with windows straddling
     chunk 0 (C = 301, kd0 = 9) never made a final            and such a column's first full symbol     a code period and symbol boundary at
     dump before the window ended, so a true peak in          opens its noncoherent sum                 chunk 0
     columns 268 to 300 was lost.
F3   A reference sample after the start wrapped the  medium   The specification bounds the reference    none; a software rule
     unsigned distance, so the code phase was off by          sample to the 2^31 samples before a
     4,096 samples.                                           window's start
F4   The 3-bit carrier phase was named as the top    medium   The truncated formula is the definition   model against RTL in every run
     bits of the exact phase but computed from 12
     bits, which differ in 3.1% of cases.
F5   Code lengths outside 512 to 10230 were          medium   Such a write completes with an error      ``apb``
     accepted and made the modulo undefined.
F6   A code load could land after the scheduler had  medium   A slice is busy from the cycle of the     ``two_slices``
     taken an entry for the slice but before the              take; the take wins over a hold write
     command arrived.
F7   APB against a core reset was contradictory      medium   Error for any access meeting the reset;   ``resets``
     between two sections.                                    a defined window after the release
F9   The sample numbering after a reset was not      medium   First sample defined per reset; the       ``resets``
     defined, so a testbench could not align its              ``SMP_RESUME`` register
     stimulus.
F10  A sample reset against a finished but           medium   Such a window reports normally; a         ``resets``
     unreported window was undefined.                         command is in progress until its sixth
                                                              beat
F11  BIST against table and code access and the      medium   Errors while BIST is active; BIST runs    ``mbist``
     scheduler after BIST were undefined.                     to its end; no window until a core reset
==== =============================================== ======== ========================================= ===================================

The low-severity findings (read side effects under an APB reset, the
reference sample during a sample reset, writes to read-only registers, an
abort meeting a command beat, the sorter order between beats not held
together, overrun behaviour and two wrong cross-references) were fixed in the
text.

4. Review of the floorplan as built
===================================

The floorplan and grid changed during implementation: a larger slice and
die, a 480 um spine, supply bars on TopMetal1 beyond the slices' outer ends,
no Metal5 straps over the slice's logic bands, and a clock trunk that splits
at the spine's south end. These changes were reviewed in the same way. The
reviewer's drop figures come from a resistor model of the routed top's
TopMetal1 and TopMetal2 shapes, at the typical corner.

==== =============================================== ======== ========================================= ===================================
ID   Failing case                                    Severity Fix                                       Test or run
==== =============================================== ======== ========================================= ===================================
B1   The routed top had one supply bar of four: the  high     Ordinary TopMetal1 straps are kept out of sign-off drop run of the top fed at
     ordinary TopMetal1 straps fell inside the west           the margins, each bar is drawn at its     the twelve taps; a flow check that
     bar's margin. VSS then dropped 0.91% at the              own place, and a flow check finds the     finds four bars by query
     workload and 1.36% with the memory power                 four bars
     estimate, against the top's 1.0% share.
B2   The memory power that the plan adds for the     high     ``macro_mw`` estimates for the code       drop and electromigration runs of
     drop and electromigration runs was set nowhere,          memory, the noncoherent grid and the      both levels
     about 63 mW on a workload of about 131 mW.               assistance table
B3   The workload's memory power was too low for the medium   The power window covers only the          sign-off power run of the slice
     plan's premise that both coherent grids are              workload's busy interval
     accessed every cycle (10.1 mW for four memories
     against 18 mW for the two grids).
B4   The sizing text still gave the planned slice    low      Recomputed in the specification (5.3)     none
     height and band heights.
B5   The VSS TopMetal1 straps ran 0.6 um past the    low      Straps are clipped to the die             sign-off routing check of the top
     die's south and north edges.
==== =============================================== ======== ========================================= ===================================

Found sound: the 30 um channels against the 40 um limit, the die's aspect of
1.43, the APB and result pins against the north edge over the spine, the
tracks beside the assistance table, the clock insertion against its split,
and the routing layers.

5. Second review of the plan
============================

A second reading of the plan worked six cases through it by hand, without
running anything. Each was then run against the design as it stood: a
directed test, an assertion or a check was added, and the design was changed
where the case failed. The table gives each case that held for the plan,
with its cover. The last two rows are faults of the same kind that were found
while the cases were worked.

==== =============================================== ======== ========================================= ===================================
ID   Failing case                                    Severity Fix                                       Test or run
==== =============================================== ======== ========================================= ===================================
S1   The chunk sums were shifted by rounding down,   high     Each shifted chunk sum is rounded to      ``symbols``: a weak signal against
     which adds about -0.44 a chunk at a shift of             nearest, ties to even, in the stage       the offset that rounding down would
     3 to noise without offset, the same in every             before the grid's add (interface          give, over 1,364-chunk symbols, must
     slot. Over a 10 ms L5 symbol the offset                  specification 6.4)                        be the best peak; the model's
     exceeds the noise, and a weak signal in the                                                        coherent sums of a noise-only window
     opposite phase falls below the empty slots.                                                        must have zero mean; model case
                                                                                                        ``weak_rounding``
S2   The plan had no rule for a slot's partial first high     None needed: the specification already    ``symbols``: a
     symbol or for the window's end, so slots could           discards each column's partial first
     integrate different numbers of symbols.                  symbol, and the window ends one chunk     one-symbol window of 261 columns
     Already settled by F1 and F2.                            after column 0, the last to reach its     with the middle column's symbol at
                                                              final symbol, so late dumps fall inside   the start, signals 15 and 150
                                                              it (interface specification 6.4, 6.5)     samples later, and a slot whose
                                                                                                        final dump waits for parity in the
                                                                                                        last chunk; model case
                                                                                                        ``one_symbol_offset``
S3   Edge bars of both nets on TopMetal2 would short high     The bars are on TopMetal1 in a margin     DRC and LVS of the top's sign-off
     to the other net's straps, and over the slices           beyond the slices' outer ends, joined to  run; its drop and electromigration
     TopMetal1 is taken by the slices' straps.                the TopMetal2 straps by TopVia2 arrays    runs, which include the bars; the
     Already settled in the layout (B1).                      (specification 7)                         flow check that finds four bars
S4   A sample reset cleared the core side of the     high     The read side is reset by the core reset  ``check_reset_domains``, which failed
     sample FIFO asynchronously. Its empty flag               alone, sees a sample reset through a      on the earlier netlist (16 clk_core
     then changed between clk_core edges and fed              synchronizer, clears its read pointer on  registers reset from two ports);
     the sample counter and the broadcast valid,              clk_core and takes the write pointer one  ``resets``
     which that reset does not clear.                         stage later (interface specification 8.1)
S5   A core reset that meets a code or table write   medium   A core reset clears ``LOADED``, and the   ``resets``: a core reset during a
     can store a wrong word, since the address and            scheduler starts no window until          code write, and no window until
     enable registers clear at different times, and           software has reloaded the memories and    ``LOADED`` is set; ``two_slices``:
     software took the memories as kept.                      set it (interface specification 4.2,      each ``LOADED`` bit holds its slice
                                                              8.2)
S6   The scheduler could take an entry between two   medium   A ``TAB_HI`` write to a pending entry is  ``apb``: refused writes to pending
     of the APB writes that update it, and run a              refused with an error, so software        entries leave the words and
     window with a new code phase and an old                  writes an entry and then starts it        ``TAB_ADDR`` unchanged
     secondary-code phase.                                    (interface specification 4.5)
S7   As S4, in the APB domain: a core reset cleared  medium   The APB side is reset by ``rst_apb_n``    ``check_reset_domains``, which failed
     the APB side of the register link                        alone, sees a core reset through its      on the earlier netlist (48 clk_apb
     asynchronously, and the words that cross the             synchronizer, and the crossing words      registers reset from two ports);
     link were cleared by a reset under the other             have no reset. ``rst_core_n`` lasts at    ``resets``
     side's clock.                                            least 150 ns (interface specification
                                                              8.1)
S8   The ``CODE_LEN`` range check (F5) and           medium   Both built as specified                   ``apb``, ``resets``
     ``SMP_RESUME`` (F9) were specified but not
     built, and no test read them.
==== =============================================== ======== ========================================= ===================================

The plan's fix for S6 was a hold bit for table updates. A hold bit belongs to
a slice, and an update can change the slice that an entry names, so the
refusal is tied to the entry's pending bit instead.

6. Review of the changed floorplan
==================================

The floorplan of specification 5.2, with the slices' pins at the die's middle,
was read by a reviewer who saw only the requirements and the changed plan and
worked its cases by hand. The table gives each fault shown, with its fix and
the run that covers it.

==== =============================================== ======== ========================================= ===================================
ID   Failing case                                    Severity Fix                                       Test or run
==== =============================================== ======== ========================================= ===================================
P1   641 nets cross the spine's middle against the   medium   The spine's TopMetal1 pairs at 151.2 um   Global route of the top: 17 gcell
     plan's "about 700 tracks", but seven TopMetal1           instead of 75.6, four straps in the       edges over by one track (60
     straps' via stacks block about 54 of them, so            spine instead of seven; the cut table     before), detailed routing with no
     90% were needed; global routing left 35 to 60            counts the halos and the via stacks       violation (run record
     gcell edges over capacity there.                         (specification 5.2, 7)                    ``top-pins-at-middle``)
P2   Beside the table 332 nets crossed y = 800 um    low      Cut table redone with the 121.9 um        As P1; the overflow beside the
     against 260 tracks; the plan's argument that             beside the table, the halos and the via   table's top is two edges by one
     60 of them end on the table does not reduce              stacks: about 340 tracks, 96% needed      track
     the demand.                                              (specification 5.2)
P3   The slice's die equalled its core, so its rails  medium  The slice's core is one row inside its    The abstract's shapes against its
     straddled the outline and its abstract reached           die at the south and north edges: slice   outline (every shape inside); the
     0.22 um (pins) and 0.63 um (obstruction) past            1,260 x 1,047.06 um, die 2,840.6 x        floorplan log; the outline goals of
     it; the fix moves the outline the plan calls             2,147.0 um, recorded once after the fix   both levels in sign-off
     final.                                                   (specification 1, 5.3)
P4   The outline and the east taps changed after     medium   Recorded as a change of the outline       Sign-off's grid and drop checks read
     the RTL freeze, and the integration notes kept           after the freeze with its reason; taps    the taps from the one list; the
     the old outline and 30 um channels.                      kept in one list that the grid script     grid script fails on a tap off the
                                                              and sign-off read; integration notes      die's edge (seen failing on the old
                                                              rewritten (specification 1, 7)            x = 3,055 um)
P5   The path to the northeast slice's clock pin is  low      Figure and wording corrected; the tree    Flat insertion and skew check of
     about 2.7 mm, the longest of the four, not               builder balances the difference           both levels
     2.4 mm and no longer than the others.                    (specification 6)
P6   The APB clock and reset pins are on the north   low      From release 1.1 ``clk_apb`` enters at    The floorplan check holds
     edge, while the requirements put the clocks at           the southwest corner, its trunk runs      ``clk_apb`` at the southwest corner
     the southwest corner.                                    through the south channel and up the      (failed on the release 1.0 pins);
                                                              spine, and the APB budgets hold at the    flat timing's ``clk_apb`` insertion
                                                              pin; ``rst_apb_n`` stays with the bus     and APB port slack at each corner
                                                              (section 7, A2; specification 2, 6)       (run record ``apb-clock-southwest``)
P7   The drop figures in the plan were from the old  low      The drop is measured again on the new     Sign-off's drop check of both
     outline; a hand model of the new grid gives              outline, and the plan gives one figure    levels on the new outline
     about 0.87%, worst at the spine's south end.             a level (specification 7)
P8   The bridge from the pins to band B is 450 to    low      Figure corrected; the paths are register  Slice timing at sign-off
     715 um, not about 400 um, and the plan did not           to register; the table's own grid is now
     say how the table is supplied.                           stated (specification 5.1, 7)
==== =============================================== ======== ========================================= ===================================

Found sound: the outline goals (6.10 mm2 against 6.15, and the slice 1.319
mm2 against 1.34), the aspect of 1.32, the channels (30 um south, 10 um between
the slice pairs), the slices' pin counts against their 185 um regions (54% of
the slots on Metal3 and Metal5), the top's north pins over the spine (60% of
the slots), the coherent read-modify-write and the read-data registers at the
macro pins, the clock insertion inside the slice, and the port budgets.

7. Review of the APB clock at the southwest corner
==================================================

The clock plan of specification 6, with ``clk_apb`` at the southwest corner
and the APB budgets held at that pin, was read by a reviewer who saw only the
requirements and the changed plan and worked its cases by hand from the
kit's Liberty and LEF figures. The table gives each fault shown, with its fix
and the run that covers it.

==== =============================================== ======== ========================================= ===================================
ID   Failing case                                    Severity Fix                                       Test or run
==== =============================================== ======== ========================================= ===================================
A1   The spine's cut table predates the change, and  medium   ``rst_apb_n`` stays on the north edge     Cut counts and global route of the
     both APB nets would cross every cut: beside              (A2), so only the trunk crosses; the      rebuilt top (run record
     the table 328 to 330 of about 340 tracks. The            cuts are counted again on the routed      ``apb-clock-southwest``)
     plan did not say which rule the trunk keeps in           top, and the trunk's rule in the spine
     the spine.                                               is stated (specification 5.2, 6)
A2   ``rst_apb_n`` at the southwest corner           medium   ``rst_apb_n`` enters with the bus on the  The floorplan check holds
     contradicts the requirements, which put the              north edge's west half; the reason is     ``rst_apb_n`` on the north edge's
     APB interface on the north edge, and the                 rewritten (specification 6)               west half; reset-domain and
     stated reason did not hold: a 3.5 mm net                                                           four-state reset checks
     through the tightest cut for no gain.
A3   The plan gave no scan port timing, so chain 19  medium   Scan ports have 10 ns in and out on       Sign-off timing in scan shift; the
     would need about 0.7 ns of delay on its scan             their chain's clock, counted from its     scan shift simulation (chain 19,
     input if the budget counted from the clock               mean arrival, so no chain needs delay on  89 flops)
     pin.                                                     its scan input (specification 8)
A4   1.3 + 1.7 mm is 3.0 mm, not 3.1, and the climb  low      Trunk figures from the layout: 1.3 mm     Flat timing's ``clk_apb`` insertion
     to the APB registers is about 2 mm; the output           along the channel, 2.0 mm up the spine;   at each corner
     figure left out clock-to-output (about 2.1 ns            output leaves about 2.1 ns after the pin
     at slow, not 1.4 ns).                                    (specification 2, 6)
A5   The mean arrival differs by corner (1.4 ns      low      Each corner's checks use that corner's    Flat timing's APB output hold slack
     slow, 0.7 ns fast); one figure for all corners           mean arrival; the flow takes the slow     at the fast corner; sign-off's
     would fail every APB output's hold at fast by            figure for setup and the fast one for     constraint check
     0.61 ns.                                                 hold (specification 2)
A6   The periods are said to be the same in every    low      Limited to the functional and BIST        Sign-off's constraint check
     constraint file, but scan shift runs every               constraints, with scan shift's 40 ns and
     clock at 40 ns; 3% of 48.87 ns is 1.466 ns.              1.2 ns; uncertainty is at least 3%
                                                              (specification 2)
A7   A slot is re-read eight cycles after its read,  low      Wording corrected; no bypass is needed    None needed: the conclusion stands
     six after its write, not eight after the                 either way (specification 3.3)
     write.
A8   The northeast path is not the longest: the two  low      The distances from the trunk to the four  Flat insertion and skew check of
     north pin regions are about equally far from             pin regions are given (specification 6)   both levels
     the trunk, and the regions span 478 um
     diagonally, not 401.
==== =============================================== ======== ========================================= ===================================

Found sound: the south channel's tracks (three trunks on the double rule,
three resets and four sample bits take about 16 of 144 horizontal tracks),
the trunk's delay and slew over about 3.5 mm with ``sg13g2_buf_16`` repeaters
(about 1.0 to 1.1 ns at slow and 0.5 ns at fast, before the local tree), the
hold repair sized at the fast corner, which leaves margin at typical and slow,
the input setup and output budgets at the slow corner, and chain 19's shift
timing on its local tree. The repeater row's supply and crosstalk between the
three trunks were not examined.

8. Review of the drift fix of release 1.2
=========================================

The change of specification 3.6, first with only the top 11 bits of the
dropped fraction passed to the slice in beat 2, was read by a reviewer who
saw only the requirements, both specifications and the change, and worked
it at the limits: positive, negative and zero drift, the largest drift, a
start with ``Delta`` near 2^31, the first and last chunk of the longest
window and a start on a symbol boundary. The table gives each fault shown,
with its fix and the run that covers it.

==== =============================================== ======== ========================================= ===================================
ID   Failing case                                    Severity Fix                                       Test or run
==== =============================================== ======== ========================================= ===================================
D1   With 11 bits the slice's fraction misses up to  medium   The whole fraction ``F`` (32 bits) goes   The testbench's peak column figure
     2^21 of ``F``, so with small drift the replica           in beat 5 bits 63:32 and the slice        (0 over ten windows of negative,
     stays one sample behind for up to 2^21/drift             starts at it; the replica then equals     zero and positive drift, with the
     samples: ``Delta`` = 2^31 - 1, drift = +2 puts           the sampled index at every chunk's start  directed cases drift_far_start,
     8,526 of a one-symbol window's 8,527 chunks              (specification 3.6; interface 6.2, 10.2)  drift_small_negative and
     one behind and the peak one column late.                                                           drift_early_carry, each one column
                                                                                                        late on release 1.1's RTL); the
                                                                                                        reference model's cases; the ECO's
                                                                                                        equivalence proofs (release 1.2)
D2   The account of release 1.1's error said that    low      Restated: the error held on about the     None needed (wording)
     positive drift was off only near steps; with             share ``F / 2^32`` of the chunks for
     ``f`` = 0.9 and 5 ppm it was off on 90% of the           either sign once the drift spans a few
     chunks, as with negative drift.                          samples (specification 3.6)
D3   For ``Delta`` of 2^31 or more the width of      low      Phases are undefined outside the          The testbench keeps every window's
     ``A`` was not given, so ``q0`` could not be              interface's range (interface 5.2)         ``Delta`` inside the range
     predicted (4,093 or 20,457 for one case).
D4   Nothing at the ports tells release 1.1 from     low      None: the ECO keeps to the drift path;    None
     1.2, so software cannot tell which rule                  the release is named with the hand-off
     applies.                                                 views
D5   The documents did not say which flops the ECO   low      Specification 9 lists every edit, the     Sign-off's frozen, equiv and rtl
     adds, whether they are scanned, or how the top           new scan flops and the chain they join    checks of both changed levels; the
     drives the new bits.                                     (chain 3, 928 flops), and the top's       scan shift simulation of all 20
                                                              beat 5 load                               chains
==== =============================================== ======== ========================================= ===================================

Found sound: the sign of ``F`` for negative products, the product's range
for every legal ``Delta`` (under 2^54), the first chunk (``K(0)`` = 0 for
any ``F``), at most one carry or borrow a chunk at the largest drift, the
longest window's ``K`` (about 328,000 samples, 20 bits signed) and ``Y``
(28 bits), and the symbol count at a start on a symbol boundary, which the
change leaves as it was at the first chunk. No directed case exercises drift
of a few units with ``Delta`` near 2^31; the whole-fraction rule is exact
there by construction.

9. Review of release 1.3's changes
==================================

A fresh reviewer read only the requirements and the plan as changed for
release 1.3 (revision register, spare cells, decoupling, the drift fix in
the RTL) and worked the cases through. Each finding is listed below with its
fix and the test or run that covers it. Where a test that the finding asks
for was not run, the last column says so.

==== ============================================== ======== ======================================== ==============================
ID   Failing case                                   Severity Fix                                      Test or run
==== ============================================== ======== ======================================== ==============================
E1   A spare gate 300 um from its logic (the plan's medium   Groups at k-means centres of each        ``make spare-reach`` (own
     90% reach) adds 0.94 to 1.26 ns to a path with          module's registers, enough for 90% of    check, seen failing on the
     0.8 ns of slack, counting the wire out and              them within 120 um: 30 groups in the     first layouts); run records
     back and the derate; a NAND falls in 0.53 ns            slice, 32 at the top; double-drive       ``spare-fix-delay`` (0.05 to
     and a NOR rises in 0.68 ns at that load, not            NAND, inverter and AND-OR and a buf_4 in 0.23 ns left at 120 um) and
     0.4 ns                                                  the mix (specification 5.4)              ``spare-checks``; no trial fix
                                                                                                      through a spare was routed
E2   Decap cells cut every Metal1 track of their    medium   Specification 7.1 corrected: the slice   Flow runs of release 1.3 as
     row, and Metal1 carries signals in the slice;           may route on Metal1 and no wire crosses  built (0 detailed-routing
     they go in after global routing, so the                 a decap there; decaps stay after global  violations at both levels,
     overflowed edges were shown routable only               routing and antenna repair, before       routing and ECO round); sign-
     without them                                            detailed routing, as the kit's cells     off routing and DRC of both
                                                             need                                     levels; pin-access counts not
                                                                                                      recorded
E3   After the fill no gap keeps more than 3 free   medium   Specification 7.1: no cell is placed     The ECO round of every flow
     sites, so a buffer or delay cell needs the              after ``insert_decap`` except in a round run (remove, place locked,
     fillers and decaps removed; the spine has no            that first runs ``remove_fillers``, as   decap and fill again, route);
     vertical track left across y = 800 um                   the ECO round does; a metal-only change  no tracks are reserved in the
                                                             uses spares only; no track reserve in    spine, a known limit
                                                             the spine, stated as a limit
E4   Nothing keeps a revision tie pair adjacent     medium   The spare stage places each pair         ``make metal-ties`` (own
     after legalization and mirroring, and two               abutted on legal sites in one row and    check, seen failing on the
     cells of one value can end up side by side,             locks it; the free cell's output drives  first top and on edited
     which makes the edit a no-op                            nothing                                  copies); run record
                                                                                                      ``trial-revision-edit``: bit 0
                                                                                                      set in metal, 0 router
                                                                                                      violations
E5   The plan gives no procedure for a metal        low      Specification 9.2: every release changes Run record
     revision edit: RTL value, equivalence                   ``REVISION``; the edit, the patch of     ``trial-revision-edit``: the
     reference, testbench, model and LVS netlist             ``METAL_REVISION``, equivalence, bench   edited netlist equals the RTL
                                                             and LVS on the patched copy; the masks   with ``METAL_REVISION`` 1 and
                                                             that change (Via1, Metal2, and Via2 and  differs from 0; Via1, Metal2,
                                                             Metal3 where the net rises)              Via2 and Metal3 changed; LVS
                                                                                                      and whole-die DRC of the edit
                                                                                                      not run
E6   An error at 0x06C does not prove release 1.0   medium   Interface 4.6: ``ID``, ``REVISION``,     Testbench resets run (reads in
     to 1.2: release 1.3 answers the same during a           ``ID`` after the core is up; an error    each of six cycles of and after
     core reset and just after it, and 1.0 to 1.2            marks 1.2 or earlier only between two    a core reset, and the sequence
     never specified the read data                           clean ``ID`` reads; a register written   from each, never read as an
                                                             before it shows a reset in between; data earlier release); run record
                                                             of 1.0 to 1.2 not specified              ``revision-after-reset``
E7   A release made as a base-layer ECO, like 1.2,  medium   Specification 9.2: a base-layer ECO      None until such a release
     falls under neither revision rule, so two               release changes ``BASE_REVISION`` in
     releases can read alike again                           its RTL patch and restarts the metal
                                                             revision at 0
E8   Specification 3.6 says REVISION tells the      low      Specification 3.6: ``REVISION`` marks    None needed (wording)
     releases apart; interface 4.6 says 1.0 to 1.2           1.3 and later; 1.1 and 1.2 differ only
     read alike                                              in a window's result
E9   Interface 4.6 names positive drift with F near low      Interface 4.6 follows 6.2: small         Testbench drift run, cases
     2^32 as the only difference of 1.1 and 1.2;             negative drift with ``F`` above          ``drift_small_negative`` and
     with F = 2^31 and drift -5 release 1.1 is late          ``c W |drift|``, positive drift with     ``drift_early_carry``, one
     on every chunk                                          ``F`` within ``c W drift`` of 2^32       column late on release 1.1 and
                                                                                                      in their own column now (run
                                                                                                      record ``drift-distinguishing-
                                                                                                      cases``)
E10  The spare flops are unclocked registers in     low      Specification 5.4: the reason (clock     ``make unclocked-check`` (own
     every timing run with no written reason, and            tied low, no launch or capture), and the check: only spare flops, one a
     using one needs three scan connections, not             connections for using one, scan          group; seen failing on edited
     one                                                     included, with a new scan shift run      databases); sign-off
                                                                                                      constrained check
E11  The decap need counts macro and leakage power  low      Specification 7.1: the need from the     ``scripts/decap_capacitance.sh``
     and the 1.25 margin without a reason; on                standard cells' dynamic power alone,     (both bases, seen failing on
     standard cells alone the top reaches 20.7%,             macros listed apart, the 1.25 dropped,   bad inputs): 32.8% and 24.8%
     not 13.6%                                               no share of the supply tolerance claimed of the need
==== ============================================== ======== ======================================== ==============================


10. Faults found in release 1.3
===============================

Release 1.3 was searched for functional faults in three ways: a testbench of
APB transfers that begin in each ``clk_apb`` cycle around a core reset of
minimum length, at sixteen phases between the clocks (``make reset-apb``), a
constrained-random regression of 20 seeds with directed BIST runs
(``make regress``), and a fresh reviewer who read the requirements, both
specifications and the RTL and worked cases through at limits, errors and
mode changes (``make review-cases``). Every fault below has a test that
fails on release 1.3. Every failing seed of the regression failed on G2 or
G3; 20 further seeds with the BIST rounds left out passed, with 741 windows
equal to the reference model, so no fault was found in the search datapath
or the reset paths. The regression does not reach overrun, codes over 1,400
chips, the full 10,230-chip code, scan or test mode, or same-cycle races of
``START`` against a take.

Release 1.4 fixed G1 in metal. Release 1.5 has new base layers, and its RTL
fixes G1 to G6; the interface specification lists G2 to G6 as errata X1 to X5
of releases 1.3 and 1.4 (section 11). The table gives the failing case on
release 1.3, the fix and the test that now passes.

==== ======================================== ======== ============================================ ==================================
ID   Failing case on release 1.3              Severity Fix                                          Test or run
==== ======================================== ======== ============================================ ==================================
G1   A sample of chunk c + 4 that reaches the high     Release 1.4, in metal: ``chunks_done`` loads Testbench overrun run with
     slice in the cycle in which chunk c's             with ``cool_q``, a cycle later, through one  ``+overrun_edge``: twelve arrival
     last slot issues overwrites that slot's           spare NAND2 of group ``spare_slot_seq_1``    cycles around the last slot, one
     sample without setting ``overrun``; the           and rewiring of seven pins. Release 1.5 has  wrong result without overrun on
     result is silently wrong (interface 6.6)          the same change in ``acq_slot_seq``, with no 1.3, none on 1.4 (``FIGURE
                                                       logic added (interface 6.6)                  overrun_edge_faults``) and none on
                                                                                                    1.5
G2   BIST follows the level of ``mbist_en``:  medium   The top holds the synchronized request in    ``review-cases``
     a request of two ``clk_core`` cycles              one flop until a core reset and drives the   (``bist_short_request``,
     clears the table with ``LOADED`` still            five controllers, the scheduler's stop and   ``bist_after_done``); ``make
     set and never raises ``mbist_done``; a            ``STATUS[6]`` from it. The scheduler drops a regress`` runs ``bist_restart``
     request that falls early clears                   command that the slice has not taken whole,  and ``bist_inflight``
     ``STATUS`` bit 6 before ``mbist_done``;           and a slice refuses command beats while its
     once it falls, entries are taken again            request is high (one more term in each
     without a core reset, and a window taken          condition). Interface section 9
     just before BIST reports a result of the
     test patterns with no flag
G3   Table accesses complete without error    low      The register file refuses ``TAB_LO`` reads   ``review-cases``
     while ``STATUS`` bit 6 is set, once the           and ``TAB_HI`` writes on ``STATUS[6]``       (``bist_table_access``); ``make
     table's controller has finished                   instead of the table controller's hold, with regress`` (15 of 20 seeds on 1.3
                                                       no logic added. Interface 4.5                and run ``bist_access``)
G4   A sample reset in the last cycles of a   low      The slot sequencer's ``finished_q`` goes to  ``review-cases``
     window, after its last chunk, aborts the          the window interface, which ignores          (``sample_reset_last_chunk``)
     window (interface 8.2)                            ``win_abort`` once the last slot has issued
                                                       (one more term). Interface 8.2
G5   Code words are refused after             low      A slice's ``code_ready`` depends on its      ``review-cases``
     ``mbist_done`` while ``mbist_en`` is              request only until its own controller has    (``bist_code_after_done``)
     still high (interface 4.4)                        finished (one more term in ``acq_slice``).
                                                       Interface 4.4 and 10.5
G6   An answer that the core gives in the     low      The core's acknowledge loses its reset and   ``make reset-apb``: 56 of 25,464
     last ``clk_apb`` cycle before                     holds through a core reset until the request transfers on 1.3, none on 1.5;
     ``rst_core_n`` falls is lost, and the             is seen low; the APB side completes on a     ``review-cases``
     access ends with ``apb_pslverr``                  seen acknowledge with the core down, and its (``core_reset_after_answer``)
     (interface 4.1)                                   acknowledge synchronizer resets high. No
                                                       flop is added. Interface 4.1
G7   Interface 6.6 said ``EVENT`` records an  low      Interface 6.6 now says the bit is set when   ``make regress`` scratch run with
     overrun when the report reaches the               the flag rises, as section 4.2 and the RTL   a 3% fast sample clock: bit set
     sorter; section 4.2 and the RTL set it            have it                                      1.07 ms before the report
     when the flag rises
==== ======================================== ======== ============================================ ==================================

G1 was chosen for release 1.4 because it changes a result that software
cannot see or avoid, and its fix fits one spare group within 60 um of the
logic that it changes. The others either have a workaround in the software
sequence of interface section 9 or need a flop and a scan connection, and
went to release 1.5.

In release 1.5 the BIST request is held in ``mbist_taken_q`` at the top,
cleared by the core reset alone, and ``mbist_req`` is the synchronizer's
output ORed with it, so the count from ``mbist_en`` to ``mbist_done`` stays
5,137 edges. Holding the request forced two further changes. A command that
the scheduler was still computing or sending when the request came would
otherwise wait through BIST and then run on the test patterns, so the
scheduler drops it as it does for a sample reset, without setting its
pending bit again. A slice's ``code_ready`` would otherwise stay low until
the core reset, which is G5 made worse, so it now follows the slice's own
controller while ``win_ready`` follows the held request. For G6 an answer
has to outlast the reset by at least one ``clk_apb`` edge, and a held
acknowledge must not complete a later access: after an APB reset the
acknowledge synchronizer reads high until it has sampled the core's level, so
no request is raised against an acknowledge left from before a core reset.
The first access after an APB or a core reset can therefore take one
``clk_apb`` cycle more (interface section 4.1). The acknowledge is also
unknown at power-up until the core has left reset, which moves the first
accesses of some regression seeds (118 and 120) and so their whole random
sequence.

The APB bench found no request taken, lost, duplicated or corrupted across a
core reset of 150 ns: every request was withdrawn at least 87 ns before the
core left reset. With the reset shortened to 50 ns, requests from before it
were taken after it, so the minimum length holds with a margin of about
90 ns at the nominal clocks.

The tests were run on release 1.3's RTL (commit ``07a9b7c``, to which release
1.4 adds its patch) and on release 1.5's, at seed 3 for the review cases and
with the regression's listed seeds. On release 1.3 the overrun edge test ran
alone from a harness outside the repository, and the testbench's expected
``REVISION`` was changed to ``0x0000_1500`` in a copy for the release 1.5
runs. The testbench of release 1.5 expects ``0x0000_1500`` and runs the
overrun edge test in sign-off's bench (goal ``bench_overrun_edge_faults``
= 0 at the top). The release 1.5 column gives the runs on the frozen RTL.

=================================== ================================ ================================
Test                                Release 1.3 RTL                  Release 1.5 RTL
=================================== ================================ ================================
``make review-cases``               6 of 7 cases fail                19 of 19 pass (the 7 of release
                                                                     1.3 and the 12 of section 11)
``make reset-apb``                  56 of 25,464 transfers fail;     0 of 25,464 fail; 440 answered,
                                    56 of 440 answered before the    none with ``apb_pslverr``
                                    reset end with ``apb_pslverr``
``make regress``                    15 of 20 seeds fail (G3), and    40 of 40 seeds and 3 of 3 runs
                                    all 3 BIST runs                  pass at ``b246f17``; 1,300 windows
                                                                     equal to the model (run record
                                                                     ``regression-1.5``)
overrun edge test                   1 fault, at the last slot's      0 faults (sign-off bench,
                                    cycle                            ``FIGURE overrun_edge_faults``)
sign-off bench, 12 runs             not run                          all pass, at both levels
``make mbist-unit``                 not run                          11 and 4 runs pass, ``mbist_done``
                                                                     at edge 5,137
``make reset-sim``                  not run                          pass
=================================== ================================ ================================

The request outcomes of interface section 9 were first checked by a directed
case outside the repository. The review of section 11 then added cases that
cover them (``bist_request_pulses``, ``bist_done_timing``,
``bist_command_drop``), which run in ``make review-cases``.

The failing lines on release 1.3 and the same checks on release 1.5 were::

   bist_short_request       8,000 cycles after the request table word 3 reads 00000000 (written 89abcdef)
                            and mbist_done is 0                                   -> mbist_done is 1
   bist_after_done          STATUS 00000010 after mbist_en fell and before mbist_done, bit 6 must be set
                                                                                  -> STATUS 00000050
                            PENDING 00000000 after BIST without a core reset      -> PENDING 00000001
                            2 result beats after BIST without a core reset        -> 0 result beats
   bist_table_access        TAB_HI write with STATUS[6] set completed with apb_pslverr 0 -> 1
                            TAB_ADDR 17 after the refused TAB_HI write            -> TAB_ADDR 16
   bist_code_after_done     CODE_HI write with hold set, slice idle and STATUS[6] clear
                            completed with apb_pslverr 1                          -> 0, CODE_ADDR 6
   sample_reset_last_chunk  aborted flags 1 1, best power 0                       -> 0 0, best power 1076
   core_reset_after_answer  ID read answered before the core reset returned 00000000 with
                            apb_pslverr 1                                         -> 41435131, 0
   reset-apb                in flight at the reset: 1344, 960 with apb_pslverr, answered before it 440
                            (56 of them with apb_pslverr)                         -> 904, 440 (0)
   overrun edge             offset 164 (edge 0): overrun 0, best power 1280 slot 159, FAULT
                                                                                  -> overrun 1, ok
   regress seed 104         check failed: 233 table or code accesses completed without pslverr while
                            STATUS[6] was set                  -> memory BIST done 982840.0 ns after
                                                                  the request, 328 accesses refused
                                                                  and 0 accepted during it
   regress bist_restart     entry 0 taken after memory BIST without a core reset: PENDING 00000000
                            STATUS 00000010, 2 results         -> PASS
   regress bist_inflight    entry 0, taken before memory BIST, ran after it without a core reset:
                            2 results                          -> PASS

Regression seed 107 failed on release 1.5's RTL with one check,
``apb_pready high during APB reset`` at 2,654,087 ns. In that round the
testbench lowers ``rst_apb_n`` exactly at a falling edge of the 20 ns
``clk_apb``, with the core domain in reset as well, and the check sampled at
that edge before the reset had propagated. The RTL clears ``apb_pready`` as
the reset asserts, so the check now looks one picosecond after the edge, and
it still fails on a copy of the RTL whose ``apb_pready`` is set by the reset.
The seed does not reach that point on release 1.3, which fails earlier on G3.
Release 1.4's metal-only ECO builds from its tag, since its patch no longer
applies to the RTL that holds the same change.

11. Review of release 1.5's changes
===================================

A fresh reviewer read the requirements, the interface description, the
design specification and the RTL changed for release 1.5, and worked cases
through the fixes: a BIST request in each state of a window and of each APB
handshake, short, repeated and back-to-back requests and requests around a
core reset, the table and code ports and ``LOADED`` in each BIST state, and
each reset alone and together around the fixes of G4 and G6. It found no
fault of the RTL that a test shows. Twelve directed cases were written and
pass on release 1.5 (``make review-cases``). Eight of them fail on release
1.4's RTL, and each of the other four was seen to fail on a copy of the
release 1.5 RTL with one change (the slice's idle state blind to its window,
a refused code write that moves ``CODE_ADDR``, a held request that ignores
the core reset, overrun flagged one chunk early).

The findings below are places where the interface description was
ambiguous or incomplete. The regression's 20 new seeds found one fault of
the testbench (H7).

==== ======================================== ======== ============================================ ==================================
ID   Finding                                  Severity Fix                                          Test or run
==== ======================================== ======== ============================================ ==================================
H1   ``win_ready`` and ``code_ready`` come    low      Interface 10.2 and 10.5 say the ports        ``bist_window_states``; a port
     from registers and follow ``mbist_en``            follow two cycles late, and that a beat      monitor on the slice (not kept)
     two cycles late; a beat can be taken in           taken then stays a partly received command   saw one beat taken in those
     those cycles                                                                                   cycles
H2   An answer and the fall of                low      Not fixed in the RTL: a further flop on the  None: RTL simulation has no
     ``rst_core_n`` reach the APB side                 alive path would be needed. Interface 4.1    metastability, so no test shows
     through separate synchronizers, so an             says the access may complete either way      it
     answer within a synchronizer's                    when the answer comes within a
     resolution time of the reset can be               synchronizer's resolution time of the reset
     lost                                                                                           
H3   Interface 4.1 gave no bound for an       low      Interface 4.1 gives the edge at which the    ``apb_latency_resets``: bound of
     access that begins as the APB slave               slave first samples the bus, and eight       eight cycles, at most seven seen
     leaves reset                                      cycles at the nominal periods (nine when
                                                       the rise meets the setup window)
H4   Interface 4.4 did not say what becomes   low      Interface 4.4: it completes normally or is   ``bist_apb_handshake``: both
     of a ``CODE_HI`` write in flight when             refused, ``CODE_ADDR`` included              outcomes seen, each whole
     ``STATUS[6]`` is set
H5   The outcome was not given when a sample  low      Interface 8.2: the bit ends set, as the RTL  RTL read; no directed case
     reset sets a pending bit again in the             has it
     cycle that software clears it
H6   A core reset during BIST can be checked  low      None: the description stands, and the        ``bist_resets``, with the reset
     in simulation only while no controller            wrapper's assertion reports the forbidden    while a controller waits
     tests its memories, since the memory              access
     wrapper's assertion ends the run
H7   Regression seed 619 reported powers      low      Testbench: the model stores the word         ``make regress`` seed 619: fails
     above the model's for a window after a            written; the RTL was unchanged               on releases 1.4 and 1.5 before
     sample reset. A ``CODE_HI`` write taken                                                        the fix, passes after it
     after the reset had ended the slice's
     window was stored in the model with the
     transfer's read data (0) for its data
     chips
==== ======================================== ======== ============================================ ==================================

The bench cannot read a code word back, so a wrong word in the model shows
only when a later window reads it, and a fault of this kind can pass in
other seeds.
