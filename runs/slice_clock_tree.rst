..
   ============================================================================
   slice_clock_tree.rst
   Slice clock tree: gated branches and SRAM clocks
   ============================================================================

Slice clock tree
================

1 Failing figures
-----------------

The first tree of the slice (BUFx4 to BUFx12f, BUFx16f root, M5 wire
estimate, SRAM clock pins hung one stage above the register leaves) had a
clock spread of 95 ps at the slow corner. The tree builder reported its own
skew as 23.5 ps, while the timer placed the gated key registers last.

::

   earliest   239.3 ps  u_rec_1.u_macro/clk
   latest     333.9 ps  u_upper.g_second[3].g_key[1].key_q[0]$_DFF_P_/CLK
   mean       278.4 ps
   [WARNING CTS-0927] clk reaches a clock gate or divider 132.0 ps before its last register.

The clock path of the latest register showed the cause. The clock gate of
that key stood beside its enable logic, and its output drove 31.5 fF of
wire to the buffer beside the registers, with a slew of 107 ps.

2 Fix
-----

Before the tree is built, each clock gate is moved to the middle of the
registers that it drives and the placement is legalised. Moving the gate
inputs one tree stage earlier after the tree was tried as well and widened
the spread to 125 ps, since the upper nets then carried the long wires.
The SRAM clock pins are hung only on leaves that no clock gate drives,
because the first run put ``u_node_b`` behind a gate, which the equivalence
check found.

3 Figures
---------

The following table gives the late arrival at every register and SRAM clock
pin at the slow corner.

=====================  ==========  ==========  ==========  ==========
Run                    Earliest    Latest      Mean        Spread
=====================  ==========  ==========  ==========  ==========
First tree             239.3 ps    333.9 ps    278.4 ps    94.6 ps
Gates moved, placed    247.3 ps    317.0 ps    274.7 ps    69.7 ps
Routed, extracted      278.9 ps    331.2 ps    302.1 ps    52.3 ps
=====================  ==========  ==========  ==========  ==========

The routed slice's mean of 302 ps is the slice latency that the top's trunk
is built for. Hold repair at the SRAM inputs added about 3,100 buffers, and
the routed utilisation is 51.7% of the core less the macros, with the
outline grown from a factor of 1.15 to 1.25 over the synthesised area.
