..
   ============================================================================
   018-release-1-2.rst
   Area recovery and sign-off of release 1.2
   ============================================================================

================================================
Runs 018 and 019: release 1.2, both revisions
================================================

Release 1.2 removes the cells that the layout of release 1.1 spent on no
function: hold cells and repair buffers. It changes no RTL (frozen at
a5f17a5, ``eco/rtl.patch`` unchanged), no target and no limit. Each class
of cell was traced to its cause, and the cause was changed in the flow,
the constraints or the floorplan. The slice's outline was then derived
again at 52%.

Run 018 is ``make signoff`` run once, as one command, on a clean clone of
commit 624bf92 with an empty ``build/`` and an empty ``HOME``, beside the
locked limits, with ``THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``.
Run 019 is ``signoff run --release`` on each configuration, one at a time,
from a second clean clone beside the locked limits, on a copy of run 018's
layouts.

1 Baseline
==========

``scripts/power_classes.tcl`` (``make power-classes``) splits a level's
sign-off power by class, from the sign-off's own power table, on its own
workload and parasitics. It adds each SRAM's fixed 4 mW from the limits
file, and at the top each slice's power from the slice's own run, and
fails unless its total equals the sign-off's figure.
``make power-classes-bad`` sees it fail on a table that names a cell of no
class and on a run folder without its activity file.
``scripts/hold_cells.tcl`` (``make hold-cells``) traces each hold cell
forward through logic to what it serves. Both were run on run 016's
layouts and sign-off folders. The following table gives the power at TT of
run 016 by class.

=======================================  ========  ============  ========  ============
Class                                    Slice     Slice (mW)    Top       Top (mW)
=======================================  ========  ============  ========  ============
Clock tree, trunk, delay chains, gates   342       1.610         501       2.076
Registers                                3,895     1.829         3,628     2.406
SRAMs (table and 4 mW each)              6         41.965        5         34.924
Synthesised logic                        10,536    0.220         7,349     0.058
Hold cells                               4,344     0.036         2,518     0.038
Repair buffers                           1,218     0.115         5,197     0.206
Port buffers and reset chain             220       0.016         410       0.016
Slices                                                           4         183.165
Total                                              45.791                  222.889
=======================================  ========  ============  ========  ============

``make cell-classes`` on run 016's build gave run 010's placed cells at
every stage. The following table gives them beside run 018's.

======  ===========  ======  ========  ======  ======  ======  ======
Run     Synthesis    gpl     place     cts     route   eco     Final
======  ===========  ======  ========  ======  ======  ======  ======
Slice
016     14,662       15,664  15,897    19,909  20,504  20,555  20,555
018     14,662       15,801  16,016    16,333  16,624  16,627  16,627
Top
016     10,984       13,206  13,820    16,536  19,578  19,603  19,603
018     11,017       12,403  12,853    13,222  13,338  13,341  13,341
======  ===========  ======  ========  ======  ======  ======  ======

The hold tracer gave run 010's figures: in a slice 2,181 hold cells at SRAM
inputs, 1,577 on scan shift paths, 453 at flops fed from ports and 133 at
other flops; at the top 1,006, 1,008, 63 at slice inputs, 257 at output
ports and 184 at flops.

2 Causes and fixes
==================

**SRAM inputs.** The SRAM clock pins hung bare on the input of a leaf
buffer. The pin's load slowed that leaf, whose flops then came 20 to 30 ps
after the median (323 to 331 ps against 297 ps at SS, placement
estimates), and the SRAM itself still came after the flops that launch into
it at FF. Each SRAM now has a clock buffer of its own, fed three levels
above the leaves in the slice and two at the top, and sized from BUFx3 to
BUFx16f to bring the pin to a lead on the mean flop: 32 ps in the slice and
20 ps at the top (SS estimates). The late tail of the flops fell by about
15 ps, which paid for most of the lead in the die's window. Leads of 40 and
50 ps in the slice and 30 ps at the top put SRAMs at 484.5 to 488.1 ps in
trials, outside the window (design review, finding R5-1).

**Scan shift.** The chains are ordered again after the clock tree. Within
each clock domain the flops are grouped by branch and leaf, and each group
is walked from the flop nearest the chain so far. Cross-leaf links fell
from 2,766 to 246 in the slice and 2,157 to 279 at the top, for 11 to 23%
more chain wire. The chain count, the ports and the domain order stay.

**Delay cells.** Hold repair may use HB1xp67 to HB4xp67, which the kit
characterises at SS, TT and FF. The don't-use list frees them for the hold
repair calls alone.

**Port-fed flops.** The update bus had a hold budget of 0 ps at the slice.
Its flops in the top's engine bring it to a slice pin at least 29 ps after
the slice's mean clock at FF in flat timing, so its budget is now 15 ps. The
requests come from the top's ports up to 8 ps before that mean, so their
budget stays at 0 and their cells stay. The sign-off's constraint check
refused the new budget until the configurations stated it.

**Repair buffers.** The router's aim left its crosstalk terms and their
cures out (the sign-off times without crosstalk), and slew and capacitance
repair on the global routes acts on violations alone. At the top, 2,833
nets into or over the slices had been buffered for coupling.

**Outline.** The slice is sized from a growth of 1.10 (measured 1.09),
83.6 x 139.6 um. At the 6 um least channel the die would have been
1.78:1, since its height is set by the SRAM columns. The least channel is
9 um (9.1 um drawn, the M7 pitch of 10.304 um dividing the slice pitch),
and the die is 365.0 x 199.8 um, 1.83:1. Both IR runs' feed points were
written again from the new floorplan.

**Other changes the trials needed.** The top's reset ports lost their hold
padding, so the routed edits put two buffers after ``reg_rst_n`` and one
after ``rst_n`` (R5-4). The ECO's admit loop fell to +106.3 ps on the
narrower slice, and the ECO stage now places a new register by its loads
and aims its repair at 95 ps (R5-3).

3 Verdicts
==========

The following lines are the sign-off verdicts of run 018, which took
10,476 s (175 min) and exited 0. Its later sign-off runs overlapped the
release runs of run 019.

::

   SIGNOFF PASS mrr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mrr_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Run 019 ran each configuration with ``--release``, one at a time, each on a
clean clone of the commit that held that configuration's figures recorded
by run 018 (abd0214, 48fe1ad, ade99c1 and 75d7f73, which differ from
624bf92 only in ``runs/signoff.csv`` and the tools notes). The record check
compared every figure with ``runs/signoff.csv``.

::

   SIGNOFF PASS mrr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mrr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mrr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The mutant check caught 30 of 30 and 20 of 20 in control logic at all four
configurations, and coverage at the top is 99.4% of lines and 98.7% of
branches. The own checks all passed; the bad inputs failed as they must.
The following lines are the base revision's, then the atomic quiesce
revision's.

::

   FLOORPLAN PASS                                     (slice, top)
   SCAN PASS 5 chains, chain0=3894 chain1=3894 chain2=3894 chain3=3894 chain4=3623
   FLAT_TIMING PASS slow setup 111.5 ps hold 21.8 ps
   FLAT_TIMING PASS fast setup 308.8 ps hold 3.6 ps
   CLOCK_TREE PASS slow insertion 503.6 to 579.1 ps skew 75.4 ps
   LEVEL_FIGURES PASS mrr_slice final cells 16627 slvt 0.0% utilisation 52.0%
   LEVEL_FIGURES PASS mrr_top final cells 13341 slvt 0.0% channels 9.1 9.1 9.1 um
   SCAN PASS 5 chains, chain0=3895 chain1=3895 chain2=3895 chain3=3895 chain4=3623
   FLAT_TIMING PASS slow setup 110.9 ps hold 21.7 ps
   CLOCK_TREE PASS slow insertion 503.6 to 579.1 ps skew 75.5 ps
   ECO_MUTANTS PASS caught 10 of 10
   FROZEN PASS build/mrr_top_eco/final.def equals build/mrr_top/final.def
   FROZEN LIST PASS 44 names in signoff/mrr_slice_eco.toml match build/mrr_slice_eco/reports/frozen_except.txt

``make handoff`` then wrote every hand-off view of both revisions from run
018's build. ``make admit-loop`` on run 018's slice runs gave +177.6 ps for the base
revision and +218.1 ps for the atomic quiesce revision. On the same run the
node SRAMs' worst read path (into ``record_read``) has +163.1 ps, against
+142.2 ps in run 016, where it was the slice's worst path; the slice's worst
path is now a request port into the admit queue (+125.3 ps).

4 Before and after
==================

The following table compares run 018 with run 016 (release 1.1). Power is
the sign-off's, at TT on the sign-off's workload, split by
``make power-classes``. The window and skew come from
``make check-clock-tree``, flat over the die at SS without derates.

==========================================  ======================  ======================
Figure                                      Run 016 (2cbebcc)       Run 018 (624bf92)
==========================================  ======================  ======================
Placed cells, slice                         20,555                  16,627
Hold cells, slice                           4,344                   461
  at SRAM inputs                            2,181                   170
  on scan shift paths                       1,577                   15
  at flops fed from ports                   453                     40
  at other flops                            133                     236
Repair buffers, slice                       1,218                   1,151
Placed cells, top                           19,603                  13,341
Hold cells, top                             2,518                   147
  at SRAM inputs                            1,006                   31
  on scan shift paths                       1,008                   4
  at slice inputs, output ports             63, 257                 0, 2
  at flops                                  184                     110
Repair buffers, top                         5,197                   1,367
Clock tree and SRAM clock cells, slice      273                     233
Cell area, slice and top                    3,055.3, 2,932.3 um2    2,709.1, 2,360.5 um2
Slice outline                               88.8 x 139.6 um         83.6 x 139.6 um
Die                                         377.1 x 199.8 um        365.0 x 199.8 um
Die area, slice and top                     12,399.8, 75,351.8 um2  11,676.1, 72,935.0 um2
Routed slice utilisation                    51.7%                   52.0%
Channels                                    6.2 um                  9.1 um
Power, slice                                45.791 mW               45.756 mW
  clock tree                                1.610                   1.607
  registers                                 1.829                   1.830
  SRAMs                                     41.965                  41.964
  synthesised logic                         0.220                   0.223
  hold cells                                0.036                   0.003
  repair buffers                            0.115                   0.112
  port buffers and reset chain              0.016                   0.016
Power, top, own cells (without slices)      39.724 mW               39.316 mW
  clock tree                                2.076                   1.773
  SRAMs                                     34.924                  34.924
  hold cells and repair buffers             0.244                   0.111
Power, top with slices                      222.889 mW              222.340 mW
Setup at SS, slice and top                  +142.2, +58.3 ps        +125.3, +83.3 ps
Hold, slice and top (worst corner)          +11.2, +5.8 ps          +7.2, +2.4 ps
Setup at SS, ECO slice and top              +139.4, +52.8 ps        +124.2, +82.7 ps
Admit loop, base and ECO                    +197.8, +212.7 ps       +177.6, +218.1 ps
Insertion window at SS                      493.9 to 585.4 ps       503.6 to 579.1 ps
Skew at SS                                  91.5 ps                 75.4 ps
IR drop, slice and top                      0.43%, 1.62%            0.44%, 1.66%
Testbench runs, summed, slice and top       52.2, 51.1 s            34.6, 41.6 s
Testbench runs, ECO slice and top           54.3, 62.3 s            39.9, 45.3 s
ECO cells added and moved, slice and top    108 and 0, 0            103 and 0, 0
Wall time of ``make signoff``               10,800 s                10,476 s
==========================================  ======================  ======================

The power that the removed cells took was small, as expected: the slice
saves 0.035 mW and the top's own cells 0.41 mW, most of it in the top's
clock tree, whose leaves no longer carry SRAM pins. The top's netlist has
11,017 cells against 10,984, since its synthesis reads the slice's new
timing view; the sign-off's equivalence and RTL checks pass on it.

5 Testbench time
================

``make signoff`` now gives each sign-off run four jobs (``SIGNOFF_JOBS``),
where run 016 gave eight. The sign-off runs follow one another. The slice's
testbench runs took 34.6 s together in run 018, with nothing beside it, and
29.7 s in the first start of the run on the same layout (section 6),
against 52.2 s in run 016. The top's took
41.6 s, with the slice's release run of run 019 beside it from the second
half of its run; the atomic quiesce revision's runs had a release run beside them and took 39.9 s (slice) and 45.3 s (top). Four
jobs are kept. A whole sign-off of the slice took about 28 minutes, against
about 14 minutes with eight jobs.

6 What was not met
==================

No target of items 2 to 6 was missed. The following weaknesses stand.

- The top's hold slack is +2.4 ps at FF (+5.8 ps in run 016), and the flat
  timing's hold at FF is +3.6 ps, on a stage-buffer shift path. Both are
  positive at every corner in both modes.
- The request ports keep their hold cells in the slice (40 a slice): their
  flat launch comes up to 8 ps before the slice's mean clock arrival, so
  their 0 ps budget is not pessimistic.
- Hold cells at flop-to-flop paths in the slice rose from 133 to 236, since
  the SRAMs' buffers and the reordered chains changed the leaves' arrivals.
- The top's IR run counts each slice's current at the slice's middle, so
  the top's drop depends on the M7 straps beside that point. The drop
  within a slice is the slice's own run (0.44%).
- Two earlier starts of run 018 were stopped. On commit b96d697 the
  slice's constraint check failed, since the update bus's new hold budget
  was not yet in the configuration (design review, finding R5-2). On commit
  e0b42f4 the top's IR drop read 2.31% (commit 624bf92 fixed it). Run 018
  was then started again from a clean clone.
- The testbench's summed time depends on what runs beside the sign-off.
  Alone with four jobs, the slice's runs took 34.6 s. Beside a release
  run, the other three configurations took 39.9 to 45.3 s, and the
  sign-off notes that over 40 s its gate-level and mutant checks slow down.
