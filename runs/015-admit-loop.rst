..
   ============================================================================
   015-admit-loop.rst
   Admit loop slack from placement to both signed-off revisions
   ============================================================================

==========================================
Run 015: admit loop, placement to sign-off
==========================================

The admit decision is a one-cycle loop: the queue head's hold term gates
admission, and admission advances the read pointer that picks the next head.
It ends at the registers that admission updates: the read pointer, the
occupancy count, the credit count and the admitted valid. Run 003 timed it
at placement before and after the restructuring. This run reads it on the
routed slices of both revisions as their sign-off timed them, at SS in the
func mode, from the sign-off's own layout, parasitics and constraints with
its derates (``make admit-loop``, ``scripts/admit_loop_signoff.tcl``). The
slices are those of run 014, whose base slice equals run 009's.

1 Figures
=========

The following table gives the worst slack into each loop register. The
placement figures are run 003's, with ideal clocks and estimated wires.

=====================  ==========  ==============  ==============  ==============
Endpoint               Plain,      Restructured,   Base,           Atomic quiesce,
                       placed      placed          signed off      signed off
=====================  ==========  ==============  ==============  ==============
Credit count           +99.1       +124.2          +197.8          +212.7
Occupancy count        +103.5      +201.6          +254.3          +246.1
Read pointer           +143.9      +283.3          +351.7          +287.6
Admitted valid                                     +372.0          +319.9
=====================  ==========  ==============  ==============  ==============

All figures are in ps. Run 003 did not report the admitted valid apart.

2 Paths
=======

In both routed revisions the worst loop path ends at bit 4 of the credit
count. In the base revision it starts at the read pointer, runs through the
flag multiplexer and the admit term into the credit count's increment, 973.9
ps of arrival against 1,171.7 ps required. In the atomic quiesce revision it
starts at an entry's operation bit (``u_admit.g_entry[0].entry_q[20]``),
runs through the new per-slot hold term, which the ECO placed as copied
cells (``eco_*``) and the length repair buffered, and then through the same
admit term, 933.3 ps against 1,146.0 ps. The following lines are the cells of
that path.

::

   u_admit.g_entry[0].entry_q[20]/QN  -> eco_16443 (INVx1) -> rebuffer6490
   -> max_length6467 -> eco_16683 (OR3x2) -> max_length6468 .. max_length6472
   -> eco_16684 (AO32x1) -> eco_16693 (OA21x2) -> eco_24252 (INVx4)
   -> eco_24910 (NOR2x2) -> eco_24920 (AND3x4) -> eco_24925 (AND2x4)
   -> eco_24928 (FAx1) -> rebuffer6498 -> eco_24929 (OR2x6)
   -> u_admit.credits[4]/D

The ECO's required time is 25.7 ps earlier, although the credit count keeps
its leaf of the frozen tree. Its path starts behind an entry's clock gate,
which shares less of the tree with the capture clock than the read pointer
does, so less clock pessimism is removed. The read pointer lost 64 ps of slack, since
its next state now also depends on the hold term through the copied cone,
and keeps +287.6 ps. The new control flop ``u_update.atomic_quiesce`` takes
its clock 292.6 ps after the slice's clock pin at SS (318.1 ps with the 5%
late derate), against a mean of 276.2 ps and a range of 265.3 to 303.3 ps
over the slice's registers.
Flat over the die its insertion stays inside the window of 494.4 to
585.5 ps (``make check-eco-layout``).

3 What it shows
===============

The restructuring took the loop's worst endpoint from +99.1 ps to
+124.2 ps at placement, and the routed base keeps +197.8 ps at sign-off. The
atomic quiesce change adds its term ahead of the head select, as planned,
and the loop keeps +212.7 ps, so neither revision's loop limits the clock.
The placement figures rest on the plain and restructured RTL of run 003,
and the sign-off figures on the typical-only SRAM views, which do not touch
these paths.
