..
   ============================================================================
   003-admit-loop.rst
   Admit loop before and after restructuring
   ============================================================================

====================================
Run 003: admit loop before and after
====================================

The admit decision is a one-cycle loop. The head is admitted unless a
pending range holds it, and admission advances the read pointer that picks
the next head. In the first RTL the loop ran from the read pointer through
the head multiplexer and a 32-bit compare of the head's page with the range,
into the read pointer, the occupancy count and the credit count. Both
versions were placed on the floorplan of run 002 with ideal clocks, and the
loop was timed at the slow corner by ``scripts/report_admit_loop.tcl``.

1 Change
========

Each queue entry now keeps a range flag. Every flag is loaded from a
compare of its stored page when a range arrives, an entry written in that
cycle takes its flag from the arriving range, and an entry written at any
other time is compared on the request register a cycle ahead. The flags
are clocked without the queue's write gate. The loop then selects one flag
instead of comparing 32 bits. The occupancy and credit counts are formed
for both outcomes ahead of the decision, so that admission only selects
between them.

The new queue is proved equal to the plain one cycle for cycle from reset
by ``tests/admit_equiv/run.sh`` (k-induction, depth 16, 29 s), with ranges
and releases free in every cycle. The cover task reaches a range arriving
with 0 to 4 entries waiting, in a queue-write cycle and in an admission
cycle. A copy whose same-cycle write took its flag from the old range, and
a copy whose flags sat behind the write gate, both failed the proof with a
trace from reset.

2 Figures
=========

The following table gives the slack of the worst path into each register
that the loop updates.

=====================  ===============  ===============
Endpoint               Plain (ps)       Restructured (ps)
=====================  ===============  ===============
credit count           +99.1            +124.2
occupancy count        +103.5           +201.6
read pointer           +143.9           +283.3
=====================  ===============  ===============

The plain loop's worst path was 783 ps of data, of which the range compare
and head multiplexer took about 430 ps. After the change the worst loop
path is 746 ps, and most of it is the read pointer's fan-out to the flag
multiplexer and the credit count's increment, which synthesis folded back
behind the decision. The slice's worst setup slack at placement moved from
+98.0 ps to +90.3 ps, because the eight new compares sit on the request
register's paths. The plain RTL is at commit df3c935 and kept as
``tests/cases/mrr_admit_queue_plain.sv``.
