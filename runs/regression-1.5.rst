..
   ----------------------------------------------------------------------------
   regression-1.5.rst : constrained-random regression of release 1.5
   ----------------------------------------------------------------------------

===============================
Regression of release 1.5's RTL
===============================

1 Run
=====

``make regress REGRESS_JOBS=4`` ran at commit ``b246f17``, on release 1.5's
RTL as frozen at ``a85017b``, in 25 min 38 s. It ran the 20 listed seeds of
release 1.3's regression (101 to 120), 20 seeds added with release 1.5's
fixes (601 to 620), and the three directed BIST runs, each for 7 ms of
simulated time. Seeds 601 to 620 had never been run on any earlier release.

============================== ============== ============== ====================
Seeds or runs                  Result         Windows        Release 1.3
============================== ============== ============== ====================
seeds 101 to 120               20 of 20 pass  643            15 of 20 fail
seeds 601 to 620               20 of 20 pass  657            never run
three directed BIST runs       3 of 3 pass    (directed)     3 of 3 fail
============================== ============== ============== ====================

The windows column counts the windows whose report equals the reference
model's. The directed runs are ``bist_access``, ``bist_restart`` and
``bist_inflight``.

2 Findings on the way
=====================

On release 1.5's RTL, seed 107 first failed on a race of the testbench's
check of ``apb_pready`` in an APB reset, and seed 619 on a model of a code
word that the testbench stored with the wrong data. Both were faults of the
testbench, and seed 619 failed on release 1.4's RTL as well (design review,
sections 10 and 11). The testbench was corrected at ``c041ae1`` and
``b246f17``. The RTL did not change.

3 Not covered
=============

The regression does not reach overrun, codes over 1,400 chips, the full
10,230-chip code, scan or test mode, or same-cycle races of ``START``
against a take (design review, section 10). A code word cannot be read
back, so a wrong word in the testbench's model shows only when a later
window reads it.
