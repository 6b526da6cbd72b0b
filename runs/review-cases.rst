..
   ----------------------------------------------------------------------------
   review-cases.rst : second plan review, cases run and fixed
   ----------------------------------------------------------------------------

======================================
Second plan review: cases run and fixed
======================================

1 Cause
=======

A second reading of the plan gave six cases, each worked by hand. Every case
got a directed test, an assertion or a check, which was run on the design as
it stood. Four failed there: the coherent shift rounded down (S1), a sample
reset cleared core-domain registers between clock edges (S4), a core reset
could corrupt the code memories or the table while software took them as
kept (S5), and the scheduler could take a half-written table entry (S6). S2
and S3 held for the plan but were already settled in the specification and
the layout. Working the cases also showed the same reset fault in the APB
domain (S7), and that ``CODE_LEN``'s range check and ``SMP_RESUME`` were
specified but not built (S8). The design review table lists all eight.

The new reset-domain check, on the synthesized netlists from before the
change::

   clk_apb    rst_apb_n                                43  u_apb_slave.apb_prdata[0]
   clk_apb    rst_apb_n,rst_core_n                     48  u_apb_slave.link_wdata[0]
   clk_core   rst_core_n                             2838  u_slice0/u_win_if.pk_data_q[0]
   clk_core   rst_core_n,rst_smp_n                     16  u_sample_cdc.rd_bin_q[0]
   FAIL  clk_apb registers are reset from 2 different sets of ports
   FAIL  clk_core registers are reset from 2 different sets of ports

The testbench's new checks, on the RTL from before the change (seed 1; in
``symbols`` the model expects the weak satellite's slot 24)::

   symbols  4513577.2 ns check failed: entry 14 slice 2   best slot 53, model 24
   resets    555243.6 ns check failed: LOADED clear after a core reset: PENDING 00000000 STATUS 0000001a
   apb        68493.6 ns check failed: table write to pending entry 3: write to 048 gave no pslverr
   apb         3743.6 ns check failed: CODE_LEN 0: write to 014 gave no pslverr

2 Fix
=====

The coherent update rounds each shifted chunk sum to nearest, ties to even,
in the stage before the grid's add. The sample FIFO's read side is reset by
the core reset alone, sees a sample reset through its synchronizer, clears
its read pointer on ``clk_core`` and takes the write pointer one stage later,
so that a mixed pointer never meets a read. The APB side of the register
link is reset by the APB reset alone, fails an access as soon as it sees the
core down and withdraws its request; the words that cross the link have no
reset. A core reset clears the new ``LOADED`` flags, and the scheduler waits
for them. A ``TAB_HI`` write to a pending entry is refused.

The first run of the new resets checks showed that the APB slave waited up
to nine cycles for a core that was down, so an access that began during a
short core reset completed normally after it::

   read beginning 39.01 ns after rst_core_n fell: done 1 error 0 CTRL 00000000

It now fails such an access at once. The bench's model also counted symbols
from each column's own start rather than column 0's; the new one-symbol
windows showed it, and the model was corrected.

3 Results
=========

The sign-off figures before (commit ``b4d360b``) and after (commit
``f11bc53``) are below.

===================================== ============== ==============
Figure                                Before         After
===================================== ============== ==============
Slice cells, synthesized              21,307         21,446
Slice setup / hold slack              +0.763 / +0.100 +0.767 / +0.096
Top cells, synthesized                10,674         10,802
Top setup / hold slack                +1.111 / +0.099 +0.767 / +0.097
Power at the workload                 230 mW         231.5 mW
Top drop, VDD / VSS                   0.91% / 0.97%  0.95% / 0.97%
Top mutants caught, all / control     26 / 16        25 / 16
===================================== ============== ==============

The top's worst setup path is now the core reset synchronizer's output into
``u_slice1``'s reset port. The slice's height follows its cell area, so it
grew from 1,069.7 to 1,073.5 um and the die from 2,230 to 2,237.8 um; the
taps keep their heights.

The record check of the first whole runs failed, as it should, on the moved
figures (the workload now ends later because every run loads and marks the
memories). The figures in ``runs/signoff.csv`` were then taken from those
runs, and the whole runs repeated.
