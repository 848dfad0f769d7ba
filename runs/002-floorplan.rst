..
   ============================================================================
   002-floorplan.rst
   Outline brought near 2:1
   ============================================================================

=========================
Run 002: outline near 2:1
=========================

Run 001 left the die at 1.63:1. Two settings caused it: the slice's
minimum core height of 150 um, which kept rows below the east SRAM column
that no tap rule needs, and a north strip of 56 um, of which only 42 um is
SRAM. Commit 1a6c3f4.

The slice's minimum height was set to the taller SRAM column (two node
SRAMs and a record bank, 135.6 um) plus rows, 137.2 um, and the width
follows from the area. The first attempt placed two SRAMs 18 nm outside
the core, because placement snaps a macro up onto its 48 nm pin pitch. The
stacks now start from the highest pitch line inside the core. The top's
north strip is now the SRAM height and two rows, with a 4 um gap above
the slices.

==============================  ================  ================
Figure                          Run 001           Run 002
==============================  ================  ================
Slice core                      80.0 x 150.1 um   82.2 x 137.4 um
Die                             355.9 x 218.7 um  364.6 x 197.9 um
Aspect                          1.63:1            1.84:1
Slice utilisation, placed       42.3%             48.2%
Slice WNS, placed (ps)          +80.5             +98.0
Top WNS, placed (ps)            +21.1             +60.6
==============================  ================  ================

The placed utilisation of 48.2% leaves 1.15 times the synthesised area for
the clock tree and hold repair before the routed 52% is reached. That
growth is an estimate until the first routed slice.
