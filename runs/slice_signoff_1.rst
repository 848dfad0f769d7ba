..
   ============================================================================
   slice_signoff_1.rst
   First full sign-off of the routed slice
   ============================================================================

First slice sign-off
====================

1 Result
--------

The first full run on the routed slice ended in ``SIGNOFF FAIL``. The layout
checks passed (placement, grid, routing, lvs, drc, corners, clocks, sdc and
constrained), and the setup slack was 118.6 ps at the slow corner.

::

   fail hold/shift/SS: -0.039984 ns, rst_n to u_reset_sync.meta_q$_DFF_P_/D
   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   fail macros: 1 of 830 macro inputs differ from the synthesised netlist: u_node_b.u_macro/clk
   fail drivers: 1 nets with drivers that can fight: scan_out
   fail unread_input: 16 unread inputs: req_addr[0] ... req_addr[15]
   fail unlisted/func: rst_n (asynchronous) to u_reset_sync.meta_q (clk)

2 Causes and fixes
------------------

The raw reset went from its port straight to the synchroniser. In ``shift``
it is timed as an input, and with the clock tree behind the capture flop it
missed hold by 40 ps at SS. The flow repairs hold in ``func`` only, where the
reset has no hold check. The routed edits now put three BUFx2 after the
``rst_n`` port, which also gives the port its buffer.

The SRAM clock pins were hung on the input net of the nearest leaf buffer.
For ``u_node_b`` that leaf stood behind a clock gate, so the SRAM was
clocked by a gated clock. Leaves are now taken only where no clock gate lies
between them and the clock port.

The RTL ties ``scan_out`` low through a buffer. Stitching dropped the port
from that net but left the buffer and its tie cell, which the structure
check read as a second driver. Stitching now removes the tie and the
buffers behind it.

The 16 unread inputs are the address bits below the page, and the reset
crossing is the slice's reset synchroniser. Both are listed in the
configuration with their reasons.

3 Left open
-----------

The bench, coverage, mutants, gatesim and power checks failed on the
testbench (``BENCH FAIL workload`` on the RTL, and the last line reads
``BENCH PASS workload`` where ``BENCH PASS`` is expected). The IR check
needs the power run and did not run. The rtl check found 374 registers whose
next states differ from the RTL, to be read on the next run.
