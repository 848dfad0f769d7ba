..
   ============================================================================
   020-release-1-3.rst
   Spare cells and the metal-only ECO of release 1.3
   ============================================================================

================================================
Runs 020 and 021: release 1.3, both revisions
================================================

Release 1.3 puts a spare-cell fabric into the base layers of both levels
and rebuilds the atomic quiesce revision as a metal-only change on it, so
that the two revisions share every base mask. The RTL stays frozen at
a5f17a5, ``eco/rtl.patch`` and ``eco/tb.patch`` are unchanged, and no target
or limit changed.

Run 020 is ``make signoff`` on a clean clone of commit 8324d13 with an empty
``build/`` and an empty ``HOME``, beside the locked limits, with
``THREADS=4 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``. It signed off both
levels of the base revision, and then the patched slice failed its slew
check, so the run was stopped during the patched top's sign-off (section 3).
Run 021 is the same on a clean clone of commit a398d8a, which adds slew
repair to the ECO stage: every layout rebuilt, the sign-off of the two
atomic quiesce configurations with ``SIGNOFF_JOBS=8``, and every own check.
Its base layouts are byte for byte those of run 020. Run 022 is
``signoff run --release`` on each configuration, one at a time with nothing
beside it, from a third clean clone beside the locked limits, on a copy of
run 021's layouts.

1 Spare plan
============

The atomic quiesce RTL was synthesised with the spare types as the only
gates (``FLOW_CELL_SET=spare``). The whole fan-in cones of its 12 changed
registers map onto 30 NAND2, 21 INV, 20 NOR2, 17 OAI21 and 13 AOI21, with
one new flop. A slice holds twice that of each type, 48 buffers and 12
flops, with 27 ties, 291 spares in all (1.7% of its cells); the top holds
125 with 6 flops (0.9%). The specification, section 12, gives the plan, and
a review of the plan on the specification alone gave findings R6-1 to R6-10
of the design review.

The spares took 28.8 um2 of a slice. The routed slice reads 52.4%, within
the 49.5 to 52.5% band, and the placed slice 50.6%, within 47.7 to 50.7%,
so the outline of release 1.2 stands. With the spares a slice's clock tree
came out one level shorter (mean flop at 283 ps against 330 ps at SS), and
the first top built on it put 14,629 of 19,254 clock pins outside the
window (450.4 to 577.7 ps, skew 127.3 ps). The top now aims each slice
clock pin 46 ps later. The top's fourth chain starts at a spare flop whose
scan input missed flat hold at FF by 8.1 ps, and takes a delay buffer in the
top's routed edits.

2 Metal-only ECO
================

The stage builds each patch cell from a free spare of its type. The admit
loop of the revision must keep +150 ps at sign-off, and four attempts were
made on the same base slice, each judged on routed and extracted wires.

==  ===================================================  ============  =========
#   Method                                               Setup, flow   Sign-off
==  ===================================================  ============  =========
1   Whole cones of the 12 registers (101 gates) on the   -332.5 ps
    nearest spares, dense group at the modules' centres
2   Patch found against the routed base (25 cells),      -80.0 ps
    dense group at the admit control registers
3   As 2, mapping by wire length with moves and swaps,   +28.2 ps      +82.3 ps
    spare buffers before loads beyond 40 um
4   As 3, wire length weighted by the setup shortfall,   +55.7 ps      +102.7 ps
    two buffers a cluster, grid flops beside clusters
==  ===================================================  ============  =========

In attempt 1 the whole cones ran 14 spare gates deep from ``read_ptr`` to
``credits`` and the gates stood up to 94 um from their loads. Attempt 2
simulates the routed base netlist and the spare-mapped synthesis on the same
random register, SRAM and port values and finds the base's held term
(``_05966_``) as the one net whose loads, moved onto a new net, give every
changed register its new data. Its worst path then ran from the new flop,
placed on a grid spare 56 um from its loads, through x1 gates driving wires
of 12 to 19 fF. In attempt 3 the worst path went from ``read_ptr`` down to a
spare AOI21 beside the entries' operation bits, 100 um away, and back up.
Attempt 4 weights each net by the square of its setup shortfall, timed
before the patch is placed, so that the loop's gates sit near the loop.
Its worst path in the stage started at the new flop::

   spare_flop_10/QN (SDFHx1)   108.3 ps   3 loads
   spare_bufx4_44/Y (BUFx4)     58.6 ps   17.3 fF
   spare_nor2x1_26/Y (NOR2x1)   89.1 ps   22.1 fF, 223 ps slew
   spare_oai21x1_10/Y (OAI21x1) 110.0 ps
   ...                                    u_admit.credits[4]/D, +55.7 ps

What limits it is that the patch's operation-bit terms lie beside the queue
entries at the south edge and the decision beside the admit control
registers 100 um north, so one long wire stays on the path, and a
metal-only change may not resize the x1 spares that drive it. The
sign-off gives +102.4 ps of setup on the patched slice, and
``make admit-loop`` +102.4 ps on this loop, short of +150 ps. It stands
in ``signoff/pending`` with its cause.

Run 020's sign-off of the patched slice then failed its slew check::

   FAIL  electrical   11 of 13 items passed
     fail slew/func/SS: 5 pins over; worst spare_oai21x1_4/A1 0.438 ns (at most 0.32),
          u_admit.g_entry[3].entry_q[20]$_DFF_P_/SI 0.4186 ns (at most 0.32)

A queue entry's x1 flop and a spare NAND2 drove far patch loads with no
free buffer within 10 um, and the stage had not checked slew. It now puts a
pair of free spare inverters where no buffer lies near, and after routing
gives a net still over its limit a buffer within 45 um; it fails if any net
stays over. In run 021 one net took the late buffer and none stayed over.

The stage takes 33 spares in each slice: 8 NAND2, 4 NOR2, 7 OAI21, 2 AOI21,
4 INV and the flop for the patch, and 5 buffers and an inverter pair for
its long wires. No cell is added, removed, moved or resized, and the fill
stays. The old held driver's output is left open, and 11 inputs of it and
of the 2 gates that fed only it are moved to spare ties. The router redrew
40 nets, and 73 nets differ in the DEF, the neighbours that it moved
included (``reports/eco_wire_layers.rpt``). The layer comparison
(``make eco-layers``) finds M2 to M6 and V1 to V5 changed at both levels,
and every other layer, cell and placement equal. The slice's own
equivalence proof first ended with no answer, since it could not pair the
new register under its spare's name; the stage now names it in the proof's
netlist, and the proof passes.

3 Verdicts
==========

The following lines are the sign-off verdicts of run 020 (commit 8324d13)
and run 021 (commit a398d8a). Run 020 ran 6,938 s until it was stopped. Run 021
took 4,230 s to its last verdict and 1,312 s for the own checks.

::

   SIGNOFF PASS mrr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  electrical   11 of 13 items passed                 (run 020, mrr_slice_eco, run stopped)
   SIGNOFF PASS mrr_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The patched slice's frozen check reads ``base_layers``, ``ports``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree`` with 0 changes each, and its
goals read 0 cells added, removed, moved and resized. The mutant check
caught 30 of 30 and 20 of 20 in control logic at all four configurations.

The own checks of run 021 all passed; the bad inputs failed as they must.
A second copy of them, started by the run's own command after the patched
top's sign-off, ran beside the first for four minutes on the first checks
and was stopped. The following lines are the base revision's, then the
atomic quiesce revision's.

::

   FLOORPLAN PASS                                     (slice, top)
   SCAN PASS 5 chains, chain0=3906 chain1=3906 chain2=3906 chain3=3906 chain4=3629
   FLAT_TIMING PASS slow setup 135.6 ps hold 21.4 ps
   FLAT_TIMING PASS fast setup 297.4 ps hold 8.1 ps
   CLOCK_TREE PASS slow insertion 497.4 to 582.5 ps skew 85.0 ps
   LEVEL_FIGURES PASS mrr_slice final cells 16871 slvt 0.0% utilisation 52.4%
   LEVEL_FIGURES PASS mrr_top final cells 13506 slvt 0.0% channels 9.1 9.1 9.1 um
   FLAT_TIMING PASS slow setup 85.9 ps hold 23.9 ps
   CLOCK_TREE PASS slow insertion 497.5 to 582.7 ps skew 85.2 ps
   ECO_MUTANTS PASS caught 10 of 10
   FROZEN PASS build/mrr_top_eco/final.def equals build/mrr_top/final.def
   FROZEN LIST PASS 0 names in signoff/mrr_slice_eco.toml match build/mrr_slice_eco/reports/frozen_except.txt
   Verdict: EQUIVALENT (exit 0)                       (make slice-eco-equiv)
   LAYERS PASS mrr_slice: 0 cell layers differ, 10 routing layers differ, cells and placements equal
   LAYERS PASS mrr_top: 0 cell layers differ, 10 routing layers differ, cells and placements equal

``make admit-loop``'s script on the two runs' slice sign-offs gave
+186.4 ps for the base revision and +102.4 ps for the atomic quiesce
revision::

   ADMIT_LOOP mrr_slice worst 186.4 ps, u_admit.read_ptr[1]$_DFF_P_/QN -> u_admit.credits[4]$_DFF_P_/D
   ADMIT_LOOP mrr_slice_eco worst 102.4 ps, spare_flop_10/QN -> u_admit.credits[4]$_DFF_P_/D

Run 022 ran ``signoff run --release -j 14`` on each configuration, one at
a time with nothing beside it, on a clean clone of commit 19c8d78 beside the
locked limits, with run 021's layouts copied in. The record check compared
every figure with ``runs/signoff.csv``. It took 13, 22, 16 and 26
minutes.

::

   SIGNOFF PASS mrr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mrr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mrr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

4 Before and after
==================

The following table compares run 020 with run 018 (release 1.2). Power is
the sign-off's, at TT on the sign-off's workload, split by
``make power-classes``. The window and skew come from
``make check-clock-tree``, flat over the die at SS without derates.

==========================================  ======================  ======================
Figure                                      Run 018 (624bf92)       Runs 020, 021
==========================================  ======================  ======================
Placed cells, slice                         16,627                  16,871
  spares                                    0                       291
  hold cells                                461                     262
  repair buffers                            1,151                   1,205
Placed cells, top                           13,341                  13,506
  spares                                    0                       125
  hold cells                                147                     104
  repair buffers                            1,367                   1,552
Cell area, slice and top                    2,709.1, 2,360.5 um2    2,729.4, 2,400.5 um2
Slice outline, die                          83.6 x 139.6, 365.0 x   the same
                                            199.8 um
Routed and placed slice utilisation         52.0%, 50.1%            52.4%, 50.6%
Slice clock tree, mean flop at SS           330 ps                  283 ps
Setup at SS, slice and top                  +125.3, +83.3 ps        +153.3, +127.3 ps
Hold, slice and top (worst corner)          +7.2, +2.4 ps           +11.2, +6.6 ps
Setup at SS, ECO slice and top              +124.2, +82.7 ps        +102.4, +125.8 ps
Hold, ECO slice and top                     +11.7, +2.4 ps          +10.8, +6.6 ps
Admit loop, base and ECO                    +177.6, +218.1 ps       +186.4, +102.4 ps
Insertion window at SS, base                503.6 to 579.1 ps       497.4 to 582.5 ps
Skew at SS, base and ECO                    75.4, 75.5 ps           85.0, 85.2 ps
IR drop, slice and top                      0.44%, 1.66%            0.44%, 1.65%
Power, slice                                45.756 mW               45.510 mW
  clock tree                                1.607                   1.351
  registers                                 1.830                   1.825
  SRAMs                                     41.964                  41.965
  synthesised logic                         0.223                   0.222
  hold cells                                0.003                   0.003
  repair buffers                            0.112                   0.113
  spares                                                            0.016
Power, top with slices                      222.340 mW              221.772 mW
  own cells (without slices)                39.316                  39.731
  spares                                                            0.008
ECO cells added, moved, removed, resized    103, 0, 43, 0           0, 0, 0, 0
ECO spares taken, slice                                             33
ECO nets rerouted, slice (sign-off)                                 73
Layers that differ between the revisions    cell layers too         M2 to M6, V1 to V5
Testbench runs, slice and top               34.6, 41.6 s            40.0, 34.9 s
Testbench runs, ECO slice and top           39.9, 45.3 s            46.6, 55.7 s
==========================================  ======================  ======================

The spares cost the slice 20.3 um2 of net cell area and 0.016 mW, most of
it in the spare flops' clock pins. The slice's clock tree came out a level
shorter with the spares, which lowered its power by 0.26 mW and moved its
flops 47 ps earlier (section 1). The top's own cells take 0.42 mW more,
most of it in the longer delay chains before the slice clock pins.

5 What was not met
==================

- The admit loop of the atomic quiesce revision reads +102.4 ps against
  +150 ps (section 2). It stands in ``signoff/pending``.
- Run 020's sign-off of the patched slice failed its slew check, and the run
  was stopped during the patched top's sign-off. Run 021 signed off both
  patched configurations and ran the own checks; the base configurations
  were not signed off again, since run 021's base layouts equal run 020's.
  No single ``make signoff`` gave all four verdicts.
- The routed slice's utilisation is 52.4%, within 0.1 point of its limit.
- No delay cell is kept spare, and no spare flop is on ``reg_clk``
  (design review, findings R6-4 and R6-5).
- The testbench's summed time was over 40 s in three of the four sign-off
  runs: 40.0 s for the slice (a CI run beside it), and 46.6 s and 55.7 s for
  the patched levels, which ran with eight jobs, the patched top with the
  own checks beside it. Only the base top, alone with four jobs, took
  34.9 s.
- A first CI run on commit 8324d13 failed: the bad input of
  ``make cell-classes-bad`` named its unclassed cell ``spare_buf0``, which
  the spare class now takes. Commit 9a21421 renamed it, and CI passed on
  it (1,187 s).
- The layer comparison's fast path compares cells before it flattens; an
  independent whole-chip XOR of every layer gave the same areas on the
  release 1.2 pair, but was not repeated on release 1.3.
