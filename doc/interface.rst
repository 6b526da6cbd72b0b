.. ---------------------------------------------------------------------------
.. interface.rst : ports, registers and results of Bingen-ACQ
.. ---------------------------------------------------------------------------

==================================
Bingen-ACQ interface specification
==================================

1. Overview
===========

Bingen-ACQ searches the code phase and Doppler of up to four L5 or E5a
satellites at once. Software loads each satellite's primary codes into a
search slice and its assistance (code phase, Doppler, secondary codes) into
the assistance table, then starts table entries. The window scheduler gives
each started entry to its slice as a search window. The slice correlates the
incoming samples against every hypothesis of the window, integrates
coherently over each data symbol and noncoherently over a number of symbols,
and reports the two strongest hypotheses. The peak sorter emits those reports
on the result stream, strongest first.

This document gives everything that can be seen at the ports of ``acq_top``
and at the ports of the hardened partition ``acq_slice``. A testbench can be
written from it alone. Numbers are decimal unless written as ``0x``.

2. Top-level ports
==================

The ports of ``acq_top`` are listed below. Every input and output of one
interface is timed on the clock given in its row.

========================= ===== ====== =========== ===========================================
Port                      Dir   Width  Clock       Function
========================= ===== ====== =========== ===========================================
``clk_core``              in    1                  core clock, 115 MHz (8.695 ns)
``clk_smp``               in    1                  sample clock, 20.46 MHz (48.87 ns)
``clk_apb``               in    1                  APB clock, 40 MHz (25.0 ns)
``rst_core_n``            in    1      async       core domain reset, active low
``rst_smp_n``             in    1      async       sample domain reset, active low
``rst_apb_n``             in    1      async       APB domain reset, active low
``smp_i``                 in    2      clk_smp     in-phase sample, one per clock cycle
``smp_q``                 in    2      clk_smp     quadrature sample
``apb_psel``              in    1      clk_apb     APB select
``apb_penable``           in    1      clk_apb     APB enable
``apb_pwrite``            in    1      clk_apb     APB write
``apb_paddr``             in    12     clk_apb     APB byte address
``apb_pwdata``            in    32     clk_apb     APB write data
``apb_prdata``            out   32     clk_apb     APB read data
``apb_pready``            out   1      clk_apb     APB ready
``apb_pslverr``           out   1      clk_apb     APB error
``apb_irq``               out   1      clk_apb     interrupt, active high level
``res_valid``             out   1      clk_core    result valid
``res_ready``             in    1      clk_core    result ready
``res_data``              out   64     clk_core    result word (section 7)
``test_mode``             in    1      static      test mode: reset bypass, clock gates open
``scan_en``               in    1      shift       scan shift enable
``scan_in``               in    20     shift       scan chain inputs
``scan_out``              out   20     shift       scan chain outputs
``mbist_en``              in    1      async       memory BIST request (section 9)
``mbist_done``            out   1      clk_core    memory BIST finished
``mbist_fail``            out   1      clk_core    memory BIST found a fault
========================= ===== ====== =========== ===========================================

The scan chains are assigned as follows.

=============== ================================
``scan_in`` bit Chain
=============== ================================
3:0             ``u_slice0``, clk_core
7:4             ``u_slice1``, clk_core
11:8            ``u_slice2``, clk_core
15:12           ``u_slice3``, clk_core
17:16           top, clk_core
18              top, clk_smp
19              top, clk_apb
=============== ================================

2.1 Port timing
---------------

The budgets below count from the mean clock arrival at the port registers.
Inputs are driven by a ``sg13g2_buf_4`` and outputs load 20 fF.

=================================== ======================= ====================================
Ports                               Modes                   Budget
=================================== ======================= ====================================
``smp_*``                           func, mbist             input 22 ns on ``clk_smp``
``apb_*``                           func, mbist             input and output 11 ns on ``clk_apb``
``res_*``                           func, mbist             input and output 4.3 ns on ``clk_core``
``scan_in``, ``scan_out``,          scan_shift              input and output 10 ns on the 40 ns
``scan_en``                                                 clock of the chain
``mbist_done``, ``mbist_fail``      func, mbist             output 4.3 ns on ``clk_core``
``mbist_en``, ``rst_*_n``           all                     asynchronous, synchronized inside
``test_mode``                       all                     static
=================================== ======================= ====================================

3. Samples
==========

3.1 Format
----------

One complex sample is taken on every rising edge of ``clk_smp``. Each
component is two bits, sign and magnitude. The sample clock may stop at
either level and start again. Samples are counted by rising edges, so a stop
only delays the sample numbers that the windows refer to.

======== ========
Bits     Value
======== ========
``00``   +1
``01``   +3
``10``   -1
``11``   -3
======== ========

The sample value is ``x = I + jQ`` with ``I`` from ``smp_i`` and ``Q`` from
``smp_q``.

3.2 Sample path
---------------

Samples cross into the core domain through an eight-entry asynchronous FIFO.
The core side takes one sample from the FIFO whenever it is not empty and
broadcasts it to the four slices. The common sample counter ``SAMPLE_COUNT``
counts broadcast samples from 0 after a core reset and wraps at 2^32. The
sample with counter value ``n`` is called sample ``n`` below. The core side
drains the FIFO far faster than it fills, so the FIFO never overflows while
both domains are out of reset. A sample's ``smp_valid`` pulse at the slices
begins at the fourth ``clk_core`` edge after the ``clk_smp`` edge that takes
the sample (the fifth when the first of those edges meets the synchronizer's
setup window), since no earlier sample is then waiting in the FIFO.

4. Register interface
=====================

4.1 APB transfers
-----------------

The APB slave follows the AMBA 3 APB protocol with wait states. Every access
is carried into the core domain by a request and acknowledge handshake, so
the access phase has wait states. ``apb_pready`` rises at most 32 ``clk_apb``
cycles after the access phase begins. Accesses are 32 bits wide and ``apb_paddr[1:0]`` is ignored.

With the core domain out of reset, every access other than a read of
``TAB_LO`` and a write of ``TAB_HI`` or ``CODE_HI`` (which wait for the table
or a code memory) is timed by the handshake alone. This holds for an access to
an unlisted address too. The request takes two ``clk_core`` synchronizer
stages and one cycle to be answered, and the acknowledge two ``clk_apb``
stages and one cycle to complete the access. With T\ :sub:`core` and
T\ :sub:`apb` the clock periods, k\ :sub:`2` = floor(2 x T\ :sub:`core` /
T\ :sub:`apb`) and k\ :sub:`3` = floor(3 x T\ :sub:`core` / T\ :sub:`apb`),
``apb_pready`` rises at least 4 + k\ :sub:`2` and at most 4 + k\ :sub:`3`
``clk_apb`` cycles after the access phase begins, for any ratio of the periods
and any phase between the clocks.

An access whose setup phase follows the last cycle of the previous access
after i idle ``clk_apb`` cycles (i = 0 when it follows at once) also waits for
the previous request and acknowledge to fall, which the APB side starts in the
cycle in which it completes the previous access. Its upper bound is
4 + k\ :sub:`3` + max(0, k\ :sub:`3` - i) cycles. For i < k\ :sub:`3` the
bound is one cycle lower when (3 + k\ :sub:`3`) x T\ :sub:`apb` lies more than
3 x T\ :sub:`core` - k\ :sub:`3` x T\ :sub:`apb` away from every multiple of
T\ :sub:`core`, because the fall of the previous request and the rise of the
new one cannot then both take the longer synchronizer delay. At the nominal
periods k\ :sub:`2` = 0 and k\ :sub:`3` = 1, and
(3 + k\ :sub:`3`) x T\ :sub:`apb` = 100 ns lies 4.3 ns from the nearest
multiple of T\ :sub:`core`, more than the 1.1 ns of the condition, so every
such access takes four or five cycles.

The first access after the APB slave leaves reset, after a core reset, or
after both, can take one ``clk_apb`` cycle more than these bounds, because the
APB side first waits to see the acknowledge low. The slave first samples the
bus at the third ``clk_apb`` edge after ``rst_apb_n`` rises (the fourth when
the rise meets the synchronizer's setup window), so an access whose access
phase begins earlier waits for that edge. At the nominal periods such an
access completes within eight cycles of its access phase, nine when the rise
meets the setup window.

An access to an address that is not listed below completes with
``apb_pslverr`` and has no effect. A read of a write-only register returns 0,
and a write to a read-only register is ignored without an error. An access
whose request meets the core domain in reset completes with ``apb_pslverr``,
returns 0 and has no effect. An access already in flight when ``rst_core_n``
falls completes with the core domain's answer (read data and error) if the
core domain answered it at a ``clk_core`` edge before the reset, and with
``apb_pslverr`` and read data 0 otherwise. The answer and the reset reach
the APB side through separate synchronizers, so when the answer comes within
a synchronizer's resolution time of the reset, the access may complete
either way. The core domain holds its
acknowledge through the reset until the APB side has seen it, so no access
completes with an answer other than the one that the core domain gave. A
write in flight may or may not have taken effect, including its address
increment.

4.2 Register map
----------------

The registers are listed below by byte offset. Reset values apply after a core
reset; an APB reset alone changes no register.

========== ================ ====== ===========================================================
Offset     Name             Access Fields
========== ================ ====== ===========================================================
``0x000``  ``ID``           RO     ``0x41435131``
``0x004``  ``CTRL``         RW     [0] ``run``: scheduler enable; [7:4] ``hold``: one bit per
                                   slice, keeps the scheduler off the slice; reset 0
``0x008``  ``STATUS``       RO     [3:0] slice busy; [4] ``ref_valid``; [5] scheduler fetching
                                   an entry; [6] memory BIST active; [7] sample domain in
                                   reset, following ``rst_smp_n`` alone through ``clk_core``
                                   synchronizers, whether ``clk_smp`` runs or not; a core
                                   reset sets neither it nor ``EVENT.smp_reset``
``0x00C``  ``EVENT``        RW1C   [0] ``window_done``; [1] ``smp_reset``; [7:4] overrun per
                                   slice; [11:8] overflow per slice; reset 0
``0x010``  ``IRQ_EN``       RW     [1:0] enables for ``EVENT[1:0]``; reset 0
``0x014``  ``CODE_LEN``     RW     [13:0] primary code length L in chips, 512 to 10230;
                                   a write whose bits 13:0 are outside that range completes
                                   with ``apb_pslverr`` and has no effect; reset 10230
``0x018``  ``IF_FREQ``      RW     [23:0] intermediate frequency, cycles per sample
                                   times 2^24; reset 0
``0x01C``  ``REF_SAMPLE``   RW     [31:0] sample number at which the table's phases hold;
                                   a write sets ``ref_valid``; reset 0
``0x020``  ``SAMPLE_COUNT`` RO     [31:0] common sample counter
``0x024``  ``START``        WO     [4:0] entry number; sets that entry's pending bit
``0x028``  ``PENDING``      RW1C   [31:0] pending bit per entry; writing 1 cancels; reset 0
``0x030``  ``CODE_ADDR``    RW     [8:0] code memory word; [13:12] slice; reset 0
``0x034``  ``CODE_LO``      RW     [31:0] staged pilot chips of the next code word
``0x038``  ``CODE_HI``      WO     [31:0] data chips; a write stores ``{CODE_HI, CODE_LO}``
                                   (section 4.4)
``0x040``  ``TAB_ADDR``     RW     [7:0] assistance table word; reset 0
``0x044``  ``TAB_LO``       RW     write: stages bits 31:0; read: section 4.5
``0x048``  ``TAB_HI``       RW     write: stores the word (section 4.5); read: section 4.5
``0x04C``  ``CONFIG``       RO     [6:0] correlator width ``W``; [24:16] real-time slot limit
                                   ``floor(5.45 * W)``
``0x050``  ``WIN_START0``   RO     [31:0] start sample ``S`` of the last window taken for
                                   slice 0, recorded in the cycle the scheduler takes the
                                   entry; reset 0
``0x054``  ``WIN_START1``   RO     the same for slice 1
``0x058``  ``WIN_START2``   RO     the same for slice 2
``0x05C``  ``WIN_START3``   RO     the same for slice 3
``0x060``  ``WIN_ENTRY``    RO     [4:0], [12:8], [20:16], [28:24]: entry of the last window
                                   taken for slices 0 to 3, recorded with ``WIN_START``;
                                   reset 0
``0x064``  ``SMP_RESUME``   RO     [31:0] sample number of the first sample broadcast after the
                                   last sample reset; reset 0
``0x068``  ``LOADED``       RW     [3:0] code memory of each slice loaded; [4] assistance
                                   table loaded; set and cleared by software only; reset 0
``0x06C``  ``REVISION``     RO     [3:0] metal revision; [15:8] base-layer revision
                                   (section 4.6)
========== ================ ====== ===========================================================

Bits outside the listed fields read 0 and are ignored on write.

``EVENT`` bits are set by hardware and cleared by writing 1. When hardware
sets a bit in the same cycle as software clears it, the bit stays set.
``apb_irq`` is high while ``EVENT[1:0] & IRQ_EN[1:0]`` is not zero; it follows
that condition within four ``clk_apb`` cycles. ``window_done`` is set when the
sorter takes the second beat of a slice's peak report. ``smp_reset`` is set
while the sample domain is in reset (section 8). The overrun and overflow bits
of a slice are set when its ``stat_overrun`` or ``stat_overflow`` rises.
``STATUS[6]`` reads 1 from the cycle in which the core domain takes a BIST
request until ``mbist_done`` rises, and 0 otherwise, also while ``mbist_en``
stays high after ``mbist_done`` (section 9).

4.3 Pending entries
-------------------

Writing ``START`` sets the pending bit of the entry. Writing 1 to a bit of
``PENDING`` clears it. When the scheduler takes an entry in the same cycle as
software sets or clears its bit, the scheduler wins: the window starts and the
bit ends clear. A slice counts as busy (``STATUS``, code load check) from the
cycle in which the scheduler takes an entry for it. A ``hold`` bit written in
that same cycle takes effect after the take.

4.4 Code memory load
--------------------

Each slice holds 320 code words for one satellite. Word ``w`` holds pilot
chips ``32w`` to ``32w+31`` in bits 31:0 (chip ``32w+k`` in bit ``k``) and the
data chips of the same numbers in bits 63:32. Chip value 0 stands for +1 and
1 for -1. Words beyond the code length, and bits of the last word beyond it,
are never read. A write to ``CODE_HI`` stores ``{CODE_HI, CODE_LO}`` in word
``CODE_ADDR[8:0]`` of slice ``CODE_ADDR[13:12]`` and then increments
``CODE_ADDR[8:0]``. The write is done only if that slice's ``hold`` bit is set,
the slice is idle and ``STATUS[6]`` is clear; otherwise the access
completes with ``apb_pslverr`` and nothing changes, ``CODE_ADDR`` included.
A write that is in flight when ``STATUS[6]`` is set either completes normally
or is refused in this way.
After ``mbist_done`` the write is done again under these rules, whatever the
level of ``mbist_en``.

4.5 Assistance table access
---------------------------

The table has 256 words of 64 bits, 32 entries of eight words (entry ``e`` at
words ``8e`` to ``8e+7``). A write to ``TAB_LO`` stages bits 31:0. A write to
``TAB_HI`` stores ``{TAB_HI, staged}`` in word ``TAB_ADDR`` and increments
``TAB_ADDR``. A read of ``TAB_LO`` reads word ``TAB_ADDR`` from the table,
returns bits 31:0 and keeps bits 63:32. A read of ``TAB_HI`` returns the kept
bits and increments ``TAB_ADDR``.

While ``STATUS[6]`` is set, a read of ``TAB_LO`` or a write of ``TAB_HI``
completes with ``apb_pslverr`` and has no effect, ``TAB_ADDR`` included. Such
an access that is in flight when the bit is set either completes normally or
is refused in this way. After ``mbist_done`` table accesses are done as usual.

The scheduler reads all six used words of an entry as one unit when it takes
the entry. An APB access to the table waits while such a fetch is in
progress, so a window uses an entry's words either all from before or all
from after a software write. Which comes first is free.

An entry is written while its pending bit is clear. A write of ``TAB_HI``
to a word of entry ``TAB_ADDR[7:3]`` while that entry's pending bit is set
completes with ``apb_pslverr`` and has no effect, ``TAB_ADDR`` included.
Software therefore updates an entry over several words and then writes
``START``, so the scheduler never takes an entry that is half written. A
refused write leaves the words written before it, and software must cancel
the entry (``PENDING``) before it writes the rest, because a sample reset can
set the pending bit again (section 8.2).

4.6 Revision
------------

``REVISION`` tells software which release it runs on, from release 1.3 on,
and every release changes it. The base-layer revision in bits 15:8 changes
with each release whose base layers change, whether built from RTL or made
as an ECO, and the metal revision in bits 3:0 counts the releases made in
metal alone on those base layers, from 0. The values read are listed below.

============ =============================================== ===============
Release      Read of ``0x06C``                               Value
============ =============================================== ===============
1.0 to 1.2   no register, completes with ``apb_pslverr``     not specified
1.3          completes without error                         ``0x0000_1300``
1.4          completes without error                         ``0x0000_1301``
1.5          completes without error                         ``0x0000_1500``
============ =============================================== ===============

``REVISION`` is a constant, so it reads the same after every reset, and like
every register it completes with ``apb_pslverr`` and returns 0 while the core
domain is in reset, and it may do so in the first four ``clk_apb`` cycles
after ``rst_core_n`` rises (sections 4.1 and 8.2). An error at ``0x06C``
alone therefore does not mark an earlier release. Software
identifies the release with three reads in order, ``ID``, ``REVISION`` and
``ID`` again, once the core domain is out of reset, which is more than four
``clk_apb`` cycles after ``rst_core_n`` rises. A ``REVISION`` read without
``apb_pslverr`` marks release 1.3 or later, and its fields name the release.
A ``REVISION`` read with ``apb_pslverr`` marks release 1.2 or earlier only
when both ``ID`` reads complete without ``apb_pslverr`` and return
``0x41435131``. Otherwise the sequence is repeated. A core reset that begins
and ends between the two ``ID`` reads is not seen by them, so the sequence
must not overlap a core reset. Software that cannot rule one out reads,
after the second ``ID``, a register that it wrote with a value other than
its reset value before the sequence (``IF_FREQ``, for example): its reset
value there marks a core reset in between, and the sequence is repeated.

Releases 1.1 and 1.2 read alike at every offset, since release 1.2 changed
only the start of the drift fraction (sections 5.2 and 6.2), which no
register shows. They differ only in a window's result. Release 1.1 started
the fraction at 0 instead of the start fraction ``F`` (section 6.2), so in
chunk ``c >= 1`` its replica is one sample behind
the received code when ``F + ((c * W * drift) mod 2^32) >= 2^32``, where
release 1.2's is not. While ``c * W * |drift|`` stays below 2^32 over the
window, this gives two cases:

- With negative drift, release 1.1 is behind in every chunk with
  ``c * W * |drift| <= F``, so a satellite whose ``F`` is more than
  ``c * W * |drift|`` over the whole window is reported one column late by
  release 1.1 and in its own column by release 1.2.
- With positive drift, release 1.1 is behind only in the chunks with
  ``F >= 2^32 - c * W * drift``, that is when ``F`` lies within
  ``c * W * drift`` of 2^32.

With larger drift release 1.1 is behind on about the share ``F / 2^32`` of
the chunks. Release 1.0 reads as release 1.1.

5. Assistance table entries
===========================

5.1 Entry words
---------------

Each entry describes one search window. Fields are unsigned unless marked
signed. Words 6 and 7 are not used. Bits that no field names are ignored.

====== ======= =================== ===============================================================
Word   Bits    Field               Meaning
====== ======= =================== ===============================================================
0      14:0    ``code_phase``      code sample index (half chips, 0 to 2L-1) of the received code
                                   at sample ``REF_SAMPLE``, for hypothesis column 0
0      17:16   ``slice``           slice that holds the satellite's codes
0      28:20   ``columns_m1``      code phases per Doppler row, less one
0      40:32   ``rows_m1``         Doppler rows, less one
0      55:48   ``symbols``         symbols integrated noncoherently, 1 to 255 (0 is rejected)
0      59:56   ``coh_shift``       right shift of each chunk sum before the coherent add
0      63:60   ``pow_shift``       right shift of each symbol's power before the noncoherent add
1      23:0    ``doppler``         signed, carrier Doppler of row 0, cycles per sample times 2^24
1      47:24   ``doppler_step``    signed, Doppler step between rows, same unit
2      23:0    ``drift``           signed, code drift, code samples per sample times 2^32
2      30:24   ``pilot_len_m1``    pilot secondary code length, less one (19 for L5, 99 for E5a)
2      38:32   ``pilot_phase``     pilot secondary chip index at ``REF_SAMPLE``
2      44:40   ``data_len_m1``     data secondary code length, less one (9 for L5, 19 for E5a)
2      52:48   ``data_phase``      data secondary chip index at ``REF_SAMPLE``
3      63:0    ``pilot_code_lo``   pilot secondary chips 0 to 63 (bit k is chip k; 1 means -1)
4      63:0    ``pilot_code_hi``   pilot secondary chips 64 to 127
5      31:0    ``data_code``       data secondary chips 0 to 31
====== ======= =================== ===============================================================

The data symbol lasts exactly one period of the data secondary code, as on
both L5 and E5a.

5.2 Window start
----------------

The scheduler serves pending entries when ``CTRL.run``, ``ref_valid`` and
``LOADED[4]`` are set and no BIST request has been taken since the last core
reset (section 9). It takes the lowest-numbered pending entry whose slice
is idle, not held, marked in ``LOADED[3:0]`` and ready for a command. It clears the pending
bit, fetches the entry and sets the window's start sample
``S = SAMPLE_COUNT + 256``, where ``SAMPLE_COUNT`` is read in the cycle the
entry is taken. It advances the entry's phases to ``S``:

* ``Delta = S - REF_SAMPLE`` modulo 2^32, taken as unsigned,
* ``A = code_phase + Delta + floor(Delta * drift / 2^32)``,
* ``F = (Delta * drift) mod 2^32``, taken as unsigned, the fraction of a
  sample that the floor drops (from release 1.2),
* ``q0 = A mod 2L`` and ``m = floor(A / 2L)``,
* ``kp0 = (pilot_phase + m) mod (pilot_len_m1 + 1)``,
* ``kd0 = (data_phase + m) mod (data_len_m1 + 1)``.

It then sends the window command of section 10.2 to the slice. Software
keeps ``REF_SAMPLE`` at or before every window's start and less than 2^31
samples (about 105 s) before it; otherwise the phases are undefined. The carrier
frequency of row ``r`` is ``f(r) = IF_FREQ + doppler + r * doppler_step``,
modulo 2^24.

The scheduler reads ``IF_FREQ``, ``REF_SAMPLE`` and ``CODE_LEN`` once for each
window, in one cycle after the fetch, so a window uses each from before or
after a write.

6. Search
=========

6.1 Hypotheses and slots
------------------------

A window has ``C = columns_m1 + 1`` code phases and ``R = rows_m1 + 1``
Doppler rows, ``N = R * C`` hypotheses in all. Hypothesis ``(r, j)`` sits in
slot ``h = r * C + j``. Column ``j`` is the hypothesis that the received
code sample index at sample ``S`` is ``q0 + j`` (modulo 2L).

A window is rejected when ``C`` is less than 8, when ``N`` is more than 512,
when ``N`` is more than the real-time limit ``floor(5.45 * W)`` (261 at the
built correlator width ``W = 48``, 348 at 64), or when ``symbols`` is 0.
``W`` is the design's ``CORR_WIDTH``, read from the ``CONFIG`` register. A rejected window reports
two peaks with the ``rejected`` flag, power 0 and slot 0, at once, as soon as
the slice has checked its command, without waiting for samples. The slice
counts the slots one row per cycle, so ``pk_valid`` rises at most 34
``clk_core`` cycles after the slice accepts the sixth beat at ``W = 48`` (45
at 64).

Samples are processed in chunks of ``W`` consecutive samples. Chunk ``c``
(``c = 0, 1, ...``) holds samples ``S + cW`` to ``S + cW + W - 1``. Within
chunk ``c`` the ``W`` samples are indexed ``n = 0 .. W-1``.

6.2 Correlation
---------------

**Code drift.** Chunk ``c`` has the code offset
``K(c) = floor((F + c * W * drift) / 2^32)`` samples. The slice accumulates
it: a 32-bit fraction starts at ``F``, gains ``W * drift`` at each chunk, and
each carry out of or borrow into the fraction moves ``K`` by one sample. ``K``
changes by at most one sample from one chunk to the next.

For a satellite in column 0, the received code's sample index at sample
``S + t`` is ``floor(P + t + t * drift / 2^32)`` with
``P = code_phase + Delta + Delta * drift / 2^32`` (not floored). At the first
sample of every chunk the replica's index ``A + cW + K(c)`` equals it exactly.
Within a chunk the received code moves ``W * drift / 2^32`` samples against
the replica, at most 0.094 samples at ``W = 48``, so on the samples of a chunk
after the received index steps the replica is one sample off. In release 1.1
the fraction started at 0, so ``F`` was lost, and the replica was one sample
behind the received index on about the share ``F / 2^32`` of the chunks
whatever the drift's sign, and on nearly all chunks of a window with small
negative drift; the peak then came one column late.

**Replica.** For slot column ``j`` in chunk ``c``, sample ``n`` meets code
sample index ``u = (q0 + j + cW + K(c) + n) mod 2L`` and the chips
``Pc(u) = pilot chip floor(u/2)`` and ``Dc(u) = data chip floor(u/2)``, as
+1 or -1.

**Carrier.** Row ``r`` has the nominal phase ``f(r) * (cW + n)`` at sample
``n`` of chunk ``c``, modulo 2^24. The wipe-off uses a 3-bit phase ``p``
that approximates its top three bits and is defined exactly as follows: with
``base = f(r) * cW mod 2^24`` and ``fr = f(r)[23:12]``, ``p`` is bits 11:9 of
``base[23:12] + n * fr`` modulo 2^12. The rotation factors are:

===== === === === === === === === ===
p     0   1   2   3   4   5   6   7
===== === === === === === === === ===
cp    2   1   -1  -2  -2  -1  1   2
sp    1   2   2   1   -1  -2  -2  -1
===== === === === === === === === ===

The wiped sample is ``I' = I*cp + Q*sp`` and ``Q' = Q*cp - I*sp``.

**Chunk sums.** For slot ``(r, j)`` in chunk ``c`` the four sums are
``PI = sum(I' * Pc)``, ``PQ = sum(Q' * Pc)``, ``DI = sum(I' * Dc)`` and
``DQ = sum(Q' * Dc)`` over ``n``, each exact (11 bits signed).

6.3 Code periods, secondary codes and symbols
---------------------------------------------

Let ``Y(c) = q0 + floor(W/2) + cW + K(c)`` (not reduced). Column ``j`` in chunk
``c`` belongs to code period ``E = floor((Y(c) + j) / 2L)``, so a code period
boundary is taken at the chunk boundary nearest to it. Its secondary chips
are pilot chip ``(kp0 + E) mod Lp`` and data chip ``(kd0 + E) mod Ld``, with
``Lp = pilot_len_m1 + 1`` and ``Ld = data_len_m1 + 1``. The symbol number is
``s(j, c) = floor((kd0 + E) / Ld)`` and the symbol count since the start is
``sigma(j, c) = s(j, c) - s(0, 0)``, counted from column 0, so it is 0 or 1 at
``c = 0``.

Column ``j`` starts a symbol in chunk ``c >= 1`` when
``sigma(j, c) > sigma(j, c-1)``.

6.4 Coherent and noncoherent integration
----------------------------------------

Each slot holds coherent sums ``(PIc, PQc)`` and ``(DIc, DQc)``, 16 bits
signed each, and a noncoherent sum ``U``, 32 bits unsigned.

**Coherent add.** In chunk ``c`` each chunk sum ``X`` is divided by
``2^coh_shift`` and rounded to the nearest integer, ties to the even one,
and then multiplied by its channel's secondary chip (pilot chip for ``PI``,
``PQ``; data chip for ``DI``, ``DQ``). For example, with ``coh_shift = 2``
the sums 5, 6, 10 and -6 give 1, 2, 2 and -2. Rounding down instead would add
-0.44 a chunk on average at ``coh_shift = 3`` to noise that has no offset, and
over a 10 ms L5 symbol that offset exceeds the noise and hides a weak
signal. In chunk 0, and in a chunk where the slot
dumps, the shifted sums replace the coherent sums. Otherwise they are added,
saturating at -32768 and 32767.

**Dump.** Slot ``h`` dumps in chunk ``c`` when ``h + c`` is even and its
column started a symbol in chunk ``c`` or in chunk ``c - 1``. The dump takes the coherent sums from before this chunk's
update, ``P = PIc + j PQc`` and ``D = DIc + j DQc``, and forms
``A = P + jD`` and ``B = P - jD``::

    AI = PIc - DQc    AQ = PQc + DIc
    BI = PIc + DQc    BQ = PQc - DIc

Its power is ``G = max(AI^2 + AQ^2, BI^2 + BQ^2) >> pow_shift``. The dump's
index is ``k = sigma(j, c)``. Dump 1 closes the partial first symbol: it sets
``U = 0``. Dumps 2 to ``symbols + 1`` set ``U = U + G``, saturating at
2^32 - 1; a saturation sets the window's ``overflow`` flag. A slot's first
dump of the window with index 2 (its column started a symbol already in chunk
0) sets ``U = G`` instead, saturating at 2^32 - 1 with the ``overflow`` flag
as well. Dumps with a larger index do nothing.

**Signal model.** L5 and E5a put the pilot in quadrature ahead of the data:
a received component is ``x = a * exp(j*theta) * (b * Dchip + j * Pchip)``
with data bit ``b``. The sums then give ``P = j*a*e`` and ``D = b*a*e`` with a
common factor ``e``, and ``A`` or ``B`` holds twice the pilot's amplitude.

6.5 Window end and peaks
------------------------

The final dump of a slot is its dump with index ``symbols + 1``. Among all
final dumps the slice keeps the largest and the second largest ``U`` with
their slot numbers. A later value replaces a kept one only if it is strictly
larger. Both start at power 0 and slot 0.

The window ends after chunk ``c_end = c* + 1``, where ``c*`` is the first
chunk in which column 0 reaches ``sigma = symbols + 1``. After the last slot of
chunk ``c_end`` has been written to the coherent grids, the slice sends its
peak report (section 6.7) and goes idle once the report is taken. The first
beat's ``pk_valid`` rises six ``clk_core`` cycles after that write (13 after
the slot issues), whatever the size of the window.

6.6 Real time and overrun
-------------------------

A chunk's first slot issues in the first even ``clk_core`` cycle that is at
least four cycles after the ``smp_valid`` pulse of the chunk's last sample at
the slice's port, and at least four cycles after the previous chunk's last
slot. The chunk's slots then issue one per cycle in slot order. Cycles are
counted from the edge at which the slice leaves reset, the fourth ``clk_core``
edge after ``rst_core_n`` rises (the fifth when the rise meets the
synchronizer's setup window), and the cycle that begins at that edge is even.

A window whose slot count is at most ``floor(5.45 W)`` finishes each chunk
before the next chunk's samples are complete. The slice keeps the samples of
the last four chunks. When the ``smp_valid`` pulse of a sample for chunk
``c + 4`` reaches the slice's port while chunk ``c`` has not finished, the
window's ``overrun`` flag is set, and its results are invalid.
Chunk ``c`` has finished once its last slot has read its samples, one core
cycle after that slot issues. Release 1.3 counted the chunk as finished a
cycle early, so a sample of chunk ``c + 4`` that reached the slice's port in
the cycle in which chunk ``c``'s last slot issued overwrote a sample of chunk
``c`` before that slot read it, without setting ``overrun``, and the slot's
result was wrong. Releases 1.4 and 1.5 set ``overrun`` in that case.
The window still runs to its end and reports with the flag; ``EVENT`` records
the overrun when the flag rises, which can be long before the report
(section 4.2). The budget assumes the
nominal clocks: a sample clock more than 1.5% fast can overrun a window at
the slot limit.

6.7 Peak report
---------------

A report is two beats on the slice's ``pk_`` port: the best peak, then the
second. The sorter turns each beat into one result (section 7).

7. Results
==========

Each result is one 64-bit word on ``res_data``, transferred in a cycle where
``res_valid`` and ``res_ready`` are both high. ``res_valid`` stays high and
``res_data`` stays constant until the transfer.

========= ================ ==========================================================
Bits      Field            Meaning
========= ================ ==========================================================
31:0      ``power``        noncoherent sum ``U`` of the peak
40:32     ``slot``         slot number ``h`` of the peak
41        ``second``       0 for the best peak, 1 for the second
42        ``overflow``     a noncoherent add saturated in this window
43        ``overrun``      the window overran its sample buffer; results invalid
44        ``aborted``      the window was aborted by a sample reset
45        ``rejected``     the window was rejected (section 6.1)
50:46     ``entry``        assistance table entry of the window
52:51     ``slice``        slice that ran the window
63:53     reserved         0
========= ================ ==========================================================

The sorter holds up to two beats of each slice. When the output is free it
emits the held beat of the largest power. Ties go to the lower slice number,
then to the best peak before the second. A slice's second beat is held only
after its first has been emitted or held, so the best beat of a slice always
comes first. A slice's next report is held only once the second beat of its
previous report has been emitted, so a slice's beats leave in window order.
Between beats that are not held at the same time the order is free.

8. Resets
=========

8.1 Domains
-----------

Each reset is asserted asynchronously and released synchronously to its own
clock through a two-stage synchronizer. In ``test_mode`` the synchronizers
are bypassed. Within a clock domain every register with a reset is cleared by
that domain's one synchronized reset, so a reset of another domain never
changes a register between two edges of the clock that it runs on. A reset
reaches another domain only as a level through a two-stage synchronizer, and
that domain then clears its own side on its own clock. The sample FIFO's write
side is the one exception: both ``rst_smp_n`` and ``rst_core_n`` clear all of
it at once, so its registers never disagree.

The table below gives what each reset clears and its minimum length, which
covers the cycles of every clock that must act on it.

=============== ========================================================= ===========
Reset           Clears                                                    Minimum
=============== ========================================================= ===========
``rst_core_n``  all core-domain logic and registers, the slices, the      150 ns
                sample FIFO's write side. ``apb_pready`` of an access
                in flight rises by the fourth ``clk_apb`` edge after
                ``rst_core_n`` falls. The link's acknowledge is held
                until the APB side has seen it (section 4.1).
``rst_smp_n``   the sample FIFO's write side; the core side stops reading 100 ns
                and clears its read pointer within four ``clk_core``
                cycles
``rst_apb_n``   the APB slave and its side of the handshake                50 ns
=============== ========================================================= ===========

The 150 ns of ``rst_core_n`` cover the four ``clk_apb`` cycles in which the
APB side sees the reset and withdraws its request, and two ``clk_core`` cycles
of release, so that the core domain never takes a request from before the
reset. The 100 ns of ``rst_smp_n`` cover two ``clk_smp`` cycles.

8.2 Behaviour
-------------

While the core domain is in reset: ``res_valid`` and ``mbist_done`` are low,
samples are dropped, and APB accesses complete with ``apb_pslverr``, but for
one that the core domain answered before the reset (section 4.1). While the
sample domain is in reset, samples are dropped. While the APB domain is in
reset, ``apb_pready`` is low.

A sample reset alone aborts every running window. Each aborted window reports
two peaks with the ``aborted`` flag set, power 0 and slot 0. The reset sets
``EVENT.smp_reset`` and ``STATUS[7]`` while it lasts, clears ``ref_valid``,
holds it clear while the reset lasts (a ``REF_SAMPLE`` write then does not set
it), and the scheduler starts no window until software writes ``REF_SAMPLE``
again. ``SAMPLE_COUNT`` keeps counting broadcast samples; samples in the FIFO
or arriving during the reset are lost and not counted, and ``SMP_RESUME``
records the number of the first sample after the reset. Pending bits,
registers and the table are kept. The abort reaches the slices at the fourth
``clk_core`` edge after ``rst_smp_n`` falls (the fifth when the fall meets the
synchronizer's setup window). A window whose slice has issued the last slot of
chunk ``c_end`` (section 6.5) before that edge, or whose report has begun,
reports normally, because it reads no sample after that slot. A command counts
as in progress until its sixth beat is accepted.

An APB reset alone aborts a transfer in flight. An access in flight, read or
write, may or may not take effect, with its side effects. No other state
changes. ``apb_irq`` is low while the APB domain is in reset.

A core reset alone returns every core register to its reset value, clears the
pending bits and ends running windows without a report. A core reset that meets
a write to the assistance table or a code memory can store a wrong word at
any address, so the contents of the table and of every code memory are
undefined after a core reset. The reset clears ``LOADED``, and the scheduler
starts no window until software has reloaded the table and the codes of the
slice concerned and set the bits again. After memory BIST the contents are
test patterns, and the core reset that must follow clears ``LOADED`` as
well.

An access may come in the first cycle after a reset is released at the port.
An APB access after ``rst_apb_n`` rises waits until the APB slave is out of
reset and completes normally. An APB access that begins within four
``clk_apb`` cycles after ``rst_core_n`` rises may complete with
``apb_pslverr``; later ones complete normally. The first sample written into
the FIFO is the one at the third ``clk_smp`` edge after the later of
``rst_smp_n`` and ``rst_core_n`` rises (the fourth in hardware when the
release meets the synchronizer's setup window). After a core reset it becomes
sample 0. A result transfer can start in the first cycle
after the core domain's synchronizer releases.

A sample reset also drops a fetch or window command in progress at the
scheduler, and sets that entry's pending bit again. When software clears
that bit through ``PENDING`` in the same cycle, the bit ends set.

9. Memory BIST
==============

9.1 Request
-----------

A rise of ``mbist_en`` requests memory BIST. The core domain samples the pin
through a two-stage synchronizer and takes the request at the second
``clk_core`` edge that sees it high, or the third when the rise meets the
synchronizer's setup window. From then on the request is held until the next
core reset, whatever ``mbist_en`` does. The held request starts the five
controllers (one per slice and one at the top), stops the scheduler and sets
``STATUS[6]``. Each controller waits until its memories are idle, runs March
C- over them through their BIST ports at speed, and reports. ``mbist_done``
rises when all five have finished, and ``mbist_fail`` rises in the same cycle
if any found a fault. Both then hold, and fall only when ``rst_core_n``
falls. With every memory idle,
``mbist_done`` rises at the 5,137th ``clk_core`` edge after ``mbist_en``
rises (design specification, section 8). BIST runs once per core reset and
leaves test patterns in every memory, so a core reset and a reload of the
codes and the table must follow.

The outcome of a request is given below. Cycles are ``clk_core`` cycles
(8.7 ns), and a request that is taken always runs all five controllers.

============================================== ==================================================
Request                                        Outcome
============================================== ==================================================
high for at least two cycles, beginning three  taken
or more cycles after ``rst_core_n`` rises
high for less than two cycles                  taken or not, never in part
high when ``rst_core_n`` rises, or rising      taken if still high five cycles after
within three cycles after it                   ``rst_core_n`` rises, otherwise taken or not
falling while ``rst_core_n`` is low            not taken
any change of ``mbist_en`` once a request is   none until a core reset, so BIST runs once
taken, a second request included
============================================== ==================================================

A core reset during BIST clears the held request, ``mbist_done`` and
``mbist_fail``. It drops ``BIST_EN`` in the middle of an access, which the
macros forbid, so the memory contents are then undefined, and the wrapper's
access-rule assertion reports it in simulation.

9.2 Windows and entries
-----------------------

A slice's controller starts only when no window runs, no report is pending
and no command beat or code word can still reach the slice. A window whose
command the slice took whole before the request therefore runs to its end on
the loaded codes and reports normally, and BIST waits until the peak sorter
has taken that report (section 7). A command that the slice has not taken
whole when the request is taken is dropped: the scheduler withdraws it and
that slice's ``STATUS`` busy bit clears with ``STATUS[5]``, the entry's
pending bit stays clear, and the window neither runs nor reports. If
a sample reset drops the same command in that cycle, the pending bit is set
again as in section 8.2. The sixth beat of a command reaches the slice about
100 ``clk_core`` cycles after the scheduler takes the entry, and ``STATUS[5]``
reads 0 once it has been sent. Software that needs every started entry to
report clears ``CTRL.run`` and waits for ``STATUS[5]`` to read 0 before it
requests BIST.

From the request until the next core reset the scheduler takes no entry, and
no slice accepts a command beat, so no window runs on test patterns and no
result is computed on them. Entries that are pending at the request, or are
started during or after BIST, stay pending until the core reset clears them.

9.3 Registers
-------------

The registers that BIST concerns behave as follows, from the request to
``mbist_done`` (during BIST) and from ``mbist_done`` to the next core reset
(after BIST).

============================= ============================== ==============================
Register or access            During BIST                    After BIST
============================= ============================== ==============================
``STATUS[6]``                 1                              0, whatever the level of
                                                             ``mbist_en``
``PENDING``                   no entry taken; software sets  the same
                              and clears bits as usual
``LOADED``                    as software wrote it; the      the same; the core reset
                              scheduler stays stopped        clears it
``TAB_LO`` read, ``TAB_HI``   refused with ``apb_pslverr``   done, on the test patterns
write                         (section 4.5)                  that the table holds
``CODE_HI`` write             refused with ``apb_pslverr``   done under the rules of
                              (section 4.4)                  section 4.4
============================= ============================== ==============================

10. Slice ports
===============

The slice ``acq_slice`` is a hardened partition placed four times. Every
functional input is registered at the slice's boundary and every output comes
from a register. ``test_mode``, ``scan_en`` and ``scan_in`` are not
registered, since scan shift needs them directly.

==================== ===== ====== ===================================================
Port                 Dir   Width  Function
==================== ===== ====== ===================================================
``clk_core``         in    1      core clock
``rst_core_n``       in    1      core reset, synchronized at the top
``smp_valid``        in    1      one pulse per broadcast sample
``smp_iq``           in    4      ``{q[1:0], i[1:0]}``
``win_valid``        in    1      window command beat valid
``win_ready``        out   1      window command beat ready
``win_data``         in    64     window command beat
``win_abort``        in    1      abort, level (section 10.2)
``code_valid``       in    1      code word write valid
``code_ready``       out   1      high while idle and no BIST runs (section 10.5)
``code_addr``        in    9      code word number
``code_data``        in    64     code word
``pk_valid``         out   1      peak report beat valid
``pk_ready``         in    1      peak report beat ready
``pk_data``          out   64     peak report beat
``stat_busy``        out   1      a window is running or reporting
``stat_overrun``     out   1      overrun flag of the current or last window
``stat_overflow``    out   1      overflow flag of the current or last window
``test_mode``        in    1      test mode
``scan_en``          in    1      scan shift enable
``scan_in``          in    4      scan chain inputs
``scan_out``         out   4      scan chain outputs
``mbist_en``         in    1      memory BIST request, held until core reset
``mbist_done``       out   1      memory BIST finished
``mbist_fail``       out   1      memory BIST found a fault
==================== ===== ====== ===================================================

10.1 Sample broadcast
---------------------

The slice counts ``smp_valid`` pulses in a 16-bit counter cleared by core
reset, which equals ``SAMPLE_COUNT[15:0]`` of the top. The sample with count
``S[15:0]`` of the window command is sample 0 of chunk 0.

10.2 Window command
-------------------

A command is six beats, accepted one per cycle where ``win_valid`` and
``win_ready`` are high. ``win_ready`` is high only while the slice is idle,
out of reset and ``mbist_en`` is low. Because the port is registered,
``win_ready`` falls two cycles after ``mbist_en`` rises, and a beat taken in
those cycles stays a partly received command (section 10.5). Fields are as in
section 5.

===== ======= ===================================================
Beat  Bits    Field
===== ======= ===================================================
0     14:0    ``q0``
0     23:15   ``columns_m1``
0     32:24   ``rows_m1``
0     48:33   ``S[15:0]``, start sample
0     62:49   code length L in chips
1     23:0    ``f(0) = IF_FREQ + doppler`` modulo 2^24
1     47:24   ``doppler_step``
1     55:48   ``symbols``
1     59:56   ``coh_shift``
1     63:60   ``pow_shift``
2     23:0    ``drift``
2     30:24   ``pilot_len_m1``
2     37:31   ``kp0``
2     42:38   ``data_len_m1``
2     47:43   ``kd0``
2     52:48   entry number
3     63:0    ``pilot_code_lo``
4     63:0    ``pilot_code_hi``
5     31:0    ``data_code``
5     63:32   ``F``, start of the drift fraction (from release 1.2)
===== ======= ===================================================

Unlisted bits are 0. The top never drives ``win_valid`` while ``win_abort`` is
high; a beat in such a cycle is discarded. While ``win_abort`` is high the
slice discards a partly received command, and aborts a running window or a
command that is being checked: it reports two beats with the ``aborted`` flag,
power 0 and slot 0, and the window's ``overflow`` and ``overrun`` flags as
they stand, once, and goes idle. An abort while a report is already pending
is ignored and the report goes out unchanged. An idle slice does nothing
else. ``win_ready`` and ``code_ready`` fall in the cycle after the sixth beat
is taken, so no further beat or code word lands once a window starts. The top holds ``win_abort`` high while the sample domain is in
reset.

10.3 Code load
--------------

A word is written to code memory word ``code_addr`` in a cycle where
``code_valid`` and ``code_ready`` are high.

10.4 Peak report
----------------

Each beat has the result format of section 7 with ``slice`` 0; the top fills
in the slice number. Because both ``pk_valid`` and ``pk_ready`` come from
registers, the slice offers a beat for one cycle at a time and offers it
again until it is taken. A beat transfers in a cycle where ``pk_valid`` and
``pk_ready`` are both high.

10.5 Memory BIST
----------------

The top holds ``mbist_en`` high from the request until a core reset. The
slice's controller starts once ``mbist_en`` is high and the slice is idle,
and it counts the slice as idle only when no window runs, no report is
pending, and no command beat or code word can still be taken. Both ready
ports are registered, so they follow ``mbist_en`` two cycles late.
``win_ready`` stays low from then while ``mbist_en`` is high. ``code_ready``
is low from then until the controller has finished, and then follows the
slice's idle state again, so that code words can be written after BIST.
The controller counts the slice as idle only once ``code_ready`` is low, so
a word taken in those two cycles is written before BIST begins. A partly received
command may stay in the command registers during and after BIST; it is
discarded by the core reset that must follow BIST.

11. Errata
==========

Releases 1.3 and 1.4 depart from this description in the cases below. Each
was found in the review of release 1.3 and has a test that shows it (design
review section 10). Release 1.4 was made in metal alone and fixed only the
overrun edge of section 6.6, which release 1.3 had. Release 1.5 has new base
layers, built from RTL that fixes all five errata below and keeps the overrun
edge fix of release 1.4. The workaround applies to the releases listed.

===== ======== ========= ========================================== ========================================== =====
ID    Section  Releases  Behaviour                                  Workaround                                 Fixed
===== ======== ========= ========================================== ========================================== =====
X1    9        1.3, 1.4  BIST follows the level of ``mbist_en``. A  Hold ``mbist_en`` high until               1.5
                         request shorter than about three           ``mbist_done`` rises, assert
                         ``clk_core`` cycles starts only the        ``rst_core_n``, and lower ``mbist_en``
                         table's controller, which clears the table only while ``rst_core_n`` is low; then
                         while ``LOADED`` stays set and             reload the table and codes (section 9).
                         ``mbist_done`` never rises. Once           Clearing ``CTRL`` does not stop a command
                         ``mbist_en`` falls, ``STATUS`` bit 6 reads already sent to a slice.
                         0 before ``mbist_done``, pending entries
                         are taken again without a core reset, and
                         a window taken just before BIST runs after
                         it on the memories' test patterns and
                         reports a result with no flag.
X2    4.5      1.3, 1.4  Table accesses complete without error      Access the table only with ``STATUS`` bit  1.5
                         while ``STATUS`` bit 6 is set, once the    6 clear.
                         table's controller has finished and the
                         slices' have not.
X3    8.2      1.3, 1.4  A sample reset in the last few core cycles Start the entry again.                     1.5
                         of a window, after its last chunk, aborts
                         the window.
X4    4.4      1.3, 1.4  Code words are refused with                Load codes after the core reset that       1.5
                         ``apb_pslverr`` after ``mbist_done`` until follows BIST, as section 9 asks.
                         a core reset, also while ``mbist_en`` is
                         still high.
X5    4.1      1.3, 1.4  An access whose answer the core domain     Treat such an error as any error during a  1.5
                         gives in the last ``clk_apb`` cycle before core reset: the write may or may not have
                         ``rst_core_n`` falls completes with        taken effect, and the core reset clears it
                         ``apb_pslverr`` and returns 0.             in any case.
===== ======== ========= ========================================== ========================================== =====
