..
   ============================================================================
   030-held-acknowledge.rst
   Layouts of the register port that acknowledges only a live request
   ============================================================================

=================================================
Run 030: the register port's acknowledge at rst_n
=================================================

The testbench's test ``resets`` now holds a ``RANGE_BASE`` write or a master
table read across ``rst_n``, lowers ``reg_req`` on the first or second
``reg_clk`` edge after the release, waits for ``reg_ack`` at 0 and reads
``ID``. On the RTL of commit 48e7dd6 the top's bench at 941 ps failed::

   fail run/test=resets: BENCH FAIL resets: reg_ack rose without reg_req (time 9364.837 ns, cycle 9941)

The core performs the held access again after the release, and its
acknowledge reached ``reg_ack`` three ``reg_clk`` edges later, after the
master had ended its handshake. Commit b359531 keeps two samples of
``reg_req`` on ``reg_clk`` and raises ``reg_ack`` (and captures
``reg_rdata``) only on an edge that samples ``reg_req`` at 1 after two edges
that did. The core drops a stale acknowledge within three ``clk`` cycles of
``reg_req`` falling, so the synchroniser is clear of it from the second edge
after ``reg_req`` is sampled at 0. With it the top's bench passes 12 of 12
items at 941 and 800 ps and the patched top's 15 of 15.

A scratch copy of the testbench (not kept in the tree) drove the register
port 2.4 ns after each edge instead of 1.25 ns and started the ID read on
the edge after it saw ``reg_ack`` at 0, one edge earlier than the interface
allows. Its ``resets`` passed on the mended RTL at 941 and 800 ps with six
seeds, and failed on the RTL of 48e7dd6 ("ID read after an access held
across rst_n gave 0x00000000").

1 Run 030
=========

``make -j 2 signoff SIGNOFF_JOBS=7`` with ``SIGNOFF_FLAGS=--record`` on a
clean clone of commit 7ce3b75, beside the locked limits, with an empty
``build/`` and ``HOME``, two sign-offs side by side. Its layouts are byte for
byte those of the working folder; the slices are those of run 028. It
exited 2 after 8,118 s::

   SIGNOFF PASS mrr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrr_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrr_slice_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mrr_slice_fast_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL mrr_top (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL mrr_top_fast (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL mrr_top_eco (not signed off): 29 passed; failed: crossings; not applicable: antenna, rebuilt, faults, record
   SIGNOFF FAIL mrr_top_fast_eco (not signed off): 29 passed; failed: crossings; not applicable: antenna, rebuilt, faults, record

   fail unlisted/func: 34 crossings with no [[crossing]] entry: reg_req (asynchronous) to u_reg_port.reg_req_history[0] (reg_clk)

The sign-off takes an input named in a crossing as asynchronous to every
domain, so ``reg_req``, which enters ``clk`` through a synchroniser, was
also taken as asynchronous to the register port's own flops
(``reg_req_history[0]``, ``reg_ack``, 32 bits of ``reg_rdata``). It is a
``reg_clk`` input, timed there under the request's one-period bound with
its hold checked. The following commit lists that path with scheme
``other`` and its reason. ``signoff run --only crossings`` of
``mrr_top`` and ``mrr_top_fast`` on run 030's layouts then passed, noting
"listed with a reason, and not verified: other/reg_req, other/rst_n". A
whole ``make signoff`` with the new entry has not been run, so the top is
not signed off at this commit.

Every own check passed in run 030, each bad input failing as it must, and
``make handoff`` ran in the same clone::

   FLAT_TIMING PASS 1.25 GHz slow setup 58.3 ps hold 32.1 ps
   FLAT_TIMING PASS 1.25 GHz fast setup 237.8 ps hold 6.1 ps
   CLOCK_TREE PASS 1.25 GHz slow insertion 507.5 to 585.6 ps skew 78.1 ps
   LEVEL_FIGURES PASS mrr_top final cells 13475 slvt 0.0% channels 9.1 9.1 9.1 um
   SCAN PASS 5 chains, chain0=3906 chain1=3906 chain2=3906 chain3=3906 chain4=3631
   XPROP PASS 9 control outputs known over 168 clk and 29 reg_clk cycles
   FLAT_TIMING PASS 1.25 GHz slow setup 38.0 ps hold 32.1 ps          (ECO)
   ECO_MUTANTS PASS caught 10 of 10

2 Before and after
==================

The following table compares run 030 with run 028 (release 1.6).

========================================  ==============================  ==============================
Figure                                    Run 028, 941 / 800 ps           Run 030, 941 / 800 ps
========================================  ==============================  ==============================
Placed cells, top                         13,532                          13,475
Setup at SS, top                          +109.2 / +31.2 ps               +114.7 / +36.7 ps
Setup at SS, ECO top                      +100.3 / +22.3 ps               +105.8 / +27.8 ps
Hold at FF, top and ECO top               +2.3, +2.2 ps                   +4.3, +4.3 ps
Flat setup at SS, base and ECO, 800 ps    +64.7, +38.0 ps                 +58.3, +38.0 ps
Flat hold at FF                           +5.7 ps                         +6.1 ps
Insertion window at SS, skew              508.3 to 585.6 ps, 77.3 ps      507.5 to 585.6 ps, 78.1 ps
Power, top with slices                    223.069 / 261.640 mW            223.259 / 261.863 mW
========================================  ==============================  ==============================

3 What was not met or not run
=============================

- No single ``make signoff`` has passed all eight configurations at this
  commit: run 030 failed ``crossings`` at the four top configurations, and
  the amended entry was checked only by ``--only crossings``.
- ``runs/signoff.csv`` still holds run 028's figures; run 030's top
  figures were not recorded, since its top sign-offs failed.
- The testbench's summed time was over 40 s in the sign-offs of run 030
  (43 to 60 s).
- The history rule rests on the core dropping a stale acknowledge within
  three ``clk`` cycles of ``reg_req`` falling, less than one ``reg_clk``
  cycle at both grades. The locked testbench drives the port 1.25 ns after
  each edge; the 2.4 ns case was run only in the scratch copy above. A
  mutant that keeps two samples instead of three would likely pass the
  locked testbench for that reason. The mutant check passed in run 030;
  which mutants it drew was not read.

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of commit
7ce3b75 in 1,637 s, beside run 030.
