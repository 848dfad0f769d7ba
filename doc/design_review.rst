..
   ============================================================================
   design_review.rst
   Findings of the plan review and their tests
   ============================================================================

=======================================
FULDA-MRR design review
=======================================

The plan of FULDA-MRR was reviewed before design work by working concrete
cases through it, in ordinary operation, at its limits, on errors and mode
changes, and against its budgets. Each finding below was shown by a failing
case and changed the plan. The findings R2-1 to R2-3 come from a second
reading of the plan, and R3-1 to R3-6 from a review of the signed-off
layouts and their tests before the ECO. The findings E-1 to E-3 come from the
same review of the atomic quiesce change, R4-1 and R4-2 from the
sign-off of release 1.1, and R5-1 to R5-4 from the trial layouts of release
1.2, which changed the clock plan and the port budgets. R6-1 to R6-10 come
from a review of the spare plan and the metal-only method of release 1.3,
held on the specification and the plan alone. R7-1 to R7-6 come from a
review of the speed-grade plan of release 1.4 (specification, section 13),
held in the same way on the specification and the plan alone. It was held
after the trial timing of run 023 and while the layouts of run 024 were
built, so the plan that it read already held the fixes of those layouts.

1 Findings
==========

The following table gives each finding, its severity, the fix and the test or
run that covers it. A test named by its plusargs is a run of the top-level
testbench.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 32 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Slot 0 had no stored base. With slot 0 holding pages 0x10 to 0x1F, a
       read of page 0x3 selected slot 0, passed its checks and was granted.
     - High
     - Slot 0's base is a flop key compared in K1, and a page below it
       selects no slot.
     - ``+test=updates``, a full table whose slot 0 starts above page 0, with
       lookups below, at and above its base.
   * - DR-2
     - At ``FANOUT`` 7 (784 slots) a batch writing slot 800 was accepted and
       the slot was never found.
     - Medium
     - The engine rejects a slot at or above 16 x ``FANOUT^2``, and the
       capacity is readable in ``CAPACITY``.
     - ``+test=rejects`` checks that bit 10 of a staged slot is dropped. At
       ``FANOUT`` 8 the capacity is 1,024 and no 10-bit slot reaches it, so
       the reject itself cannot occur in this build and is not tested.
       Coverage excludes that branch with this reason.
   * - DR-3
     - The kit's model of ``fakeram_256x64`` ORs a write into the old word, so
       a limit rewritten from 0x1FF to 0x100 read back 0x1FF and a valid bit
       never cleared. ``fakeram7_64x256`` has no model, and an unknown address
       with the enable high turned a whole array unknown.
     - High
     - Own models of both macros, in which a write replaces the word, used at
       both levels. A chip enable is raised only by a valid stage.
     - ``+test=updates``, records rewritten and deleted and read back by
       lookups. The four-state run after reset, with lookups before the table
       is loaded.
   * - DR-4
     - With one range flag for each queue entry, an entry written in the
       cycle a range arrived took its flag from the old range. It was
       admitted after the range, missed the drain and could read a new key
       with an old record. A flag behind the queue's write-only clock gate
       missed the range load in the same way.
     - High
     - Every flag is loaded when a range arrives, an entry written in that
       cycle takes its flag from the arriving range, and the flags are not
       behind the queue's clock gate. The sustained workload carries updates.
     - ``+test=workload`` on the plain and the restructured RTL, responses
       compared cycle for cycle, with ranges arriving with 0 to 4 entries
       waiting, in a queue-write cycle and in an admission cycle
       (``make admit-compare``, identical traces). A k-induction proof from
       reset (``make admit-equiv``) and run 003. ``+test=updates`` also
       changes the range from batch to batch while queues wait, which
       catches a range load stuck at 0.
   * - DR-5
     - The pipeline offsets were fixed in the top. A stage added between N3
       and R4 moved the bubble a cycle later while the record write kept its
       offset, so a write met a lookup read on one bank and the drain ended a
       cycle early.
     - Medium
     - Every offset comes from one package shared by the slice and the top,
       and each SRAM wrapper asserts that a write never meets a lookup read.
     - The wrapper assertion, live in every run, with ``+test=workload``
       carrying updates under full traffic.
   * - DR-6
     - A 64-bit word read through the 32-bit port came back torn. A log entry
       was overwritten between its two halves, and a master record was
       rewritten by a commit between them.
     - Medium
     - A low-half read latches the whole word and the high half is read from
       the latch. The log's write pointer and overwrite count are readable.
     - ``+test=regport``, master-table reads during a commit. ``+test=log``,
       log reads while the writer wraps.
   * - DR-7
     - Staging stayed writable during a batch. A write for the next batch
       replaced an entry of the running batch that was never range-checked,
       and the entry was written while lookups to its pages went on, granting
       a page to another tenant.
     - High
     - From the commit until done, staging writes, range writes and a second
       commit are refused and flagged in ``STATUS``.
     - ``+test=regport``, a staging write, a range write and a second commit
       in each step of a batch.
   * - DR-8
     - The atomic quiesce bit could change during a batch. An atomic admitted
       earlier passed while the writes went on, and clearing the bit released
       held atomics during the update.
     - Medium
     - The engine sends the control command only between batches, so a
       change takes effect from the next batch.
     - ``+test=regport``, the control register written in each step of a
       batch, in the base revision. The revision with the atomic quiesce
       change is not built yet.
   * - DR-9
     - A register-port reset during a log read that waited without bound for
       the SRAM let the old read acknowledge the next access, a write, which
       was never performed.
     - Medium
     - Register reads take priority on the shared SRAMs, so every access has
       a fixed longest time. An access whose synchronised request falls first
       is dropped without an acknowledge, and each reset's minimum length is
       derived from these times.
     - ``+test=resets``, ``reg_rst_n`` in each cycle of a transfer, then an
       access on the first ``reg_clk`` edge that the interface allows after
       it.
   * - DR-10
     - One tree balanced the slice clock pins with the top's own flops at
       about 200 ps and left about 390 ps inside each slice. The die's skew
       was about 390 ps, and a response leaving a slice at 590 ps missed the
       top's output budget.
     - High
     - The top's own flops and SRAMs are delayed to the slices' internal
       latency, so that every flop and SRAM lies within 490 to 590 ps at the
       slow corner, and the slice's port budgets include that offset.
     - ``make check-clock-tree`` and ``make check-flat-timing`` on the routed
       levels of run 006: every flop and SRAM within 493.9 to 585.4 ps at
       the slow corner, skew 91.5 ps (SS), 41.5 ps (FF) and 59.1 ps (TT).
   * - DR-11
     - The clock's climb from the south pin to the north strip and back to a
       slice's south-edge registers took about 490 um of wire and about
       630 ps, over the 590 ps cap.
     - Medium
     - A south strip of about 8 um carries the trunk to each slice's clock pin
       at the middle of its south edge, and a delayed branch goes north to the
       top's own sinks.
     - ``make check-clock-tree`` on the routed levels of run 006, as for
       DR-10.
   * - DR-12
     - A slice sized at 52% from the synthesised area would end near 59% once
       hold cells on its 824 SRAM inputs (about 4 points), taps (about 1) and
       the tree and repair (about 2) are added.
     - Medium
     - The 52% binds the routed slice, and the outline is set from the
       synthesised area times the growth measured at the first placement and
       tree. The sign-off figure, which counts macros, is reported beside it.
     - ``make check-figures`` on the routed slice: 51.7% in run 005, with
       the outline set from a measured growth of 1.25.
   * - DR-13
     - The SRAM address pins took the K2 and N3 results directly. About five
       hold buffers on each of those nets cost about 150 ps at the slow
       corner, and K2 and N3 then missed the period by 55 to 115 ps.
     - High
     - Every SRAM input is driven from a flop with only the update multiplexer
       between, and all second-level keys are compared in K1, so K2 only
       selects.
     - Placed timing at the slow corner after hold repair, with the worst
       paths into and out of each SRAM in the run record.
   * - DR-14
     - The cell limits were stated on the placed count, while sign-off holds
       the synthesised netlist to 1.5 times the limit. ``FANOUT`` 6 or 7 holds
       576 or 784 apertures, short of 1,024.
     - Medium
     - Both measures are stated. The limit stays at twice the estimate (50,000
       a slice, 28,000 in the top), and the placed count is tracked against
       the estimate by an own script. ``FANOUT`` is unchanged, since 6 to 8 is
       accepted with the capacity that follows, and DR-2 enforces it.
     - Cell count of each level at the first synthesis and at every placed
       run, in the run table.
   * - R2-1
     - A register read of the master table, which takes priority over the
       engine, could delay an update's master-table write after the slot
       reserve had been sent, and push the slice's record write out of its
       reserved SRAM slot.
     - High
     - Each entry's master-table write completes before that entry's first
       slot reserve, and nothing stalls the slice sequence after it.
     - ``+test=regport``, master-table reads swept across every cycle of a
       batch under full traffic. The wrapper assertion that a write never
       meets a read is live in every run.
   * - R2-2
     - The IR drop along the slice's M6 straps was missed at both levels. The
       slice run held every M6 strap at the supply, and the top solved only
       down to the slice's M6 pins.
     - Medium
     - The slice's IR run is fed only at the planned crossings of the top's M7
       straps with its M6 straps, and the top's M7 straps are placed over
       those points.
     - The slice's sign-off IR run, fed at those points: 0.40% of drop in
       run 005, against the slice's share of 1%.
   * - R2-3
     - Sixteen credits might not sustain one lookup a cycle with a real
       ingress's delay in returning credits.
     - Medium
     - The specification states the longest response-to-credit delay at full
       rate (6 cycles with the present pipeline) and the rate otherwise. The
       sustained workload returns each credit 6 cycles after its response.
     - ``+test=workload``.
   * - R3-1
     - Three faults in the admit queue passed every run: the write-time base
       compare with one bit inverted, an entry's arrival-time compare stuck
       at below, and the hold reading the flag two entries from the head.
       Each let a lookup inside the range read the old record, or held one
       outside it, and no run checked either at the ports.
     - High
     - The interface specification, section 4.2, states the outcomes: a
       lookup inside the range is answered only from the new table, the range
       reaches all slices in the same cycle, and a lookup outside it is
       answered within its bound. A run checks them bit by bit.
     - ``+test=admit``: pages at, next to and one bit away from the range's
       base and limit at every offset around the range's arrival;
       ``make check-bench-bad`` on two wrong admit queues; slice mutants of
       the flag compares and the flag select caught.
   * - R3-2
     - A node SRAM's chip enable stuck at 1, so that it reads in every cycle
       without a write, passed every run.
     - Low
     - None to the design. An extra read changes only the macro's output in
       a cycle that follows no read. Both readers of that output, the third
       level's compares (used only with ``n3_valid``, through the record
       read) and the update's merge (captured only with its pipeline valid),
       use it only in the cycle after a read of their own, when both versions
       hold the same word, since a write never meets a read.
     - This argument, checked against the RTL of the node SRAM wrapper, the
       slice's N3 stage and the update port; the wrappers' assertion that a
       write never meets a read, live in every run.
   * - R3-3
     - The exact check of the cycle in which ``req<i>_ready`` rises after
       ``rst_n`` never ran in the simulator of the sign-off bench, which read
       the time stamps in whole nanoseconds, so a slice whose reset
       synchroniser passed ``rst_n`` straight through passed. The first
       register access after ``reg_rst_n`` started one edge before the first
       that the interface allows, and never exactly on it.
     - Medium
     - Exact time stamps, each reset released 0.4 of a period after an edge,
       and a release that the check cannot place fails. The interface
       specification, section 7, gives the edges. The first access after
       every reset starts on the first allowed edge and is checked.
     - Every run (11 releases checked in ``+test=resets``, 31 first
       accesses), ``make check-bench-ready-early``; the slice mutant of the
       reset synchroniser caught.
   * - R3-4
     - ``mrr_update_port`` had no sign-off mutants. With it drawn, every
       table-loaded run of the sign-off's mutant simulation failed with no
       mutant on. Synthesis wrote the merge's variable lane write
       (``word[32*lane +: 32] = key``) as a part-select of the key that
       starts at -32 times the lane, and the mutant simulator (Verilator
       5.046) read it as if it started at bit 0, so keys for lanes 1 to 7
       merged as zero. A 12-line module with that write gave the same fault,
       while Icarus and the team simulator gave the standard result; written
       as a write of each lane at a constant slice, the module gave no such
       select and the simulators agreed.
     - Medium
     - The merge writes each of the eight lanes at a constant slice,
       selected by a compare with the lane. Synthesis gives the same netlist
       as before, and the module is proved equal to that of release 1.0. The
       update port is drawn by the sign-off's mutant check.
     - ``make update-port-equiv``, ``make update-port-equiv-bad`` (lane off by
       one); sign-off ``mutants``.
   * - R3-5
     - The floorplan check passed any slice utilisation up to 52%, so a
       slice filled to 25.6% or one twice too large passed.
     - Medium
     - The routed slice is held to 49.5% to 52.5% and the placed slice to
       42.0% to 45.0%, derived in the specification, section 10.2.
     - ``make check-floorplan`` (44.2% placed), ``make check-figures`` (51.7%
       routed), ``make check-floorplan-util-bad`` on a half-filled slice;
       run 010.
   * - R3-6
     - The top placed 22,968 cells against 10,984 synthesised and 14,000
       planned. The routed hold repair padded 3,445 cells onto endpoints
       that already met hold, up to a share of all instance area, which at
       the top is mostly slices and SRAMs.
     - Medium
     - The top's routed hold margin is just below zero, which leaves 19,603
       placed cells with setup +58.3 ps and hold +5.8 ps at sign-off. The
       planned sizes are corrected in the specification, section 10.2.
     - Runs 010 and 013, ``make cell-classes``.
   * - R4-1
     - With the update engine drawn, the sign-off's mutant check at the top
       left one survivor: bit 22 of the range limit stuck at 0 in the
       difference term of its compare cell. The batch checks were tested
       only with pages one past each edge, which such a fault does not
       reach.
     - Medium
     - None in the design. The testbench checks batch bases, limits and old
       limits one bit inside and outside both edges, at every bit.
     - ``+test=rejects``; sign-off ``mutants`` at the top, 20 of 20 in
       control logic.
   * - R4-2
     - The testbench's runs took 42 s together in the slice's sign-off of
       run 014, with the two slices signed off side by side, against the
       40 s that the sign-off asks for.
     - Low
     - ``make signoff`` builds every layout first and then runs the four
       sign-off configurations one after another, with nothing beside them.
     - Sign-off ``bench`` (``rtl_simulation_s``).
   * - R5-1
     - With each SRAM clocked ahead of its flops, the first trials put a
       top SRAM at 484.5 ps and slice SRAMs at 485.1 ps at SS, outside the
       490 to 590 ps window, and a slice clock pin trimmed 13 ps short of
       its aim left 96.9 ps of skew.
     - Medium
     - The slice's SRAMs lead its mean flop by 32 ps and the top's lead its
       registers by 20 ps (SS, placement estimates), the top's fed two levels
       above the leaves, and the slice pin aim sits in the window's middle.
     - ``make check-clock-tree``: 503.6 to 579.1 ps, skew 75.4 ps (run 018).
   * - R5-2
     - The update bus's hold budget of 0 ps asked for hold cells on 298
       slice inputs that the flat timing does not need (29 ps of launch at
       FF), and the sign-off's constraint check refused the 15 ps budget
       while the configuration stated 0.
     - Low
     - The SDC and both slice configurations state 15 ps in both modes, and
       the specification, section 9, gives the derivation. The request
       ports, launched up to 8 ps before the slice's mean, keep 0 ps and
       their hold cells.
     - Sign-off ``sdc``; ``make check-flat-timing`` at FF.
   * - R5-3
     - On the narrower slice the ECO stage placed the new control flop
       between the update port and the admit queue, and the admit loop of
       the atomic quiesce revision fell to +106.3 ps against +150 ps.
     - Medium
     - A new register is placed by the cells that it drives, and the
       slice's ECO repair aims at 95 ps on placement estimates.
     - ``make admit-loop``: +218.1 ps in run 018.
   * - R5-4
     - Without the top's hold padding, ``reg_rst_n`` missed hold in shift
       by 13.3 ps at SS into its synchroniser, and ``rst_n`` met logic with
       no port buffer.
     - Medium
     - The top's routed edits put two buffers after ``reg_rst_n`` and one
       after ``rst_n``, as the slice does for its reset.
     - Sign-off ``slack`` and ``electrical`` at the top.
   * - E-1
     - With ``ATOMIC_QUIESCE`` at 1, a read outside the range queued behind
       a held atomic waits for the whole batch, about 120 cycles for 16
       entries, where the base revision bounds its answer at 12 cycles plus 4.
     - Low
     - The interface specification, section 4.3, states the exception, since
       each queue answers in order.
     - ``+test=quiesce_lookups``, with lookups enabled: a read behind a held
       atomic waits for the release and is answered in the cycle after the
       atomic, from the new table. ``+test=quiesce`` keeps reads and writes on
       ports without atomics at their pace.
   * - E-2
     - The sign-off's mutant draw landed on none of the new lines. Since
       R3-4 it draws the update port, which keeps the new bit, but still
       none of the bit's own lines.
     - Medium
     - Ten hand mutants of the hold term and the flop, run through the ECO
       bench.
     - ``make eco-mutants``: 10 of 10 caught; ``make eco-mutants-bad``.
   * - E-3
     - ``reg_rst_n`` alone might reset ``CONTROL`` at the top but not the
       slices' copy, so that the two disagree.
     - None
     - None needed. ``CONTROL`` lives in the update engine, which only
       ``rst_n`` resets, so ``reg_rst_n`` leaves both copies equal.
     - ``+test=quiesce_resets``.
   * - R6-1
     - The metal-only patch moves the loads of the base's held term, which
       depends on ``read_ptr``, so the admit loop runs through x1 spare
       gates at fixed sites, and nothing may be resized. A mapping by wire
       length alone left the loop's wires long.
     - High
     - Patch cells are placed and mapped by wire length weighted with the
       square of their setup shortfall, far loads go behind spare buffers
       (two in each cluster), and grid flops stand beside clusters. The
       admit loop of the revision stays short of +150 ps and is listed as
       open with its best figure.
     - ``make admit-loop``: +102.4 ps on the patched slice and +186.4 ps on
       the base slice (runs 021 and 020); the four attempts are recorded
       with run 020.
   * - R6-2
     - The rectification drives random values on ``scan_en`` and
       ``test_mode``, so scan flops would take their chain neighbour's value.
     - None
     - None needed. Only the D pins of the registers are compared, and the
       scan multiplexer lies inside each scan flop.
     - Sign-off ``equiv`` and ``make slice-eco-equiv`` on the patched slice.
   * - R6-3
     - A constant of the new synthesis could be cut onto a spare's output,
       which still counts as free, so that a second change takes that spare
       and the constant follows a live net.
     - Medium
     - Nets of constant value are never taken for a cut, and a spare gate
       is free only while its inputs sit on a tie and its output drives
       nothing.
     - The stage's report (``reports/eco_patch.rpt``) lists every spare taken
       and its nets; sign-off ``equiv``.
   * - R6-4
     - Hold and slew can be repaired only with spare buffers, no delay cell
       is kept spare, and the bands in front of the SRAM pins hold none.
     - Medium
     - Not fixed in release 1.3. The revision needs no hold repair (hold
       positive at every corner), two buffers a cluster are kept, and slew
       repair may also take a pair of spare inverters. A later change at an
       SRAM input may need a base revision.
     - Sign-off ``slack`` and ``electrical`` on ``mrr_slice_eco``: hold
       +10.8 ps, no slew miss (run 021).
   * - R6-5
     - A top spare flop hung on the undelayed trunk would be clocked about
       390 ps early and break the window, and no spare flop is on
       ``reg_clk``.
     - Medium
     - Spare flops join ``clk`` before the tree is built, so the tree takes
       them as sinks of its leaves. No ``reg_clk`` spare is kept, which the
       integration notes state.
     - ``make check-clock-tree``, which times every flop of the die.
   * - R6-6
     - The layer comparison passes two equal files, such as a revision whose
       ECO was left out, and cannot see a moved cell whose view has no
       shapes on a base layer.
     - Medium
     - The comparison takes the union of both files' layers, compares every
       placement at every level of hierarchy, and fails when no routing
       layer differs.
     - ``make eco-layers``; ``make eco-layers-bad`` with one inverter moved
       and with the base against itself.
   * - R6-7
     - The frozen set of the ECO names no macros or power grid, and a patch
       that deleted a spare and made a cell at its site would count 25 added
       and 25 removed.
     - Medium
     - ``base_layers`` holds every cell, macros and fill included, in its
       place, and the stage reconnects spares under their own names. The
       grid is metal and may differ, and the layer comparison lists it.
     - Sign-off ``frozen`` and its goals of zero cells added, removed, moved
       and resized; ``make eco-layers``.
   * - R6-8
     - Ties and tie nets without dont_touch could be split or buffered by a
       later base step, and their spares would then no longer count as free.
     - Medium
     - Tie cells and tie nets are dont_touch with the spare gates. Spare
       flops stay free of it, since the tree builder refuses such a sink.
     - The spare report of each level (``reports/spares.rpt``) and the
       stage's count of free spares.
   * - R6-9
     - The plan gave a 16 um grid with too few grid clusters to fill it,
       which would leave them about 24 um apart.
     - Low
     - The specification gives the lattice pitch and the clusters' spacing
       apart. The 11 grid clusters of a slice stand about 17 um apart along
       its logic column.
     - Specification, section 12.
   * - R6-10
     - The whole cones were given as 89 gates against 101 in the type table,
       and the cell plan did not count the spares.
     - Low
     - Both corrected; the cell plan counts spares apart.
     - Specification, sections 10.2 and 11.4.
   * - R7-1
     - The plan asked only for a positive admit loop at 800 ps. The slice's
       view gives the top a minimum period of 800 ps less the flow's worst
       slack, and the flow read the loop 38.7 ps below the sign-off (-7.8
       against +30.9 ps), so a loop of +1 to +31 ps at sign-off still fails
       the fast ECO top, as in run 023 (885.7 ps).
     - High
     - The target is the flow's own slack at 800 ps, not below zero, with
       the sign-off and flat timing positive. A third dense group of spares
       at the entries' operation bits lets the long run start at a spare
       buffer. Run 024 reads +17.4 ps in the flow, +56.6 ps at sign-off and
       +36.9 ps flat (whole design, SS).
     - Sign-off ``slack`` of ``mrr_top_fast_eco`` (the slices' minimum
       period); ``make check-eco-own`` at both grades; ``make admit-loop``.
   * - R7-2
     - The slice's port budgets allow 40 ps for the top's wire and buffer.
       At 800 ps every port had at least +20 ps at each level, yet flat
       timing read ``req3_ready`` at +1.3 ps, so the top's part costs at
       least 58.7 ps there.
     - Medium
     - No budget change. The flat check times the whole path from the
       top's port through the slice at both grades in every sign-off run,
       and is the judge of the boundary. Run 024 reads +36.9 ps at SS at
       800 ps on ``req3_valid`` into ``u_slice3``.
     - ``make check-flat-timing`` at both grades.
   * - R7-3
     - The outline method leaves the spares' 0.56 points out, and with the
       growth equal to its setting of 1.13 the routed slice could land at
       52.7 to 53.0%, above the band.
     - Medium
     - The growth setting sits above the 1.12 measured at 800 ps, so the
       slice lands below 52%. Run 024 measures 49.3% placed and 51.7% routed,
       within 47.7 to 50.7% and 49.5 to 52.5%.
     - ``make check-floorplan`` (placed, in CI) and the level figures of the
       routed slice.
   * - R7-4
     - A wider slice with the old M7 pitch would move the top's straps by 4
       to 12 um from one slice to the next, so the slice's planned feed
       points would hold in ``u_slice0`` alone.
     - Medium
     - The top's floorplan derives the M7 pitch from the slice pitch (nine
       straps, 10.368 um to 93.312 um in run 024). ``make feeds`` writes the
       feed points for both configurations and fails when the four slices
       see different points. The die is 367.3 x 199.8 um (73,377 um2).
     - ``make feeds``; sign-off ``ir`` at both levels and grades.
   * - R7-5
     - The requests reach a slice up to 8 ps before its mean clock arrival
       against a hold budget of 0 ps, and the update bus's 15 ps budget
       rests on a launch measured in release 1.1.
     - Medium
     - No budget change. Flat timing at FF holds every slice pin against
       the flops that launch into it, at both grades. Run 024 reads +7.2 ps
       (whole design) and at least +16.3 ps into each slice.
     - ``make check-flat-timing`` (FF) at both grades.
   * - R7-6
     - The interface gave only the 941 ps clock and the credit return in
       cycles, so a receiver with a fixed 5.6 ns return takes 7 cycles at
       800 ps and runs at 16/17 of the stated rate.
     - Low
     - The interface gives both clocks and the return time in ns for each
       grade.
     - Interface specification, sections 2.1 and 2.2.
