..
   ============================================================================
   001-first-placement.rst
   First synthesis and placement of both levels
   ============================================================================

======================================
Run 001: first synthesis and placement
======================================

The whole RTL was synthesised at the slow corner (SS, 0.63 V, 100 C) with
RVT and LVT cells, and both levels were carried through global placement,
scan stitching and timing repair at placement with ideal clocks. Commit
6c1d064.

1 Sizing
========

The slice synthesised to 14,031 cells (3,891 registers, 2,135 um2 of
standard cells) at ``FANOUT`` 8, the largest value that the specification
accepts. ``FANOUT`` 8 is therefore the value nearest the estimate of 25,000
cells a slice, and the capacity is 1,024 slots. The top's own logic
synthesised to 10,991 cells with the slice as a black box. The following
table gives the counts.

==========  ===========  ===========  ==========
Level       Synthesised  Placed       Estimate
==========  ===========  ===========  ==========
mrr_slice   14,031       15,256       25,000
mrr_top     10,991       13,632       14,000
==========  ===========  ===========  ==========

The slice is smaller than the plan's estimate because the 64 upper-level
keys (2,048 flops) and their comparators dominate, and the third level sits
in the SRAMs. No logic was added to reach a size.

2 Placement
===========

The slice's core came out at 80.0 x 150.1 um, held at a minimum height of
150 um by the SRAM columns and a margin of rows below them. With four such
slices in a row, the die was 355.9 x 218.7 um, 1.63:1, short of the
specification's 2:1. Setup met at both levels with ideal clocks.

==========  =========  ========  ==================
Level       WNS (ps)   TNS (ps)  Hold, ideal (ps)
==========  =========  ========  ==================
mrr_slice   +80.5      0.0       -33.5
mrr_top     +21.1      0.0       -28.5
==========  =========  ========  ==================

Hold was not repaired at this stage. The outline was reworked in run 002.
