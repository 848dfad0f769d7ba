..
   ============================================================================
   slice_route.rst
   Slice detailed route: markers between stacked SRAMs
   ============================================================================

Slice detailed route
====================

The first detailed route of the slice ended with five markers, all on M4 at
pins beside the shared edge of two abutted SRAMs. The router's last rounds
and a separate repair of the markers left all five.

::

   Metal Spacing  net:_03956_ inst:u_rec_2.u_macro  (17.776, 54.480) - (17.800, 54.528) on M4
   Metal Spacing  net:_04404_ inst:u_node_b.u_macro (53.420, 91.680) - (53.459, 91.728) on M4
   Short          net:_04404_ inst:u_node_a.u_macro (53.420, 91.728) - (53.459, 91.752) on M4
   [WARNING DRT-9910] 5 violations are left after 6 rounds; this layout does not close.

The wire into the last pin of one macro reached into the obstruction of the
macro above it. The floorplan now leaves two rows (0.54 um) between stacked
SRAMs in both columns, and the east column still fits the 137.4 um core.
The next route ended with no marker, and the sign-off ``routing`` and
``drc`` checks passed.

==========================  ==========  ==========
Figure                      Abutted     Gap
==========================  ==========  ==========
Router markers              5           0
Setup slack, routed         40.1 ps     55.9 ps
Sign-off drc                not run     pass
==========================  ==========  ==========
