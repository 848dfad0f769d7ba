..
   ============================================================================
   023-release-1-4.rst
   The 1.25 GHz speed grade of release 1.4
   ============================================================================

=====================================================
Runs 023 to 025: release 1.4, two grades, one layout
=====================================================

Release 1.4 adds a 1.25 GHz speed grade. Both grades come from one mask
set, so each revision's layout is closed at 800 ps and signed off against
both grades' limits. The RTL stays frozen at a5f17a5, and ``eco/rtl.patch``,
``eco/tb.patch``, the testbench and the model are unchanged. The 1.0625 GHz
grade keeps every limit and target. The specification, section 13, gives
the plan, and the design review's findings R7-1 to R7-6 its review.

Run 023 signed off release 1.3's layouts (run 021) with ``--only timing``
against the four new configurations. Run 024 is the closure, five builds of
every layout in one working folder, each judged by the flow's reports, the
sign-off's timing alone (``--only timing``) and the project's flat clock and
timing checks. Run 025 is ``make signoff`` with ``SIGNOFF_FLAGS=--record``
on a clean clone of commit 0e632b0 with an empty ``build/`` and an empty
``HOME``, which recorded ``runs/signoff.csv``.

1 Trial timing
==============

Run 023 ran the four configurations of the 1.25 GHz grade side by side with
three jobs each. The following table gives the setup endpoints under
+20 ps at SS in func mode by class (``scripts/endpoint_classes.tcl`` on
each run's own timing session).

==================  ====================  =========  ===========  ===============================================
Configuration       Class                 Endpoints  Worst        Worst path
==================  ====================  =========  ===========  ===============================================
``mrr_slice_fast``  Other (upper search)  4          +12.3 ps     ``u_admit.adm_page[6]`` to ``u_upper.second_pass_q[7][6]``
``mrr_slice_fast``  All other classes     0
``..._fast_eco``    Admit loop            1          -38.6 ps     ``spare_flop_10/QN`` to ``u_admit.credits[4]``
``..._fast_eco``    Update bus            4          -9.7 ps      ``u_update.data[1]`` to ``u_admit.range_flag[2]``
``..._fast_eco``    Other (upper search)  4          +12.2 ps     as in the base slice
``mrr_top_fast``    None                  0          +29.9 ps     ``u_denial_log.turn[0]`` to ``write_data[5]``
==================  ====================  =========  ===========  ===============================================

Hold read as at 1.0625 GHz: +11.2 ps in the slice, +10.8 ps in the patched
slice and +6.6 ps at the top (FF). Both tops failed one slack item, the
minimum period of each slice's timing view::

   fail min_period/func/SS: -0.032661 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss
   fail min_period/func/SS: -0.08574 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss   (ECO)

A view's minimum period is the period less the slice flow's own worst slack
when the view was written, 941 - 108.3 = 832.7 ps and 941 - 55.3 =
885.7 ps. The flow's timer reads about 5% more delay than the sign-off's on
the same path, so a slice must close at 800 ps in the flow's own figures,
not only at sign-off (finding R7-1). The first configuration of the slice
also failed its ``sdc`` check: its file of 1.25 GHz port budgets left out
the log's 400 ps, so the 1.0625 GHz entry bound ``log_data`` (0.4705 ns
wanted, 0.4 given). The entry was moved into the grade's file.

2 Closure
=========

Every build below is the whole flow of both levels and both revisions from
synthesis (about 2.5 minutes at four threads). The following table gives
what each build changed and what it gave. Flow figures are the flow's own
final setup slack at SS at 800 ps, and sign-off figures the sign-off's
timing alone at 800 ps.

==  ===================================================  ==================  ==================  ==========================
#   Change                                               Flow, slice / ECO   Sign-off at 800 ps  Result
                                                         / top
==  ===================================================  ==================  ==================  ==========================
a   SDC of the 1.25 GHz grade through synthesis and      +65.6 / -7.8 /      slice +103.7, ECO   ECO top fails the slices'
    layout, spares as in release 1.3                     +74.3 ps            +30.9, top +89.2    minimum period (807.8 ps);
                                                                             ps; top hold +0.7   routed slice 52.5%
b   Spare flop ``SDFHx3`` LVT                            +55.2 / -42.7 /     not run             routed slice 53.3%, over
                                                         +49.6 ps                                the band
c   Third dense group of spares at the entries'          +55.6 / +17.4 /     slice +91.5, ECO    1,080 clock pins after
    operation bits; growth setting 1.13                  +34.9 ps            +56.6, top +67.1    590 ps (507.2 to
                                                                             ps                  596.7 ps)
d   Top's slice pin aim 340 to 328 ps                    top +33.9 ps        not run             177 pins after 590 ps
                                                                                                 (499.3 to 592.2 ps)
e   Slice pin aim 322 ps                                 top +51.8 ps        top +85.0 ps, hold  498.7 to 584.6 ps, skew
                                                                             +3.7 ps             85.8 ps; closed
==  ===================================================  ==================  ==================  ==========================

In build a, the flow closed the slice with ample margin, but the patched
slice's flow read -7.8 ps on the admit loop, where the sign-off read
+30.9 ps, and the fast patched top failed the minimum period of its slices'
view. The loop started at the spare flop, an ``SDFHx1`` RVT that took
120 ps to drive its three loads.

Build b made the spare flop an ``SDFHx3`` LVT, which cut its clock to
output to 83 ps. The base layout moved with it, and the patch's worst path
then ran through a spare ``NAND2x1`` that drove a 100 um run of 20 fF with a
slew of 263 ps (117 ps), since no free spare buffer lay within 10 um of it::

   spare_flop_10/QN (SDFHx3_L)      83.0 ps    2.7 fF
   spare_bufx4_44/Y                 53.3 ps   18.7 fF
   spare_invx2_28/Y                 46.9 ps
   spare_nand2x1_38/Y              117.3 ps   20.0 fF, 263 ps slew
   ...                                         u_admit.credits[4]/D, -42.7 ps (flow)

Its cause is the one that release 1.3 left open: the patch's terms read the
queue entries' operation bits (``entry_q[20]`` and ``entry_q[21]`` of each
entry), which stand at the slice's south edge, 100 um from the decision.
Build c adds a third dense group of spares at the mean place of those bits,
found by query from the rectified patch, so that each term and a buffer for
the long run start beside them. The flow then read +17.4 ps on the patched
slice and the sign-off +56.6 ps. The same build raised the slice's growth
setting from 1.10 to 1.13, since repair at 800 ps had grown the routed cells
to 1.12 of the synthesised area and build b's slice had routed at 53.3%.

Closed at 800 ps, a slice's SRAMs and flops lie 217 to 284 ps behind its
clock pin, about 20 ps more than in release 1.3, so build c put 1,080 clock
pins after 590 ps. Builds d and e moved the top's aim for the slice clock
pins from 340 to 328 and then 322 ps, and build e places every clock pin
within 498.7 to 584.6 ps at SS with 85.8 ps of skew. The feed points of the
IR runs were written again for the new outline (``make feeds``), since the
top's M7 pitch follows the slice pitch (10.368 um to 93.312 um).

The layouts of build e are those of run 025. Build e's sign-off timing
alone gave, at 1.0625 and 1.25 GHz: slice +191.1 and +91.5 ps, patched slice
+191.1 and +56.6 ps, top +163.0 and +85.0 ps; hold +6.2 ps in both slices
and +3.7 ps at the top (FF). Flat timing at 800 ps read +65.0 ps (base)
and +44.5 ps (patched) at SS and +7.7 ps of hold at FF.

3 Verdicts
==========

Run 025 began as ``make signoff`` with ``SIGNOFF_FLAGS=--record`` on a clean
clone of commit 0e632b0, with an empty ``build/`` and an empty ``HOME``. It
built every layout and signed off the four 1.0625 GHz configurations, one
after another with 14 jobs. The first sign-off of ``mrr_slice_fast``, run
beside it from a second clone on a copy of the same layouts with 7 jobs,
failed its power check, since the workload ran at 0.942 ns where the fast
grade signs off 0.8 ns, and could not run its IR check::

   FAIL  power        2 of 3 items passed
     fail period/clk: the workload test=workload runs clk at 0.942 ns, and the mode func signs it off at 0.8 ns
   ERROR ir           0 of 1 items passed

Commit 2a5be6b runs the fast grade's workload at 0.8 ns (``+period_ns=0.8``).
The first run's ``make signoff`` was stopped after ``mrr_top_eco``, and its
own checks were run in its clone with ``make own-checks``. The four 1.25 GHz
configurations were signed off from a third clean clone of 2a5be6b on a
copy of the same layouts, one after another with 7 jobs, beside the first.
The layouts of both clones are byte for byte those of build e of run 024.

Two earlier starts of the recording run were stopped. The first, on commit
4cd4deb, was stopped when the IR runs' feed points were found to belong to
release 1.3's outline (commit 42a7acf rewrote them), and the second, on
42a7acf, when the flat clock check of build c found clock pins after
590 ps (builds d and e followed). Both were stopped by their top commands,
but their sign-off processes ran on for about an hour beside run 025, which
slowed its first two sign-offs, until they were found and stopped too.

::

   SIGNOFF PASS mrr_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mrr_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrr_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS mrr_slice_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrr_top_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mrr_slice_fast_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrr_top_fast_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The lock check was not applicable in the clones, which stand away from the
locked limits; ``signoff lock`` passes in the working copy. The patched
slice's frozen check reads every keep with 0 changes, and its goals read 0
cells added, removed, moved and resized at both grades.

The own checks (``make own-checks`` at 0e632b0) gave the following lines,
the base revision's first. They took 1,333 s. Every bad input failed as it
must. The one miss was ``check-eco-frozen-list``, which read the atomic
quiesce slice's ``[frozen]`` table from ``signoff/mrr_slice_eco.toml``,
where the split configurations no longer keep it. Commit e8c0e3a reads it
from ``signoff/mrr_slice.eco.toml``, and the check then passed on the same
layouts (``FROZEN LIST PASS 0 names in signoff/mrr_slice.eco.toml match
build/mrr_slice_eco/reports/frozen_except.txt``).

::

   FLOORPLAN PASS                                     (slice, top)
   SCAN PASS 5 chains, chain0=3906 chain1=3906 chain2=3906 chain3=3906 chain4=3629
   XPROP PASS 9 control outputs known over 168 clk and 29 reg_clk cycles
   FLAT_TIMING PASS 1.0625 GHz slow setup 143.0 ps hold 30.5 ps
   FLAT_TIMING PASS 1.0625 GHz fast setup 311.1 ps hold 7.7 ps
   FLAT_TIMING PASS 1.25 GHz slow setup 65.0 ps hold 30.5 ps
   FLAT_TIMING PASS 1.25 GHz fast setup 233.1 ps hold 7.7 ps
   CLOCK_TREE PASS 1.25 GHz slow insertion 498.7 to 584.6 ps skew 85.8 ps
   CLOCK_TREE PASS 1.25 GHz fast insertion 269.0 to 319.8 ps skew 50.8 ps
   LEVEL_FIGURES PASS mrr_slice final cells 16129 slvt 0.0% utilisation 51.7%
   LEVEL_FIGURES PASS mrr_top final cells 13701 slvt 0.0% channels 9.2 9.2 9.2 um
   FLAT_TIMING PASS 1.25 GHz slow setup 44.5 ps hold 30.3 ps          (ECO)
   FLAT_TIMING PASS 1.25 GHz fast setup 233.1 ps hold 7.7 ps          (ECO)
   CLOCK_TREE PASS 1.25 GHz slow insertion 498.9 to 585.0 ps skew 86.1 ps   (ECO)
   ECO_MUTANTS PASS caught 10 of 10
   FROZEN PASS build/mrr_top_eco/final.def equals build/mrr_top/final.def
   OWN CHECK FAIL check-eco-frozen-list
   Verdict: EQUIVALENT (exit 0)                       (make slice-eco-equiv)
   LAYERS PASS mrr_slice: 0 cell layers differ, 10 routing layers differ, cells and placements equal
   LAYERS PASS mrr_top: 0 cell layers differ, 10 routing layers differ, cells and placements equal
   CONFIG_GRADES PASS 8 configurations

``make admit-loop``'s script on the four slice sign-offs::

   ADMIT_LOOP mrr_slice worst 280.5 ps, u_admit.read_ptr[0]$_DFF_P_/QN -> u_admit.count[2]$_DFF_P_/D
   ADMIT_LOOP mrr_slice_eco worst 197.6 ps, spare_flop_10/QN -> u_admit.count[2]$_DFF_P_/D
   ADMIT_LOOP mrr_slice_fast worst 139.5 ps, u_admit.read_ptr[0]$_DFF_P_/QN -> u_admit.count[2]$_DFF_P_/D
   ADMIT_LOOP mrr_slice_fast_eco worst 56.6 ps, spare_flop_10/QN -> u_admit.count[2]$_DFF_P_/D

``make eco-xor`` on the two top GDS files of these layouts, and its bad
input, each run once::

   XOR PASS 39 layers, 10 differ, 1350.1 s     (M2 to M6 and V1 to V5; at low priority beside the sign-off runs)
   XOR FAIL 33 layers, 16 differ, 144.4 s      (eco-xor-bad: one inverter of the base slice moved)
   XOR FAIL 33 layers, 0 differ, 45.7 s        (eco-xor-bad: the base slice against itself)

4 Before and after
==================

The following table compares run 025 with runs 020 and 021 (release 1.3,
1.0625 GHz only). Power is the sign-off's, at TT on its workload, split by
``make power-classes``. The window and skew come from
``make check-clock-tree``, flat over the die at SS without derates, and are
the same at both grades. TNS is 0 in every configuration, since no endpoint
has negative slack.

========================================  ==============================  ==============================  ========================
Figure                                    Runs 020, 021                   Run 025, 941 ps                 Run 025, 800 ps
========================================  ==============================  ==============================  ========================
Placed cells, slice                       16,871                          16,129                          same
  spares, hold cells, repair buffers      291, 262, 1,205                 291, 198, 1,025                 same
Placed cells, top                         13,506                          13,701                          same
  spares, hold cells, repair buffers      125, 104, 1,552                 125, 178, 1,572                 same
SLVT share, slice and top                 0%, 0%                          0%, 0%                          same
Cell area, slice and top                  2,729.4, 2,400.5 um2            2,724.1, 2,407.9 um2            same
Slice outline, die                        83.6 x 139.6, 365.0 x 199.8 um  84.1 x 139.6, 367.3 x 199.8 um  same
Routed and placed slice utilisation       52.4%, 50.6%                    51.7%, 49.3%                    same
Setup at SS, slice and top                +153.3, +127.3 ps               +191.1, +163.0 ps               +91.5, +85.0 ps
Hold, slice and top (FF)                  +11.2, +6.6 ps                  +6.2, +3.7 ps                   +6.2, +3.7 ps
Setup at SS, ECO slice and top            +102.4, +125.8 ps               +191.1, +163.2 ps               +56.6, +85.2 ps
Hold, ECO slice and top (FF)              +10.8, +6.6 ps                  +6.2, +3.5 ps                   +6.2, +3.5 ps
TNS, every configuration                  0 ps                            0 ps                            0 ps
Admit loop, base and ECO                  +186.4, +102.4 ps               +280.5, +197.6 ps               +139.5, +56.6 ps
Flat setup at SS, base and ECO            +135.6, +85.9 ps                +143.0, +143.0 ps               +65.0, +44.5 ps
Insertion window at SS, base              497.4 to 582.5 ps               498.7 to 584.6 ps               same
Skew at SS, base and ECO                  85.0, 85.2 ps                   85.8, 86.1 ps                   same
IR drop, slice and top                    0.44%, 1.65%                    0.57%, 1.65%                    0.67%, 1.94%
IR drop, ECO slice and top                0.44%, 1.65%                    0.57%, 1.65%                    0.67%, 1.94%
Power, slice                              45.510 mW                       45.569 mW                       53.452 mW
  clock tree                              1.351                           1.417                           1.665
  registers                               1.825                           1.826                           2.141
  SRAMs                                   41.965                          41.964                          49.246
  synthesised logic                       0.222                           0.227                           0.251
  hold cells, repair buffers              0.003, 0.113                    0.002, 0.101                    0.002, 0.111
  spares                                  0.016                           0.016                           0.019
Power, top with slices                    221.772 mW                      222.255 mW                      260.715 mW
  own cells (without slices)              39.731                          39.979                          46.906
ECO cells added, moved, removed, resized  0, 0, 0, 0                      0, 0, 0, 0                      0, 0, 0, 0
ECO spares taken, slice                   33                              32                              same
Layers that differ between revisions      M2 to M6, V1 to V5              M2 to M6, V1 to V5              same
Testbench runs, slice and top             40.0, 34.9 s                    52.4, 44.2 s                    46.4, 49.7 s
Testbench runs, ECO slice and top         46.6, 55.7 s                    52.5, 53.7 s                    55.5, 53.2 s
========================================  ==============================  ==============================  ========================

5 What was not met
==================

- No single ``make signoff`` gave all eight verdicts. Run 025 signed off
  the two grades from two clones on the same layouts, since the fast
  grade's first sign-off failed on the workload's period, and its own
  checks ran in the first clone after its fourth verdict. The release run,
  one ``make signoff --release`` from a clean clone of the release commit,
  is the next piece of work.
- The testbench's summed time was over 40 s in all of the eight
  sign-offs (44.2 to 55.5 s), each of which ran beside another sign-off.
- Hold at the top is +3.7 ps at FF (+3.5 ps in the patched top) against
  +6.6 ps in release 1.3, on the requests' path from the top's ports into
  the slices' pins. It is positive at every corner in both modes, and flat
  timing reads +7.7 ps.
- The review of the grade plan (R7-1 to R7-6) was held while the layouts
  of run 024 were built, so the plan that it read already held their
  fixes.
- No delay-cell spare and no spare flop on ``reg_clk`` (design review,
  findings R6-4 and R6-5), as in release 1.3.
