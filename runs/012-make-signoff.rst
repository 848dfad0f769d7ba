..
   ============================================================================
   012-make-signoff.rst
   First make signoff from a clean clone
   ============================================================================

=====================================
Run 012: make signoff, clean clone
=====================================

``make signoff`` ran once, as one command, on a clean clone of commit
a664d0a with an empty ``build/`` (a link to an empty scratch folder) and an
empty ``HOME``, with ``THREADS=4 SIGNOFF_JOBS=6``. It rebuilt both levels from
RTL to GDS and their views, ran the sign-off command on the slice and then on
the top, and ran the project's own checks. The whole run took 2,859 s
(47.7 min) and exited 0. This was the base revision only, since the ECO had
no stage yet.

1 Verdicts
==========

The following lines are the verdicts of the run.

::

   SIGNOFF PASS mrr_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrr_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   FLOORPLAN PASS                                          (slice, top)
   SCAN PASS 5 chains, chain0=3894 chain1=3894 chain2=3894 chain3=3894 chain4=3623
   XPROP PASS 9 control outputs known over 168 clk and 29 reg_clk cycles
   FLAT_TIMING PASS slow setup 90.4 ps hold 34.9 ps
   FLAT_TIMING PASS fast setup 285.8 ps hold 11.4 ps
   CLOCK_TREE PASS slow insertion 493.9 to 585.4 ps skew 91.5 ps
   LEVEL_FIGURES PASS mrr_slice final cells 20555 slvt 0.0% utilisation 51.7%
   LEVEL_FIGURES PASS mrr_top final cells 22968 slvt 0.0% channels 6.2 6.2 6.2 um
   admit_equiv: prove PASS
   admit_compare: workload PASS, 79549 trace lines identical
   admit_compare: updates PASS, 36028 trace lines identical

Each own check's bad input failed as it must (``make check-own-bad``), for
example ``CLOCK_TREE FAIL 1, slow insertion 793.9 to 885.4 ps``.

The lock check was not applicable in the clone, because the locked limits
are compared only where the project's own checkout stands beside them. The
same commit passes ``signoff lock`` in the project's checkout.

2 Figures
=========

The following table gives the main figures. They equal those of run 009,
since the rebuild reproduced the same layouts.

==========================  ==============  ==============
Figure                      mrr_slice       mrr_top
==========================  ==============  ==============
Setup slack, SS             +142.2 ps       +40.9 ps
Hold slack, FF              +11.2 ps        +12.2 ps
Static IR drop              0.43%           1.62%
Placed cells                20,555          22,968
Mutants, all and control    28/30, 17/20    29/30, 19/20
Lines and branches          100%, 98.7%     99.4%, 98.7%
Die area                    12,399.8 um2    75,351.8 um2
==========================  ==============  ==============

3 What followed
===============

The run passed, and the review findings that it did not cover were then
worked: the utilisation band and the placed-cell breakdown (run 010), the
ECO margins (run 011), the top's routed hold margin (run 013), the admit
term and reset tests, and the update port's mutants.
