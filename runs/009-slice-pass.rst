..
   ============================================================================
   009-slice-pass.rst
   Slice signed off after the mutant bar was met
   ============================================================================

=========================================
Run 009: slice signed off
=========================================

Run 007 left the slice one mutant short of its bar (25 of 30). Its
survivors were single bits of the two-bit compare cells of upper keys and
of the admit queue's range compares, which no page of the testbench
reached, since the table's keys were random. The testbench's full table now
puts every root and second-level key on a pattern whose low 26 bits are all
0 in the workload run and all 1 in the updates run, and probes each key at
K-1, K, K+1 and one bit away from it. The layout is that of run 006, and
the RTL is the frozen one. Commit 379b33a.

::

   SIGNOFF PASS mrr_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The following table gives the mutant figures of the slice's own draw
before and after.

================================  ==========  ==========
Figure                            Run 007     Run 009
================================  ==========  ==========
Mutants caught, all modules       25 of 30    28 of 30
Mutants caught, control logic     passed      17 of 20
Bench time, seven runs            42 s        24.5 s
================================  ==========  ==========

Three survivors remain. Two are compares of the admit queue's range flags,
which the ports can show only if the testbench knows the cycle in which a
range reaches the slice. The third is the node SRAM's read enable stuck at
1, whose extra reads no output uses. The reset check of the exact cycle in
which ``req_ready`` rises after ``rst_n`` did not fire in the compiled
simulator and is not counted as a test.

The top was then signed off in full on the same commit with an empty
pending list, and its ``levels`` check passed on the slice's run.

::

   SIGNOFF PASS mrr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
