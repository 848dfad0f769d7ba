..
   ============================================================================
   026-reset-mends.rst
   Layouts of the RTL mended at core reset
   ============================================================================

===============================================
Runs 026 and 027: the RTL mended at core reset
===============================================

The testbench gained two checks at core reset: ``req<i>_ready`` must be 0 on
the second ``clk`` edge after each fall of ``rst_n``, and ``+test=resets``
sweeps ``rst_n`` across an ``ID`` read and checks every acknowledged read.
Commit 349df0a mends both faults that they found, in the base revision's
RTL, so both revisions carry the mends. Both revisions were then laid out
again from RTL rather than patched on the routed databases, so that the
base layers carry the mended netlist and the atomic quiesce revision stays
a metal-only change on them. Three builds in one working folder led to commit 57d6e38, and run
026 is ``make signoff`` with ``SIGNOFF_FLAGS=--record`` on a clean clone of
that commit, beside the locked limits, with an empty ``build/`` and an
empty ``HOME``.

1 The faults
============

The top's sign-off bench (``signoff run signoff/mrr_top.toml --only
lock,design,bench``) on the RTL of commit db16681 with the new testbench::

   FAIL  bench        9 of 12 items passed, 139 s
     fail run/test=credits: BENCH FAIL credits: port 1 ready on edge 2 after rst_n fell (time 3033.946 ns, cycle 3221)
     fail run/test=log: BENCH FAIL log: port 0 ready on edge 2 after rst_n fell (time 346.420 ns, cycle 368)
     fail run/test=resets: BENCH FAIL resets: port 0 ready on edge 2 after rst_n fell (time 1005.820 ns, cycle 1068)

``req_ready`` was a flop that the slice's synchronised reset clears, so it
fell one edge after that reset, and a request was taken at the third edge
after ``rst_n`` fell and dropped. With the ready gate alone, the same run
showed the second fault::

   FAIL  bench        11 of 12 items passed, 118 s
     fail run/test=resets: BENCH FAIL resets: ID read with rst_n 7.55 ns after reg_req rose gave 0x00000000 (time 2840.087 ns, cycle 3015)

The core cleared its read data with the acknowledge, while ``reg_clk``
captures the data up to two of its edges after the acknowledge is sampled.
Commit 349df0a gates ``req_ready`` with the synchronised reset and leaves
the read data out of the core reset. The top's bench then passes all 12
items, and the atomic quiesce revision's all 15. ``eco/rtl.patch`` moved by
six lines and applies with fuzz 0.

2 Closure
=========

Every build is the whole flow of both levels and both revisions from
synthesis. Flow figures are the flow's own final setup slack at SS at
800 ps.

==  ==================================================  ==========================  ================================
#   Change                                              Flow, slice / ECO slice /   Result
                                                        top / ECO top
==  ==================================================  ==========================  ================================
a   Mended RTL                                          +64.0 / -15.6 / +35.6 /     the patched slice misses at
                                                        +28.2 ps                    800 ps
b   ECO placement: the new register timed, each link    +64.0 / +26.4 / +35.6 /     sign-off of the fast slice fails
    weighed by its own pins                             +30.7 ps                    slew on 21 pins
c   Electrical repair with ``scan_en`` and              +66.1 / +9.8 / +28.9 /      sign-off timing passes at all
    ``test_mode`` released                              +25.2 ps                    four 1.25 GHz configurations
==  ==================================================  ==========================  ================================

In build a the patched slice's worst path ran from the new control flop
through the entry terms to ``u_admit.credits[4]``. The flop, taken from a
spare 69 um from its loads, stood beside its own enable mux at the
decision, so its output ran 86 um south to the terms and their result
86 um back::

   spare_flop_10/QN (SDFHx3_L)      82.6 ps
   spare_bufx4_44/Y                 57.3 ps   22.4 fF
   spare_invx2_28/Y                 57.6 ps   (at the south edge)
   spare_nand2x1_37/Y               26.2 ps
   spare_bufx4_30/Y                 57.0 ps   24.8 fF
   ...                                         u_admit.credits[4]/D, -15.6 ps (flow)

The patch placement weighs each net by the setup slack on its pins before
the patch is placed. The new register has no clock until it takes its
spare, so every link from it weighed 1, and a net took the worst weight of
its pins, so the register's slack feedback to its enable mux pulled as
hard as the admit loop. Build b lets the register borrow a free spare
flop's clock net while the weights are measured (its link to the terms
then weighs 177), keeps a weight for each pin, and gives a link the weight
of its less critical end, in the initial places and in the refinement,
which now sums weighted link lengths. The terms and the flop then sat
closer, the two long runs on the worst path drove 15.9 and 14.8 fF, and
the flow read +26.4 ps.

Sign-off timing alone on build b's fast slice then failed slew::

   fail slew/func/SS: 21 pins over; worst rebuffer175/A 0.3441 ns (at most 0.32),
        u_upper.g_second[6].g_key[5].u_gate.u_icg/SE 0.3435 ns (at most 0.32)

One net, the ``test_mode`` branch to the upper search's clock gates, had a
``BUFx2`` driving 34 loads over 60 um. The flow read 180 ps on it, since the
func SDC holds ``scan_en`` and ``test_mode`` at 0 and a constant net carries
no transition, while sign-off judges the net as switching. With the case
analysis released, the flow read 372 ps on the same wires. Build c releases
both ports for each electrical repair and holds them at 0 again, and the
flow then finds no slew or capacitance violator at either level with the
ports released. The patched slice reads +9.8 ps in the flow, since its
base moved. Sign-off timing alone at the four 1.25 GHz configurations of
build c: slice +81.8 ps, patched slice +47.1 ps, top +29.9 ps, patched top
+21.0 ps, hold +9.1 ps in the slices and +7.5 ps at the top.

3 Verdicts
==========

Run 026 built every layout and signed off the eight configurations one
after another with 14 jobs, in 6,885 s with its own checks. Its layouts
are byte for byte those of build c. ``make handoff`` then ran in the same
clone (34 s)::

   SIGNOFF PASS mrr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mrr_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mrr_slice_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrr_top_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mrr_slice_fast_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrr_top_fast_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock check passed in every configuration. ``runs/signoff.csv`` holds the
figures that the run recorded. The testbench's summed time was 26.6 to
46.0 s, and the sign-off noted the two over 40 s (``mrr_top`` 45 s and
``mrr_top_fast_eco`` 46 s).

Three own checks failed, as their references and one bad input predate
the ready gate::

   admit_equiv: prove FAIL   (basecase: new_ready == plain_ready, step 3)
   Hunk #2 FAILED at 109.    (check-bench-bad: tests/cases/admit_queue_ready_early.patch)
   eco_equiv: prove FAIL     (induction: eco_ready == base_ready)

The plain admit queue of the proof still took a request in the cycle after
the reset asserts, the ECO proof's induction lacked the pairing of the two
ready flops, and the bad input of ready one cycle early no longer applied.
Commit 2906452 gives the plain queue the same gate, pairs the ready flops
in both miters and writes the bad input afresh (the flop loses its reset
under the gate). In the same clone at that commit, on the same layouts,
``make admit-equiv admit-compare check-bench-bad eco-admit-equiv
eco-admit-compare`` passed, each bad input failing as it must, and then
the whole ``make own-checks`` passed (1,221 s, beside a CI run). The other
own checks had passed in run 026 itself, with these lines::

   SCAN PASS 5 chains, chain0=3906 chain1=3906 chain2=3906 chain3=3906 chain4=3629
   XPROP PASS 9 control outputs known over 168 clk and 29 reg_clk cycles
   FLAT_TIMING PASS 1.0625 GHz slow setup 137.9 ps hold 32.1 ps
   FLAT_TIMING PASS 1.25 GHz slow setup 59.9 ps hold 32.1 ps
   FLAT_TIMING PASS 1.25 GHz fast setup 237.6 ps hold 9.2 ps
   CLOCK_TREE PASS 1.25 GHz slow insertion 514.2 to 585.6 ps skew 71.4 ps
   CLOCK_TREE PASS 1.25 GHz fast insertion 277.3 to 317.1 ps skew 39.9 ps
   LEVEL_FIGURES PASS mrr_slice final cells 16057 slvt 0.0% utilisation 51.4%
   LEVEL_FIGURES PASS mrr_top final cells 13510 slvt 0.0% channels 9.1 9.1 9.1 um
   FLAT_TIMING PASS 1.25 GHz slow setup 38.0 ps hold 32.1 ps          (ECO)
   CLOCK_TREE PASS 1.25 GHz slow insertion 514.4 to 585.8 ps skew 71.4 ps   (ECO)
   ECO_MUTANTS PASS caught 10 of 10
   FROZEN PASS build/mrr_top_eco/final.def equals build/mrr_top/final.def
   FROZEN LIST PASS 0 names in signoff/mrr_slice.eco.toml match build/mrr_slice_eco/reports/frozen_except.txt
   Verdict: EQUIVALENT (exit 0)                       (make slice-eco-equiv)
   LAYERS PASS mrr_slice: 0 cell layers differ, 10 routing layers differ, cells and placements equal
   LAYERS PASS mrr_top: 0 cell layers differ, 10 routing layers differ, cells and placements equal
   XOR PASS 39 layers, 10 differ, 241.5 s
   CONFIG_GRADES PASS 8 configurations

``make admit-loop`` on the four slice sign-offs::

   ADMIT_LOOP mrr_slice worst 262.3 ps, u_admit.read_ptr[0]$_DFF_P_/QN -> u_admit.credits[4]$_DFF_P_/D
   ADMIT_LOOP mrr_slice_eco worst 188.1 ps, u_admit.g_entry[2].entry_q[20]$_DFF_P_/QN -> u_admit.credits[4]$_DFF_P_/D
   ADMIT_LOOP mrr_slice_fast worst 121.3 ps, u_admit.read_ptr[0]$_DFF_P_/QN -> u_admit.credits[4]$_DFF_P_/D
   ADMIT_LOOP mrr_slice_fast_eco worst 47.1 ps, u_admit.g_entry[2].entry_q[20]$_DFF_P_/QN -> u_admit.credits[4]$_DFF_P_/D

4 Before and after
==================

The following table compares run 026 with run 025 (release 1.4). Power is
the sign-off's at TT on its workload, split by ``make power-classes``; cell
classes come from ``make cell-classes``.

========================================  ==============================  ==============================
Figure                                    Run 025, 941 / 800 ps           Run 026, 941 / 800 ps
========================================  ==============================  ==============================
Placed cells, slice and top               16,129, 13,701                  16,057, 13,510
  slice hold cells, repair buffers        198, 1,025                      296, 1,042
  top hold cells, repair buffers          178, 1,572                      48, 1,510
Routed and placed slice utilisation       51.7%, 49.3%                    51.4%, 49.3%
Setup at SS, slice                        +191.1 / +91.5 ps               +159.8 / +81.8 ps
Setup at SS, top                          +163.0 / +85.0 ps               +107.9 / +29.9 ps
Setup at SS, ECO slice                    +191.1 / +56.6 ps               +149.1 / +47.1 ps
Setup at SS, ECO top                      +163.2 / +85.2 ps               +99.0 / +21.0 ps
Hold, slices and tops (FF)                +6.2, +3.7 ps                   +9.1, +7.5 ps
Admit loop, base and ECO                  +280.5, +197.6 / +139.5,        +262.3, +188.1 / +121.3,
                                          +56.6 ps                        +47.1 ps
Flat setup at SS, base and ECO, 800 ps    +65.0, +44.5 ps                 +59.9, +38.0 ps
Flat hold at FF                           +7.7 ps                         +9.2 ps
Insertion window at SS, skew              498.7 to 584.6 ps, 85.8 ps      514.2 to 585.6 ps, 71.4 ps
IR drop, slice and top                    0.57%, 1.65% / 0.67%, 1.94%     0.47%, 1.66% / 0.56%, 1.95%
Power, slice                              45.569 / 53.452 mW              45.889 / 53.829 mW
  clock tree                              1.417 / 1.665                   1.716 / 2.017
Power, top with slices                    222.255 / 260.715 mW            223.125 / 261.738 mW
ECO spares taken, slice                   32                              39 (27 gates, the flop, 11
                                                                          buffers)
ECO cells added, moved, removed, resized  0, 0, 0, 0                      0, 0, 0, 0
Layers that differ between revisions      M2 to M6, V1 to V5              M2 to M6, V1 to V5
========================================  ==============================  ==============================

The top's worst path at 800 ps is now a request's valid into its slice
(``req3_valid`` into ``u_slice3``, +29.9 ps), since the slice's handshake
is the AND of valid, the ready flop and the synchronised reset, which
feeds the ready flop's next state. The slice's own input path reads
+81.8 ps at 800 ps.

5 Release run
=============

Run 027 is ``make signoff`` with ``SIGNOFF_FLAGS=--release`` on a clean
clone of commit 38dbc4e beside the locked limits, with an empty ``build/``
and an empty ``HOME``, alone on the machine. Its layouts are byte for byte
those of run 026, and it took 7,183 s with its own checks. Every own
check passed in it, each bad input failing as it must, and ``make handoff``
then ran in the same clone (23 s).
The testbench's summed time was over 40 s in three of the sign-offs (52 s
in ``mrr_slice``, 43 s in ``mrr_slice_eco`` and 52 s in ``mrr_top_eco``)::

   SIGNOFF PASS mrr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mrr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mrr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mrr_slice_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrr_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mrr_slice_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mrr_top_fast_eco: 31 passed; not applicable: antenna, rebuilt, faults

The record check compared each configuration's figures with
``runs/signoff.csv`` as run 026 recorded it, and passed.

6 What was not met or not run
=============================

- Three own checks failed in run 026 itself. They, and the whole own-check
  list, passed on its layouts only after commit 2906452, in a second run of
  ``make own-checks`` in the same clone, not in one ``make signoff``.
- The testbench's summed time was over 40 s in two of the eight
  sign-offs of run 026 (45 s and 46 s) and in three of run 027 (43 s to
  52 s), though run 027 ran alone.
- The patched top keeps +21.0 ps of setup at 800 ps, the thinnest margin of
  the eight configurations.
- The slice's hold cells rose from 198 to 296, about 30 of them beside
  part of the request register in the middle of the column.

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of commit
f5b1110 in 1,113 s.
