..
   ============================================================================
   top_congestion.rst
   Top global route: channel fill and the north strip
   ============================================================================

Top congestion
==============

1 Congestion map
----------------

The first global route of run 005 left 700 gcell edges over the adjusted
capacity by 921 tracks, and 1,139 edges by 1,482 tracks after the repair
on global routes. Detailed routing still closed with no marker. Two thirds
of the overflow was vertical, in the 20 um below the north end of the
channel between ``u_slice1`` and ``u_slice2``, and the rest horizontal, over
``g_bank[1]`` and along the die's north edge.

::

   [INFO GRT-9010] 700 gcell edges exceed the adjusted capacity by 921 tracks; all have free tracks.
   [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 8097.
   V  x 180-190  y 140-150   522      H  x 160-170  y 190-200    96
   V  x 190-200  y 140-150   101      H  x 170-180  y 190-200    62

2 Causes
--------

The placed layout showed about 500 cells in the 6 um channel between the
two middle slices, from y 80 um up to the slices' north edge, among them
227 staging and engine registers. Their wires climbed the channel to the
north strip. The staging buffer had spread to both sides of the master
table, since only an 18 um gap was left for the engine between the inner
banks, and its reads to the engine crossed ``g_bank[1]``, where M2 and M4
are blocked and only M6 runs east to west. The outer banks' pins faced
the back of the inner banks across 12 um channels.

The M7 straps, two of 0.544 um in each 10.56 um, were left as they are,
since the overflow went once the channel and the centre were cleared.

3 Fix
-----

Soft placement blockages now cover the channels between the slices, which
keep only the clock branch, the reset and the repair buffers. The
master-table banks stand either side of a 66 um centre that holds the
engine and the staging buffer in a region, each pair with its pins towards
the centre, the outer bank facing a 16 um channel of its own. The gap
between the slices and the north strip grew from 4 to 6 um, for the wires
that run east to west below the SRAMs and the pins on the slices' north
edges, and the die grew to 377.1 x 199.8 um (1.89:1).

A first try put the banks back to back with the outer pins facing away
from the centre. The wires of the outer banks then crossed two SRAMs, and
global placement pushed the staging multiplexers, which were not in the
region, across ``g_bank[2]``. The global route then failed (2,426 nets
across one edge of 1,177 tracks). The gates of the staging buffer and the
engine now join the region.

4 Figures
---------

The following table gives the global route of the top, with gcell edges
over the adjusted capacity and, in parentheses, the tracks by which they
exceed it.

==================================  ==============  ==============
Figure                              Run 005         This run
==================================  ==============  ==============
Edges over capacity, first route    700 (921)       137 (147)
Edges over capacity, after repair   1,139 (1,482)   216 (225)
Overflow left for rerouting         8,097           2,160
Router markers                      0               0
==================================  ==============  ==============

Every edge over the adjusted capacity still has free tracks, so no edge is
over its physical capacity. The remaining edges run east to west in the
6 um gap below ``g_bank[0]`` and ``g_bank[1]`` (x 100 to 160 um) and at the
west edge of ``g_bank[2]``. Builds of the same floorplan varied between
113 (119) and 375 (398) edges at the first route, with the scan order and
the gates taken into the region. A wider gap below the SRAMs is the next
step if routing tightens.
