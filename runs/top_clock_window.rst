..
   ============================================================================
   top_clock_window.rst
   Top clock tree: every sink inside the insertion window
   ============================================================================

Top clock window
================

1 Failing figures
-----------------

In run 005 the slices' clock pins were reached at 200 to 230 ps, the top's
SRAMs at 525 to 585 ps and the top's registers at a mean of 549 ps but up
to 667 ps (late arrivals with derates, from the flow's report). The tree
was aimed with those derated arrivals, while the window of 490 to 590 ps
is checked without derates, on the extracted layout.

2 Causes
--------

Each SRAM clock pin hung bare on the input net of the nearest leaf buffer.
The SRAM's 25 fF pin and its wire slowed every leaf below that net, and
the latest registers (``u_master_table.write_data``,
``u_denial_log.g_queue[3]``) were all below such a net, 40 to 50 ps after
the rest. The trunk delays moved a pin in steps of one BUFx2 (about 23 ps),
so the slices' pins were up to 15 ps apart. The tree was measured on
placement estimates, which read it about 40 ps later than the extraction.

3 Fix
-----

Each SRAM pin now gets a BUFx12f of its own beside it. The tree is
measured without derates. The chains stop short of each slice's aim, and
each slice's trunk driver and the branch root then take the buffer size
that brings the pin, or the middle of the top's own sinks, nearest its aim.
The aims are set from the extracted check: a slice's flops lie 230 to
297 ps behind its pin, so the slice pins aim at 308 ps and the top's sinks
at a middle of 584 ps, both as placement estimates. The engine region keeps
the staging buffer's 1,824 registers within a 54 um wide block, so the
top's own spread is 59 ps.

4 Figures
---------

The following table gives ``make check-clock-tree`` on the routed top with
the routed slices, extracted and without derates.

==============================  ====================  ====================
Figure                          First extracted run   This run
==============================  ====================  ====================
Slow, top's sinks               474.4 to 539.6 ps     515.5 to 574.0 ps
Slow, slices' sinks             448.2 to 538.2 ps     493.9 to 585.4 ps
Slow, outside the window        17,832 of 19,200      0
Skew, slow                      91.4 ps               91.5 ps
Skew, fast                      46.5 ps               41.5 ps
Skew, typical                   62.9 ps               59.1 ps
==============================  ====================  ====================

The first extracted run is this floorplan with the tree aimed at 540 ps on
estimates. The margin to the window is 3.9 ps at the early end
(``u_slice0/u_rec_1.u_macro/clk``) and 4.6 ps at the late end
(``u_slice1``), so a change of the slice's tree or of the trunk needs the
aims set again. The top's own sinks span 59 ps and each slice's 81 ps,
which leaves about 9 ps of the 100 ps skew limit at the slow corner.
