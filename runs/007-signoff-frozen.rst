..
   ============================================================================
   007-signoff-frozen.rst
   Sign-off of both levels on the frozen RTL
   ============================================================================

========================================
Run 007: sign-off on the frozen RTL
========================================

Both levels were signed off in full on the RTL of commit 15b75e2, the RTL
freeze, with ``--record``. The layouts are those of run 006, since the last
RTL changes touched only assertions and synthesis gave the same netlists.

1 Result
========

The slice failed one bar and the top two items, and every other check
passed at both levels. The following lines are from the two runs.

::

   mrr_slice  OPEN  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught
   mrr_slice  SIGNOFF FAIL mrr_slice (not signed off): 25 passed; failed: gatesim; open: mutants
   mrr_top    FAIL  gatesim  fail pending/*: nothing fails under the pending row mrr_top:gatesim
   mrr_top    SIGNOFF FAIL mrr_top (not signed off): 27 passed; failed: gatesim; open: levels

The gate-level runs of both levels now pass. Before the freeze they failed
at the first clock edges from an all-ones start, where the SRAM wrappers'
collision checks ran before the synchronised reset had reached the enables.
The checks now take the raw reset. Both ``gatesim`` failures above are the
pending rows that were written before that fix and are now removed. The
slice's five surviving mutants are single bits of the two-bit compare
cells, in an upper key's compare and in the admit queue's range compares,
which no page of the testbench reached. The top's ``levels`` check stays
open while the slice is not ``SIGNOFF PASS``.

2 Figures
=========

The following table gives the main figures of both runs.

==========================  ==============  ==============
Figure                      mrr_slice       mrr_top
==========================  ==============  ==============
Setup slack, func SS        +142.2 ps       +40.9 ps
Hold slack, worst corner    +11.2 ps        +12.2 ps
Hold slack, shift SS        +33.8 ps        +37.2 ps
Clock latency, SS           275.8 ps        538.0 ps
Clock skew                  38.0 ps         17.3 ps
Static IR drop              0.40%           1.62%
Power, workload             45.8 mW         223.0 mW
Placed cells                20,555          22,968
Router and DRC markers      0               0
==========================  ==============  ==============

The IR drops add up to 2.02%, within the 3% of each rail. Each level's drop
is within its share: 1% in a slice, fed only at the planned crossings of the
top's M7 straps, and 2% at the top, fed at the crossings of its M7 straps
with the chip's M8 straps at a 40 um pitch.
