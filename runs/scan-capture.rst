..
   ----------------------------------------------------------------------------
   scan-capture.rst : scan capture simulation of the routed netlists
   ----------------------------------------------------------------------------

============================
Scan capture simulation
============================

1 Simulation
============

``make scan-capture`` (``scripts/scan_capture_sim.sh``, testbench
``tb/acq_scan_capture_tb.sv``) simulates each level's routed netlist in test
mode with the kit's cell and SRAM models, four-state and without back-annotated
delays, on the simulator command of the scan shift simulation. The slice runs
alone (``build/acq_slice/final.v``). The top runs ``build/acq_top/final.v``
with four instances of the slice's routed netlist inside, so that all 20
chains (``build/acq_top/scan_chains.txt`` and ``build/acq_slice/scan_chains.txt``)
are loaded and captured, the slices' flops included. The figures below come
from the netlists of release 1.4's build.

``test_mode`` is held at 1. Each pattern is shifted in with ``scan_en`` at 1
and a 40 ns clock on every clock port, then ``scan_en`` falls for exactly one
rising edge, the capture edge, and the captured state is shifted out while
the next pattern is shifted in. Pattern 0 is all zeros, pattern 1 all ones,
and 64 random patterns follow (seed 1), 66 in all. Every captured bit is
compared with the value that the reference gives for that flop (section 2).

The other inputs are held as listed below at both levels, in the netlist
under test and in the reference alike.

============================================== ====================
Inputs                                         Value
============================================== ====================
``clk_core``, ``clk_smp``, ``clk_apb``         one 40 ns test clock
``rst_core_n``, ``rst_smp_n``, ``rst_apb_n``   1 (inactive)
``test_mode``                                  1
every other input, ``mbist_en`` included       0
============================================== ====================

Because the routed netlist is simulated as it stands, the capture path
contains the clock tree, the 22 clock gates of each slice with their test
enable (``test_mode`` or ``scan_en``), the reset synchronizers' test-mode
bypass multiplexers (one in each slice, four at the top), the buffer tree of
``scan_en`` (426 buffers in the slice, 244 at the top) and the macros.

2 Reference
===========

The expected value of each flop comes from the synthesized netlist before
scan insertion (``build/flow/acq_slice/1_synth.v`` and
``build/flow/acq_top/1_synth.v``), evaluated in the same simulation but on
nets of its own. ``scripts/scan_capture.py`` copies it with each flop
replaced by a stand-in that the testbench sets by index. The testbench sets
every stand-in to the pattern, gives the reference one clock edge with the
same input values and ``scan_en`` at 0, and reads each flop back. The
reference has none of the scan multiplexers, buffer trees, clock tree,
timing repair or ECO cells of the routed netlist, so a capture path that
scan insertion or the layout broke shows as a mismatch. Both netlists use
the kit's cell models.

Flops are paired by instance name. The scan swap keeps each flop's name, so
the names of both netlists agree exactly once the backslashes that the chain
files put before brackets are removed. The table below gives the pairing.

=========== ============= ======== ========
Level       Chained flops Paired   Unpaired
=========== ============= ======== ========
acq_slice           3,615    3,615        0
acq_top            16,540   16,540        0
=========== ============= ======== ========

The top's 16,540 are its own 2,080 and 3,615 in each slice. A chained flop
without a reference flop, or a reference flop on no chain, fails the run.

Scan loads no macro, so each macro of the reference gives the read data that
the routed netlist's macro shows just before the capture edge, as a register
off the chains would. Its unused outputs are unknown.

3 Memories in test mode
=======================

The macros are neither bypassed nor held in test mode. Their enables,
addresses and ``BIST_EN`` come from functional logic and scan flops, so they
read and write during the shift as the shifted state dictates, and
``BIST_EN`` changes without the idle cycles that the macros ask for. The
read data at the capture edge is therefore the word of the last read during
the shift. In silicon that value is defined but is not set by the pattern.
The table below gives, for the 66 capture edges of the passing run, how
often the read data was fully known and how often the macro was enabled at
that edge (slice level, and the top's own macro).

====================== ==== ============== ================
Macro                  Bits Known captures Enabled captures
====================== ==== ============== ================
``u_code``               64             65               21
``u_coh_pilot``          32             62               27
``u_coh_data``           32             62               27
``u_noncoh``             32             64               25
``u_assist`` (top)       64             64               25
====================== ==== ============== ================

Unknown read data comes from reads of words that held no known value, since
the models start unknown.
The flops behind the macros are listed as excluded (section 4), because their
value does not follow from the loaded state. They are still compared where
the copied read data is known, and there they must agree: 20,576 of 21,120
captures at the slice and 91,546 of 92,928 at the top, with no difference.

4 Excluded flops
================

``tests/cases/scan_capture_excluded.txt`` lists every flop that captures no
value computed from the loaded state, with its class. ``make
scan-capture-list`` writes it from the reference netlists' structure, by
tracing each flop's functional input back through logic to registers, ports
and macros. A run fails when the list names a flop that does not exist, when
it differs from the structure of the netlists, or when a flop outside it
mismatches.

============ ==================================================================
Class        Reason
============ ==================================================================
``memory``   input reaches a macro's read data, which scan does not load
``crossing`` input comes from a register of another clock, and paths between
             clocks have no hold check
``spare``    spare flop off the chains, clock pin tied low
============ ==================================================================

The counts are given below against all scan flops of each run.

=========== ========== ======= ======== ======== ===== ========
Level       Scan flops Chained memory   crossing spare Compared
=========== ========== ======= ======== ======== ===== ========
acq_slice        3,645   3,615      320        0    30    3,295
acq_top         16,692  16,540    1,408      331   152   14,801
=========== ========== ======= ======== ======== ===== ========

In each slice the memory class is the BIST controller's read data register
(160), the code replica's read data path (64) and the read data registers of
the noncoherent update (32) and of the coherent update's pilot and data
grids (32 each). At the top it is those of the four slices (1,280) with the
top's BIST read data (64) and the assistance table's read port (64). The 331
crossing flops are all at the top: the first stages of the twelve
synchronizer bits between clocks, and the registers that take held words
and levels across (APB write data, table staging, read data and the sample
FIFO words among them). The reset synchronizers and the ``mbist_en``
synchronizer take a constant or a held port in test mode and are compared
fully. In the zero-delay simulation the crossing flops captured the
reference's value at every edge (21,846 captures), which shows nothing about
their hold in silicon.

5 Results
=========

The passing run (``make -f Makefile -f mk/scan_capture.mk scan-capture``)
printed::

   scan-capture: acq_slice PASS patterns 66 scan flops 3645 chained 3615 compared 3295 excluded memory 320 crossing 0 spare 30 mismatches 0 flops 0 captures
   scan-capture: acq_slice behind macros: 320 flops, 20576 of 21120 captures with a known reference, 0 differ
   scan-capture: acq_top PASS patterns 66 scan flops 16692 chained 16540 compared 14801 excluded memory 1408 crossing 331 spare 152 mismatches 0 flops 0 captures
   scan-capture: acq_top behind macros: 1408 flops, 91546 of 92928 captures with a known reference, 0 differ
   scan-capture: acq_top crossings: 331 flops, 21846 of 21846 captures with a known reference, 0 differ

The reference changed 102,281 of the slice's 238,590 loaded bits at its
capture edge and 421,233 of the top's 1,091,640, so a pattern that came back
unchanged, as after a lost capture edge, would fail.

6 Runs with a broken capture path
=================================

Two copies of the routed netlists, each with one fault, were run through the
same script by its netlist variables.

============================================ ==========================================
Fault                                        Variable given to the script
============================================ ==========================================
clock gate ``u_dump.u_hold_gate`` with its   ``SLICE_NETLIST`` (level ``acq_slice``)
test enable on ``scan_en`` alone, so it
follows its functional enable at capture
top flop ``u_scheduler.pilot_num_q[12]``     ``TOP_NETLIST`` (level ``acq_top``)
with its functional ``D`` tied to 0
============================================ ==========================================

Both failed::

   mismatch u_dump.b_i_q[0]$_DFF_P_: 26 of 66 patterns differ, 0 unknown in the reference, 0 unknown captured, first at pattern 2
   scan-capture: acq_slice FAIL patterns 66 scan flops 3645 chained 3615 compared 3295 excluded memory 320 crossing 0 spare 30 mismatches 34 flops 834 captures
   mismatch u_scheduler.pilot_num_q[12]$_DFFE_PP_: 32 of 66 patterns differ, 0 unknown in the reference, 0 unknown captured, first at pattern 1
   scan-capture: acq_top FAIL patterns 66 scan flops 16692 chained 16540 compared 14801 excluded memory 1408 crossing 331 spare 152 mismatches 1 flops 32 captures

The scan shift simulation passes on the first copy, because the gate is open
while ``scan_en`` is high. A list entry for a flop that does not exist, a
list one entry short, an unparsed result line, a log cut before its totals,
a missing netlist and a 5 s time-out each failed the run as well.

7 Run time
==========

With the simulator at 4 threads (``SCAN_CAPTURE_THREADS``, default 4) the
slice simulated in 22 to 32 s and the top in 125 to 144 s over four runs each
on a shared machine. ``make scan-capture`` took 2 min 41 s and 2 min 52 s
for both levels in two runs, netlist reading and verdicts included. The time
limit is 1,200 s a level (``SCAN_CAPTURE_TIMEOUT``).

8 Not checked
=============

Stuck-at fault coverage is not computed by any tool here. The simulation has
no delays, so it checks the capture logic, not its timing, and it cannot show
the hold hazard of the crossing flops. Those flops, and the logic behind the
macros where the pattern does not set the read data, would need separate
captures per clock or a model of the macros to be covered. The inputs are
held at one set of values, so the logic that only they drive is exercised at
those values alone. The spare flops are untested until a change puts them on
a chain. The reference is itself the output of synthesis, and a fault common
to it and the routed netlist, or to both through the kit's cell models, does
not show here. Its equivalence with the RTL is the business of the
equivalence check.
