..
   ----------------------------------------------------------------------------
   apb-clock-southwest.rst : clk_apb at the southwest corner, release 1.1
   ----------------------------------------------------------------------------

==========================================
APB clock at the southwest corner
==========================================

1 Cause
=======

Release 1.0 brought ``clk_apb`` and ``rst_apb_n`` in on the north edge with
the APB bus (design review P6), while the requirements place the clocks at
the southwest corner. A chip top that delivers its clocks there would find
this pin elsewhere. The pin moved to the southwest corner, the top was
rebuilt from the same RTL, and the APB budgets stay measured at the
``clk_apb`` pin, about 3.3 mm of wire from the APB registers in the spine's
north part.

2 Constraints
=============

A port's budget counted at the pin needs the input's hold and the output's
setup against the clock pin, and sign-off's port entries want the input's
setup and the output's hold against the registers' mean arrival. Both were
first tried as two delays on each port, one with and one without a
reference pin (``-add_delay``), on the release 1.0 layout with the sign-off
command's constraint check alone:

- maximum against the mean arrival first, minimum at the pin second: the
  check read the inputs as ``[-0.5146, 10.49] ns against the mean clock
  arrival`` and failed, because the second command took the reference pin
  off both values;
- minimum at the pin first, maximum against the mean arrival second: the
  check passed, but the timer then counted the minimum from the reference
  pin too (flat timing, fast corner: input hold slack +0.98 ns where the
  flow had seen +0.21 ns).

The timer keeps one reference for a port and clock, so the delays now count
from the pin, and the mean arrival at the registers is added as a number
where it is harder: ``-max 11 + mean`` on the inputs and ``-min -mean`` on
the outputs. Each sign-off session loads one corner and takes that corner's
mean; the flow, with the slow and fast corners loaded, takes the slow mean
for setup and the fast mean for hold. The constraint check passes with it.

3 Steps
=======

Every step rebuilt the top from synthesis (the constraints are an input of
it); the slice is unchanged. Flow figures are the flow's own at the ECO
stage; sign-off figures come from sign-off's timing checks or a whole run.

====================================  ==========  ==========  ==========  ==========  ===========
Step                                  hold cells  setup (ns)  hold (ns)   overflow    DRC
====================================  ==========  ==========  ==========  ==========  ===========
release 1.0 (pins on the north edge)  --          +0.792      +0.106      18          0
clk_apb and rst_apb_n southwest,      209         +0.421      +0.101      --          0
two delays a port
the same, delays from the pin with    185         +0.717      +0.096      26          0
the mean added
rst_apb_n back on the north edge      179         see 4       see 4       25          0
====================================  ==========  ==========  ==========  ==========  ===========

Hold cells are those that the tree stage's hold repair added; setup and hold
are sign-off's, overflow is the number of gcell edges over capacity by one
track after global routing, and DRC the router's count after the ECO round.
With two delays a port, setup fell to a reset path from the core reset
synchronizer to ``u_slice0`` after the placement changed; the next
placement did not repeat it. With the mean added as a number the top passed
a whole sign-off run (SIGNOFF PASS, 31 passed). A reviewer of the changed plan then showed that
``rst_apb_n`` at the southwest corner contradicted the requirements and cost
a 3.5 mm net through the spine's tightest cut (design review A2), so it went
back to the bus.

The floorplan check, with ``clk_apb`` now held at the southwest corner,
failed on the release 1.0 layout:

.. code-block:: text

   FAIL  pins           203 signal pins, 2 off their side, 0 unplaced (such as clk_apb at (1366.6, 2146.7))
   check_floorplan: FAIL (1 failed)

Nets across the spine's horizontal cuts on the final top, counted by
``scripts/cut_nets.py`` with the slices' and the table's pins where their
abstracts put them (the release 1.0 figures in brackets):

==========  ===========
Cut (um)    Nets across
==========  ===========
400         240 (238)
800         344 (326)
1,073.5     639 (652)
1,400       586 (590)
1,800       385 (397)
==========  ===========

4 Result
========

The final top passed a whole sign-off run with ``--record`` (SIGNOFF PASS,
30 passed; record not compared, since it wrote the figures), and every own
check on it: flat timing at slow, typical and fast, the scan shift of all
20 chains (chain 19, on ``clk_apb``, 89 flops), the four-state reset
simulation, the reset domains, electromigration, the strict antenna check
(0 markers) and the floorplan check of both levels.

==========================================  ==================  ==================
Figure                                      release 1.0         release 1.1
==========================================  ==================  ==================
top setup WNS, slow (sign-off)              +0.792 ns           +0.875 ns
top hold WNS, fast (sign-off)               +0.106 ns           +0.092 ns
flat setup / hold WNS                       +0.679 / +0.076 ns  +0.559 / +0.076 ns
clk_core insertion, slow (flat)             2.120 to 2.435 ns   2.111 to 2.360 ns
clk_apb insertion, slow / fast (flat)       --                  1.242-1.255 /
                                                                0.615-0.622 ns
APB input hold at the pin, fast (flat)      --                  +0.428 ns
APB output setup at the pin, slow (flat)    --                  +10.790 ns
top drop VDD / VSS                          0.671% / 0.724%     0.688% / 0.730%
electromigration, worst use                 22.0% (TopMetal2)   22.0% (TopMetal2)
mutants, all / control                      26 of 30, 16 of 20  26 of 30, 16 of 20
line / branch coverage                      99.6% / 99.0%       99.6% / 99.0%
global route overflow (edges by one track)  18                  25
==========================================  ==================  ==================

The APB inputs' hold at the fast corner is met with 0.43 ns to spare
against the flow's 0.1 ns margin, because the flow repairs hold on placement
estimates of the trunk, which came out longer than the extracted one. The
slice was not run again: its layout is release 1.0's and its record stands.
Crosstalk between the three clock trunks in the south channel is not
analysed by any check.
