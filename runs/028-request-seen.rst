..
   ============================================================================
   028-request-seen.rst
   Layouts of the register decode that acts only on a request still seen
   ============================================================================

======================================================
Runs 028 and 029: the register decode mended at rst_n
======================================================

The testbench's test ``resets`` gained a case in which a write that the
master has seen acknowledged is held across ``rst_n``, and ``reg_req`` is
lowered on the first ``reg_clk`` edge after the release while the next
access's lines, a ``RANGE_LIMIT`` write, are presented. Commit 48e7dd6
mends the fault that it found, in the base revision's RTL, so both
revisions carry the mend. The change is confined to the top's register
decode, in the ``clk`` domain. Both revisions of the top were laid out
again from RTL rather than patched on the routed database; the slices'
layouts are byte for byte those of run 026. Run 028 is ``make signoff``
with ``SIGNOFF_FLAGS=--record`` on a clean clone of commit a24d452, beside
the locked limits, with an empty ``build/`` and an empty ``HOME``.

1 The fault
===========

The top's sign-off bench (``signoff run signoff/mrr_top.toml --only
bench``) at 941 ps on the RTL of commit 349df0a with the new testbench::

   FAIL  bench        11 of 12 items passed, 154 s
     fail run/test=resets: BENCH FAIL resets: RANGE_LIMIT 0xbdf07cc5 after rst_n: lines presented with reg_req at 0 were performed (round 0) (time 8955.087 ns, cycle 9506)

The decode latched ``reg_addr``, ``reg_we`` and ``reg_wdata`` in ``IDLE``
two edges after the request synchroniser first sampled ``reg_req``, then
went through ``DECODE`` and ``EXECUTE`` and wrote whatever ``reg_req`` did
meanwhile. After ``rst_n`` the master may already hold its acknowledge and
lower ``reg_req`` at any time, so the lines latched could be the next
access's.

Commit 48e7dd6 ends an access with no effect when the synchronised request
is seen at 0 in ``DECODE``, ``EXECUTE``, ``WAIT_WORD`` or ``FINISH``, and
performs a write in ``FINISH``, on the edge that raises the core's
acknowledge. The request is sampled at every ``clk`` edge and, once it
falls, stays 0 for at least a ``reg_clk`` cycle, so a request seen at 1 on
every edge from the capture to one edge after it was 1 throughout, and the
lines captured were presented with it. The read data is written only with
the acknowledge. The top's bench then passes 12 of 12 items at 941 and
800 ps, and the atomic quiesce revision's top 15 of 15 at both.
``eco/rtl.patch`` applies unchanged with fuzz 0, and ``eco/tb.patch``
applies.

A scratch simulation of the mended top (not kept in the tree) held an
acknowledged ``RANGE_BASE`` write across ``rst_n`` and lowered ``reg_req``
0.2 ns after one ``clk`` edge after the release, in turn each of the third
to eighth edges and the tenth, at 941 ps. With ``reg_req`` last
sampled at 1 on the fifth edge the write was dropped; with it sampled at 1
on the sixth, ``write_pulse`` and the acknowledge rose after the eighth
edge and ``RANGE_BASE`` took the value at the ninth. "FULDA-MRR interface
specification", section 7, states these edges, and now gives ``rst_n`` a
minimum of 4 ``reg_clk`` cycles, so that the acknowledge of an access that
the core finished as the reset took effect reaches ``reg_ack`` before the
release.

2 Layout
========

``make -j 2 signoff-layouts THREADS=4`` rebuilt the top of both revisions
from synthesis in the working folder; run 028's layouts are byte for byte
the same. The flow's own final figures at SS at 800 ps: the top +25.3 ps
setup and +4.7 ps hold with ideal clocks, the patched top +16.3 ps and
+4.5 ps, with 13,532 placed cells in each (13,510 in run 026).

3 Verdicts
==========

Run 028 built every layout and signed off the eight configurations one
after another with 14 jobs::

   SIGNOFF PASS mrr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mrr_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS mrr_slice_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrr_top_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mrr_slice_fast_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrr_top_fast_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The lock check passed in every configuration. ``runs/signoff.csv`` holds the
figures that the run recorded (commit faa6433). The testbench's summed time
was 45 to 61 s, over the sign-off's 40 s in all eight configurations, which
the sign-off notes.

Every own check passed in run 028, each bad input failing as it must, and
the run exited 0 after 10,033 s, part of it beside a CI run and the start
of run 029. ``make handoff`` then ran in the same clone (57 s). Lines of
the own checks::

   SCAN PASS 5 chains, chain0=3906 chain1=3906 chain2=3906 chain3=3906 chain4=3629
   XPROP PASS 9 control outputs known over 168 clk and 29 reg_clk cycles
   FLAT_TIMING PASS 1.0625 GHz slow setup 142.7 ps hold 29.0 ps
   FLAT_TIMING PASS 1.25 GHz slow setup 64.7 ps hold 29.0 ps
   FLAT_TIMING PASS 1.25 GHz fast setup 236.8 ps hold 5.7 ps
   CLOCK_TREE PASS 1.25 GHz slow insertion 508.3 to 585.6 ps skew 77.3 ps
   CLOCK_TREE PASS 1.25 GHz fast insertion 274.3 to 317.1 ps skew 42.9 ps
   LEVEL_FIGURES PASS mrr_slice final cells 16057 slvt 0.0% utilisation 51.4%
   LEVEL_FIGURES PASS mrr_top final cells 13532 slvt 0.0% channels 9.1 9.1 9.1 um
   admit_equiv: prove PASS
   admit_compare: workload PASS, 78907 trace lines identical
   FLAT_TIMING PASS 1.25 GHz slow setup 38.0 ps hold 28.9 ps          (ECO)
   CLOCK_TREE PASS 1.25 GHz slow insertion 508.3 to 585.8 ps skew 77.5 ps   (ECO)
   ECO_MUTANTS PASS caught 10 of 10
   eco_equiv: prove PASS
   FROZEN PASS build/mrr_top_eco/final.def equals build/mrr_top/final.def
   LAYERS PASS mrr_slice: 0 cell layers differ, 10 routing layers differ, cells and placements equal
   LAYERS PASS mrr_top: 0 cell layers differ, 10 routing layers differ, cells and placements equal
   XOR PASS 39 layers, 10 differ, 369.0 s
   CONFIG_GRADES PASS 8 configurations

``make admit-loop`` on the four slice sign-offs of run 028 gives the
figures of run 026, since the slices did not change::

   ADMIT_LOOP mrr_slice worst 262.3 ps, u_admit.read_ptr[0]$_DFF_P_/QN -> u_admit.credits[4]$_DFF_P_/D
   ADMIT_LOOP mrr_slice_eco worst 188.1 ps, u_admit.g_entry[2].entry_q[20]$_DFF_P_/QN -> u_admit.credits[4]$_DFF_P_/D
   ADMIT_LOOP mrr_slice_fast worst 121.3 ps, u_admit.read_ptr[0]$_DFF_P_/QN -> u_admit.credits[4]$_DFF_P_/D
   ADMIT_LOOP mrr_slice_fast_eco worst 47.1 ps, u_admit.g_entry[2].entry_q[20]$_DFF_P_/QN -> u_admit.credits[4]$_DFF_P_/D

4 Before and after
==================

The following table compares run 028 with run 026 (release 1.5). Slice
figures other than power are those of run 026, since its layouts did not
change; its power moved with the testbench's workload. The top's hold
cells and repair buffers of run 028 are the classes of ``make
power-classes`` on its sign-off, which counts the slice's as run 026's
``make cell-classes`` did (296 and 1,042).

========================================  ==============================  ==============================
Figure                                    Run 026, 941 / 800 ps           Run 028, 941 / 800 ps
========================================  ==============================  ==============================
Placed cells, top                         13,510                          13,532
Setup at SS, top                          +107.9 / +29.9 ps               +109.2 / +31.2 ps
Setup at SS, ECO top                      +99.0 / +21.0 ps                +100.3 / +22.3 ps
Hold at FF, top and ECO top               +7.5, +7.5 ps                   +2.3, +2.2 ps
Scan shift setup at SS, top               +521.2 / +380.2 ps              +575.4 / +434.4 ps
Flat setup at SS, base and ECO, 800 ps    +59.9, +38.0 ps                 +64.7, +38.0 ps
Flat hold at FF                           +9.2 ps                         +5.7 ps
Insertion window at SS, skew              514.2 to 585.6 ps, 71.4 ps      508.3 to 585.6 ps, 77.3 ps
IR drop, top                              1.66% / 1.95%                   1.66% / 1.95%
Power, slice                              45.889 / 53.829 mW              45.882 / 53.812 mW
Power, top with slices                    223.125 / 261.738 mW            223.069 / 261.640 mW
Coverage, top, lines and branches         99.4%, 98.7%                    99.4%, 98.4%
Top hold cells, repair buffers            48, 1,510                       129, 1,555
========================================  ==============================  ==============================

The top's worst hold path at FF is now an input port into its slice
(``req1_tag[8]`` into ``u_slice1``, +2.3 ps), against the port's input
budget; the same port paths read +7.5 ps in run 026. Flat timing, which
times the slice's own register behind the pin, reads +5.7 ps of hold.

5 Release run
=============

Run 029 is ``make signoff`` with ``SIGNOFF_FLAGS=--release`` on a clean
clone of commit faa6433, which holds the figures that run 028 recorded,
beside the locked limits, with an empty ``build/`` and an empty ``HOME``.
It started while run 028's own checks ran, and ran alone after them. Its
layouts are byte for byte those of run 028. It exited 0 after 9,074 s with its own checks. Every own
check passed in it, each bad input failing as it must, and ``make
handoff`` then ran in the same clone (29 s).
The testbench's summed time was over 40 s in four of the sign-offs (67 s
in ``mrr_slice``, 42 s in ``mrr_slice_eco``, 60 s in ``mrr_top`` and 54 s
in ``mrr_top_eco``)::

   SIGNOFF PASS mrr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mrr_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mrr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mrr_slice_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mrr_top_fast: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS mrr_slice_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mrr_top_fast_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lock check passed in every configuration, and the record check
compared each configuration's figures with ``runs/signoff.csv`` as run 028
recorded it, and passed.

6 What was not met or not run
=============================

- The testbench's summed time was over 40 s in all eight sign-offs of run
  028 (45 to 61 s) and in four of run 029 (42 to 67 s). The locked testbench's new case adds 24 rounds of
  ``rst_n`` with register accesses to ``resets``.
- The locked testbench applies ``rst_n`` for 16 ``clk`` cycles, 15.1 ns at
  941 ps and 12.8 ns at 800 ps, which is now below the interface's minimum
  of 4 ``reg_clk`` cycles (20 ns). The design passes there, but the bench
  does not apply ``rst_n`` at exactly the stated minimum.
- The top's hold at FF is +2.3 ps (+2.2 ps patched), on input ports into
  the slices, the thinnest hold margin of the eight configurations.
- The patched top keeps +22.3 ps of setup at 800 ps.
- The register decode's abort in ``WAIT_WORD`` is reached by no test: no
  test lowers ``reg_req`` during a table or log read started after
  ``rst_n``.

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of commit
a24d452 in 1,272 s.
