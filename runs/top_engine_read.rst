..
   ============================================================================
   top_engine_read.rst
   Top setup: the engine's read of the staging buffer
   ============================================================================

Top engine read
===============

1 Failing paths
---------------

The routed top of run 005 missed setup by 74.7 ps at the slow corner, with
a total of -1880 ps. Every failing path of the core clock ran from the
engine's entry counter to the engine's entry registers.

::

   u_update_engine.entry[1]$_DFFE_PP_ -> u_update_engine.current_record[8]$_DFFE_PP_   -74.7 ps   routed
   u_update_engine.entry[1]$_DFFE_PP_ -> u_update_engine.current_record[6]$_DFFE_PP_  -150.7 ps   global route, before repair

The counter selected one of 16 entries of 106 bits each. Its four bits fed
about 1,700 multiplexer inputs, and the staging flops lay on both sides of
the master-table banks over most of the 364 um north strip, because the gap
between the inner banks was 18 um wide. About 700 ps of the path was
buffering on the select's fan-out.

2 Fix
-----

The staging buffer now decodes the entry into one-hot selects a cycle
ahead of the read, in four registered copies, one for each field, and each
select bit reaches 10 or 32 AND gates. The engine spends one more cycle on
each entry in its check and in its write (states ``CHECK_SELECT`` and
``WRITE_SELECT``), so that the selects hold the new entry when the entry
registers load. The slice command sequence of an entry and its reserve
offsets are unchanged, and the writes start one cycle later after the
drain. A batch of 16 entries takes 32 cycles more.

The floorplan gives the engine and the staging buffer an open centre of
66 um between the inner master-table banks, and a region over it holds
their registers and clock gates and the gates up to six levels from them.
Gates fed by a port, a macro or a register outside the region stay out:
with the core reset's gates inside, the reset synchroniser was pulled to
the centre and its path to the log missed by 154 ps.
The region steers global placement only and is removed before the
placement repair, since the detailed placer keeps every other cell out of a
region and had pushed the clock and repair buffers up to tens of um away
(setup -912 ps after the tree on the first attempt).

The testbench's runs (workload, updates, rejects, credits, regport, log and
resets, seed 1, 0.941 ns) all end in ``BENCH PASS`` on the changed RTL.

3 Figures
---------

The following table gives the flow's own reports at the slow corner for
setup and at the fast corner for hold.

==========================  ==============  ==============
Figure                      Run 005         This run
==========================  ==============  ==============
Setup slack, placed         not recorded    +85.0 ps
Setup slack, routed         -74.7 ps        +10.8 ps
Setup slack, final          -74.7 ps        +10.8 ps
Total negative slack        -1880.2 ps      0.0 ps
Hold slack, final           +15.6 ps        +7.5 ps
Placed cells, final         23,042          22,968
==========================  ==============  ==============

The worst core paths are now those into the slices' pins (+10.8 ps into
``u_slice3``), and the worst hold is from the core reset synchroniser
(+7.5 ps). The register read of the staging buffer still takes one cycle
from the decoder's address to its read word, and meets timing. The scan
links are now timed in func as well, and the final cell count rose from
21,169 in the build before that change.
