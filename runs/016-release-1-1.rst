..
   ============================================================================
   016-release-1-1.rst
   make signoff and release runs of release 1.1
   ============================================================================

==============================================
Runs 016 and 017: release 1.1, both revisions
==============================================

Run 016 is ``make signoff`` run once, as one command, on a clean clone of
commit 2cbebcc with an empty ``build/`` and an empty ``HOME``, with
``THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``. The clone stood beside
the locked limits. It built both revisions of both levels from RTL to GDS
(two layouts at a time, about 10 minutes), then ran the sign-off command on
the four configurations one after another, then the project's own checks.
The whole run took 10,800 s (180 min) and exited 0, its later sign-off runs
slowed by the release runs of run 017 beside them. Every figure that it recorded
equals the one in ``runs/signoff.csv`` from run 014, so that file is
unchanged.

Run 017 is ``signoff run --release`` on each configuration, from a second
clean clone of commit 2cbebcc beside the locked limits, on a copy of run
016's layouts. To finish in the session, the release runs went two at a
time (the base revision's slice and then top, beside the atomic quiesce
revision's slice and then top) and overlapped the later sign-off runs of
run 016.

1 Verdicts
==========

The following lines are the sign-off verdicts of run 016.

::

   SIGNOFF PASS mrr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mrr_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The following lines are the verdicts of the release runs of run 017, in
which the record check compares every figure with ``runs/signoff.csv``.

::

   SIGNOFF PASS mrr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mrr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mrr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The mutant check drew the update port at every configuration. The slices
caught 30 of 30 and 20 of 20 in control logic, one control mutant (91, the
node SRAM's read enable stuck at 1) being set aside by the check's rule for
a RAM's idle pins and redrawn. The tops caught 30 of 30 and 20 of 20, with
one mutant set aside and five proved equivalent and redrawn; the survivor
104 of the earlier draw is caught by ``+test=rejects``.

The own checks all passed. The following lines are their verdicts, the base
revision first and then the atomic quiesce revision; the bad inputs failed
as they must.

::

   FLOORPLAN PASS                                     (slice, top)
   SCAN PASS 5 chains, chain0=3894 chain1=3894 chain2=3894 chain3=3894 chain4=3623
   FLAT_TIMING PASS slow setup 131.4 ps hold 34.7 ps
   FLAT_TIMING PASS fast setup 308.0 ps hold 10.1 ps
   CLOCK_TREE PASS slow insertion 493.9 to 585.4 ps skew 91.5 ps
   LEVEL_FIGURES PASS mrr_slice final cells 20555 slvt 0.0% utilisation 51.7%
   admit_equiv: prove PASS
   update-port-equiv: EQUIVALENT (exit 0), twice; the lane off by one NOT-EQUIVALENT (exit 1)
   SCAN PASS 5 chains, chain0=3895 chain1=3895 chain2=3895 chain3=3895 chain4=3623
   FLAT_TIMING PASS slow setup 123.4 ps hold 33.7 ps
   CLOCK_TREE PASS slow insertion 494.4 to 585.5 ps skew 91.1 ps
   ECO_MUTANTS PASS caught 10 of 10
   eco_equiv: prove PASS
   FROZEN PASS build/mrr_top_eco/final.def equals build/mrr_top/final.def
   FROZEN LIST PASS 44 names in signoff/mrr_slice_eco.toml match build/mrr_slice_eco/reports/frozen_except.txt

2 Before and after
==================

The following table compares run 016 with run 014, release 1.0. The layouts
of both revisions are byte for byte those of run 014 (DEF and GDS of every
level compared), so every layout and timing figure is unchanged.

=================================  ===========================  ===========================
Figure                             Run 014 (619135f)            Run 016 (2cbebcc)
=================================  ===========================  ===========================
Verdicts                           OPEN at all four             PASS at all four
Mutants, slice                     not simulated (``tool:``)    30 of 30, 20 of 20
Mutants, top                       not simulated (``tool:``)    30 of 30, 20 of 20
Pending rows                       4                            none
Setup, slice and top               +142.2 and +58.3 ps          same
Hold, slice and top                +11.2 and +5.8 ps            same
ECO setup, slice and top           +139.4 and +52.8 ps          same
Placed cells, slice and top        20,555 and 19,603            same
IR drop, slice and top             0.43% and 1.62%              same
Coverage, top (lines, branches)    99.4% and 98.7%              99.4% and 98.7%
Testbench runs, summed, slice      41.9 s                       52.2 s
Testbench runs, summed, top        29.7 s                       51.1 s
Testbench runs, summed, ECO slice  39.1 s (10 runs)             54.3 s (11 runs)
Testbench runs, summed, ECO top    32.0 s (10 runs)             62.3 s (11 runs)
Wall time                          4,832 s                      10,800 s
=================================  ===========================  ===========================

3 What was not met
==================

The testbench's runs took 51 to 62 s together in each sign-off of run 016,
against the 40 s that the sign-off asks for. Run alone with ``--only bench``
on a quiet machine, the eleven runs of the atomic quiesce revision take
32.3 s. Running the four configurations one after another did not help:
each sign-off runs its testbench beside its own design-rule, IR, gate-level
and mutant jobs (``-j 8``), and the runs went at about 11 us of simulated
time a second against 23 us alone. The next attempt is a lower
``SIGNOFF_JOBS`` for the sign-off runs, which was not tried here.

The release runs of run 017 overlapped run 016, so their wall times and
testbench times do not describe a run alone.
