..
   ============================================================================
   014-make-signoff.rst
   make signoff of both revisions from a clean clone
   ============================================================================

=============================================
Run 014: make signoff, both revisions, clean
=============================================

``make signoff`` ran once, as one command, on a clean clone of commit
619135f with an empty ``build/`` and an empty ``HOME``, with ``THREADS=4
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``. It rebuilt the base revision of
both levels from RTL to GDS, applied the atomic quiesce ECO to the base
databases, ran the sign-off command on all four configurations (each
revision's slice beside the other's, then the two tops in turn) and then the
project's own checks. The whole run took 4,832 s (80.5 min) and exited 0.
``runs/signoff.csv`` is the file that this run recorded.

1 Verdicts
==========

The following lines are the sign-off verdicts of the run.

::

   SIGNOFF OPEN mrr_slice (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mrr_slice_eco (not signed off): 27 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mrr_top (not signed off): 26 passed; open: mutants, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN mrr_top_eco (not signed off): 27 passed; open: mutants, levels; not applicable: lock, antenna, rebuilt, faults, record

The one open check is the mutant check, whose row in ``signoff/pending``
starts with ``tool:``. Every configuration reports it the same way.

::

   error run: with no mutant on, run test=workload of mrr_tb does not pass on the RTL as
   Yosys reads it: BENCH FAIL workload: port 0 tag 4 page 0x00000040 op 0 tenant 0x1f8:
   seen status 3 endpoint 0x000, expected status 0 endpoint 0x0a0 ...

The flattened netlist holds the update port's merge lane select as a
part-select of the 32-bit key that starts below bit 0, and the mutant
simulator reads it as if it started at bit 0, so no key outside lane 0
reaches the node SRAMs. The same netlist passes every run in the team
simulator. Each top's ``levels`` check is open only because its slice's run
is. The lock check was not applicable in the clone, which does not stand
beside the locked limits; the same commit passes ``signoff lock`` in the
project's checkout.

The own checks all passed. The following lines are their verdicts, the base
revision first, then the bad inputs, then the atomic quiesce revision.

::

   FLOORPLAN PASS                                     (slice, top)
   SCAN PASS 5 chains, chain0=3894 chain1=3894 chain2=3894 chain3=3894 chain4=3623
   XPROP PASS 9 control outputs known over 168 clk and 29 reg_clk cycles
   FLAT_TIMING PASS slow setup 131.4 ps hold 34.7 ps
   FLAT_TIMING PASS fast setup 308.0 ps hold 10.1 ps
   CLOCK_TREE PASS slow insertion 493.9 to 585.4 ps skew 91.5 ps
   CLOCK_TREE PASS fast insertion 270.5 to 312.0 ps skew 41.5 ps
   CLOCK_TREE PASS typical insertion 351.5 to 410.6 ps skew 59.1 ps
   LEVEL_FIGURES PASS mrr_slice final cells 20555 slvt 0.0% utilisation 51.7%
   LEVEL_FIGURES PASS mrr_top final cells 19603 slvt 0.0% channels 6.2 6.2 6.2 um
   admit_equiv: prove PASS
   admit_compare: workload PASS, 79101 trace lines identical
   admit_compare: updates PASS, 35958 trace lines identical
   UPDATE_MUTANTS PASS caught 111 of 121, control 69 of 79, data 42 of 42
   SCAN PASS 5 chains, chain0=3895 chain1=3895 chain2=3895 chain3=3895 chain4=3623
   XPROP PASS 9 control outputs known over 168 clk and 29 reg_clk cycles
   FLAT_TIMING PASS slow setup 123.4 ps hold 33.7 ps
   FLAT_TIMING PASS fast setup 308.1 ps hold 10.1 ps
   CLOCK_TREE PASS slow insertion 494.4 to 585.5 ps skew 91.1 ps
   CLOCK_TREE PASS fast insertion 270.7 to 312.1 ps skew 41.4 ps
   CLOCK_TREE PASS typical insertion 351.8 to 410.7 ps skew 58.9 ps
   LEVEL_FIGURES PASS mrr_slice final cells 20620 slvt 0.0% utilisation 51.8%
   eco-bench: all 10 runs PASS
   ECO_MUTANTS PASS caught 10 of 10
   eco_equiv: prove PASS
   admit_compare: workload PASS, 79101 trace lines identical   (patched, bit at 0)
   admit_compare: updates PASS, 35958 trace lines identical    (patched, bit at 0)
   FROZEN PASS build/mrr_top_eco/final.def equals build/mrr_top/final.def

Each check's bad input failed as it must: the bench on three wrong admit
queues (``BENCH FAIL resets: port 0 ready on edge 2 after rst_n was
released`` and two ``BENCH FAIL admit`` lines), the mutant censuses on their
bad lists, the scan, reset, timing, clock and figure checks on theirs, the
ECO bench on the base RTL and on a copy with the bit tied to 1, the ECO's
proof and trace comparison on that copy, the floorplan's utilisation band on
a half-filled slice, and the ECO stage on a cone input that no net carries.

2 Figures
=========

The following table gives the main sign-off figures of the four
configurations.

=========================  ============  ============  ============  ============
Figure                     mrr_slice     mrr_slice_eco mrr_top       mrr_top_eco
=========================  ============  ============  ============  ============
Setup slack, SS            +142.2 ps     +139.4 ps     +58.3 ps      +52.8 ps
Hold slack, FF             +11.2 ps      +11.2 ps      +5.8 ps       +5.7 ps
Shift setup slack, SS      +4,698.9 ps   +4,698.3 ps   +480.2 ps     +480.2 ps
Static IR drop             0.43%         0.43%         1.62%         1.62%
Placed cells               20,555        20,620        19,603        19,603
Lines, branches covered    100%, 98.7%   100%, 98.7%   99.4%, 98.7%  99.4%, 98.7%
ECO cells added, moved                   108, 0                      0, 0
DRC and router markers     0             0             0             0
Bench seconds              41.9          39.1          29.7          32.0
=========================  ============  ============  ============  ============

The slices' bench took 39 to 42 s, over the 40 s that the sign-off command
asks of all runs together, because both slices ran side by side on a loaded
machine. The bench check passed.

3 Open items
============

* The mutant check, at all four configurations, stands in the pending list
  with its ``tool:`` reason. ``make check-update-mutants`` stands in for the
  update port and ``make eco-mutants`` for the atomic quiesce term.
* ``signoff run --release`` was not run, since its bars allow nothing open.
