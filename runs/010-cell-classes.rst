..
   ============================================================================
   010-cell-classes.rst
   Placed cells by class and the top's growth
   ============================================================================

=========================================
Run 010: placed cells by class
=========================================

``scripts/cell_classes.tcl`` counted the cells of every stage of both levels
by class (``make cell-classes``). The layouts are those of run 009, rebuilt
from a clean folder (``make BUILD=FOLDER top-final``) with final DEFs
identical to the signed-off ones. A change of the top's routed hold margin
was then tried in a copy of the flow and adopted in run 013, and the
floorplan check got a utilisation band.

1 Classes
=========

A cell is classed by the name that the flow's step gave it, or else by its
master. The following table gives the rules.

==================================  ========================================================================
Class                               Rule
==================================  ========================================================================
Clock tree buffers                  Name ``clkbuf_*`` (tree builder)
Clock trunk, SRAM clock buffers     Name ``clk_trunk*``, ``clk_branch*``, ``clk_slices*``, ``clk_sram*``
Clock delay chains                  Name ``clk_delay*``
Hold cells                          Name ``hold*`` or ``eco_hold*`` (hold repair and edits)
Reset port chain                    Name ``eco_reset*``
Repair buffers                      Name ``rebuffer*``, ``load_slew*``, ``max_length*``, ``wire*``,
                                    ``split*`` (setup, slew, capacitance and length repair)
Logic rebuilt by setup repair       Name ``remap*``
Port buffers                        Name ``input*``, ``output*``
Scan flops, plain flops             Master ``SDF*``, ``DFF*``
Clock gates, tie cells              Master ``ICG*``, ``TIE*``
Logic from synthesis                Any other cell with a synthesised name
Taps, fill, macros                  Master ``TAPCELL*``, filler or decap, block
==================================  ========================================================================

Placed cells are all classes but taps, fill and macros, as the sign-off
command counts them. The script gives 20,555 for the slice and 22,968 for the
top, equal to the sign-off's figures, and fails on a cell of no class
(``make cell-classes-bad``). The scan flops are ``SDFHx1`` with the
multiplexer inside, so scan adds no cells. One ``DFFHQN`` a slice and five in
the top stay plain, the first stages of the synchronisers.

2 Slice
=======

The following table gives the slice's classes in the synthesised netlist
(read from the floorplan, which adds only taps and swaps flops in place) and
in the final layout.

==============================  ==========  ==========  ==========
Class                           Synthesis   Final       Area (um2)
==============================  ==========  ==========  ==========
Logic from synthesis            10,697      10,258      1,017.8
Logic rebuilt by setup repair   0           278         28.0
Scan flops                      3,894       3,894       1,419.7
Plain flops                     1           1           0.3
Clock gates                     69          69          34.9
Tie cells                       1           0           0.0
Clock tree buffers              0           273         66.7
Hold cells                      0           4,344       354.8
Reset port chain                0           3           0.2
Repair buffers                  0           1,218       115.5
Port buffers                    0           217         17.3
Placed cells                    14,662      20,555      3,055.3
Taps and end caps               1,354       1,354       39.5
Fill                            0           89,375      2,521.3
==============================  ==========  ==========  ==========

Synthesis gives 14,668 cells with the six SRAMs. Every hold cell was traced
forward to the registers and SRAM pins that it feeds. 2,181 feed SRAM inputs
(2.6 a pin over 824 pins), 1,577 scan shift paths and 586 flops fed from the
ports (``u_update.data`` from the update bus, ``u_admit.in_entry`` from the
requests).

The SRAM inputs need them because the macros ask 50 ps of hold at every
corner, while the flop that drives each pin has about 34 ps of
clock-to-output at FF and only the wrapper's multiplexer between. The SRAM's
clock pin hangs on the tree one stage above the leaves, yet on another branch
it still arrives after the launching flop's clock (157.4 against 140.0 ps at
FF, late against early). The worst SRAM path of the final slice shows the
balance.

::

   140.0 ^ u_update.rec_data[5][57]$_DFF_P_/CLK
   174.2 v u_update.rec_data[5][57]$_DFF_P_/QN
   180.6 ^ _15500_/Y (INVx1_ASAP7_75t_R)
   191.7 ^ hold4389/Y (BUFx2_ASAP7_75t_R)       three hold cells
   229.4 ^ rebuffer1194/Y (BUFx2_ASAP7_75t_R)   and a repair buffer
   219.8 ^ u_rec_0.u_macro/wd_in[57]           data arrival
   157.4 ^ u_rec_0.u_macro/clk                 clock, then 10.0 uncertainty,
                                                -16.2 pessimism removed, 50.0 hold
    18.6   slack (MET)

Without its four cells the path would miss by about 20 ps, so each pin takes
two to four buffers of about 10.5 ps at FF. The scan shift paths run straight
from a flop's output to the next flop's scan input. Where the two flops sit
on different leaves, the 10 ps uncertainty and the 6 ps hold of the scan
input can exceed the clock-to-output, and one buffer mends that.

3 Top
=====

The following table gives the top's classes in the synthesised netlist and
in the final layout, and in the final layout of the trial of section 4.

=================================  ==========  ==========  ==========  ==========
Class                              Synthesis   Final       Area (um2)  Trial
=================================  ==========  ==========  ==========  ==========
Logic from synthesis               7,291       7,163       743.3       7,163
Logic rebuilt by setup repair      0           186         20.6        186
Scan flops                         3,623       3,623       1,320.7     3,623
Plain flops                        5           5           1.5         5
Clock gates                        64          64          19.6        64
Tie cells                          1           0           0.0         0
Clock tree buffers                 0           412         109.8       412
Clock trunk, SRAM clock buffers    0           12          2.6         12
Clock delay chains                 0           13          0.9         13
Hold cells                         0           5,882       461.7       2,518
Repair buffers                     0           5,198       480.1       5,197
Port buffers                       0           410         33.2        410
Placed cells                       10,984      22,968      3,193.9     19,603
Taps and end caps                  5,952       5,952       173.6       5,952
=================================  ==========  ==========  ==========  ==========

Synthesis gives 10,993 cells with the four slices and five SRAMs. Run 001
counted 10,991 on the RTL of its day. The following table gives the placed
cells after each stage.

======  ===========  ======  ========  ======  ======  ======  ======
Level   Synthesis    gpl     place     cts     route   eco     Final
======  ===========  ======  ========  ======  ======  ======  ======
Slice   14,662       15,664  15,897    19,909  20,504  20,555  20,555
Top     10,984       13,206  13,820    16,536  22,775  22,968  22,968
Trial   10,984       13,206  13,820    16,536  19,578  19,603  19,603
======  ===========  ======  ========  ======  ======  ======  ======

The top grows by 11,984 cells in four steps.

1. Global placement keeps the buffers of its timing-driven repair, 2,224
   in the top against 1,044 in the slice.
2. Placement adds 436 port buffers and 124 repair buffers.
3. The clock tree step adds 437 tree, trunk and delay cells, and hold
   repair adds 2,268 cells against real misses (worst -39 ps at the log
   SRAM's write data). Of the 2,270 hold cells then present, 982 feed SRAM
   inputs, 962 scan shift paths and 244 ports or slice inputs.
4. Global routing adds 3,445 hold cells and 2,815 repair buffers, and the
   routed repair 193 more.

The hold cells of step 4 are padding, not repair. Before that hold repair
the top had 13 endpoints under its 3 ps margin, the worst at -2.9 ps, and
the repair inserted 3,530 buffers for them. The router pads endpoints that
meet hold narrowly until the new cells reach about 0.5% of all instance area.
At the top that area is 94% slices and SRAMs, so the budget is about 17
times the share that the top's own cells would give. In the slice the same
padding added 591 cells. Most of the top's padding went to the denial log's
queue entries (71 hold cells after the tree, 2,440 at the end). Before the
padding, all but one of them met hold by more than the 3 ps margin, the
worst at +2.1 ps. The following lines are the hold paths at FF into one
entry before and after that repair.

::

   before   20.6 ps  u_slice1 log_data[38] -> load_slew7296 -> _17122_ (AO32x1) -> entries[100]/D
            33.6 ps  entries[100]/QN -> _17121_ -> _17122_ -> entries[100]/D
   after    99.2 ps  u_slice1 log_data[38] -> hold10522 -> hold13184 -> hold13185 -> load_slew7296
                     -> _17122_ -> hold10994 -> hold10995 -> entries[100]/D
            77.9 ps  entries[100]/QN -> hold12492 -> hold12493 -> _17121_ -> _17122_
                     -> hold10994 -> hold10995 -> entries[100]/D

The 2,815 repair buffers of step 4 come from slew repair on the global
routes, which found no slew or capacitance violation beforehand and buffered
2,833 nets whose edges it sharpens for coupling. Nearly all of these buffers
stand in the north strip, on nets of the engine, the staging buffer and the
log. No change to this was tried.

4 Routed hold margin of the top
===============================

A positive hold margin on the routed repair makes the router pad every
endpoint near it, up to its share of all instance area, which at the top is
mostly slices and SRAMs. The top was rebuilt with its routed hold margin
just under 0, in a copy of the flow (``make THREADS=4 top-final``), with the
slice unchanged. The change to ``flow/mrr_top/setup.tcl`` follows.

::

   -set route_hold_margin  3
   +set route_hold_margin  -0.1

The following table compares the trial with the base. Sign-off figures of
the trial come from ``signoff run --only slack`` on its layout; the other
sign-off groups were not run on it.

=====================================  ===============  ===============
Figure                                 Base (run 009)   Trial
=====================================  ===============  ===============
Placed cells, top                      22,968           19,603
Hold cells, top                        5,882            2,518
Cell area, top                         3,193.9 um2      2,932.3 um2
Sign-off setup slack, SS               +40.9 ps         +58.3 ps
Sign-off hold slack, FF                +12.2 ps         +5.8 ps
Sign-off hold slack, TT                +22.3 ps         +17.3 ps
Sign-off hold slack, SS                +37.2 ps         +34.1 ps
Flat timing, setup SS                  +90.4 ps         +131.4 ps
Flat timing, hold FF                   +11.4 ps         +10.1 ps
Insertion window, skew SS              493.9 to 585.4,  unchanged
                                       91.5 ps
Router markers                         0                0
LVT share of the top                   18.4%            22.4%
=====================================  ===============  ===============

The trial keeps 1,006 hold cells at SRAM inputs, 1,008 on scan shift paths,
184 at flops, 257 at output ports and 63 at slice inputs. Its worst hold
path at sign-off is a request port into a slice (``req1_addr[47]`` into
``u_slice1``, +5.8 ps), where the base had padding. The change halves the
top's hold margin at FF and leaves it positive. It was adopted, since the
cells served no path that needed them. Run 013 rebuilt the top with it in
the project's build and ran the sign-off's timing, layout, decks and logic
groups, which all passed with the figures of the trial (setup +58.3 ps,
hold +5.8 ps at FF, IR drop 1.62%, 0 DRC markers). The slice's own margin
was left at 3 ps, because its hold slack (+11.2 ps) is the ECO's budget.

5 Utilisation band
==================

``scripts/check_floorplan.tcl`` now holds the slice to a band, placed or
routed by the presence of signal wires. The band is derived in the
specification (section 10.2). The following table gives the check's lines.

===============================================  =============================================
Input                                            Result
===============================================  =============================================
Slice, placed (``3_place.def``)                  pass, 44.2%, placed band 42.0% to 45.0%
Slice, routed (``final.def``)                    pass, 51.7%, routed band 49.5% to 52.5%
``tests/cases/floorplan_slice_half.def``         FAIL, 25.6%, placed band 42.0% to 45.0%
===============================================  =============================================

The bad input is a slice whose rows are filled to half the target, which
the former check passed. ``make check-floorplan-util-bad`` runs it. The
routed-layer check had stopped with an error on every routed DEF, since it
read wire shapes through a method that the database does not offer. It now
decodes each wire, and finds M6 in the slice and M7 in the top.

6 Open items
============

* The slew repair on the top's global routes (about 3,000 buffers without a
  violation before it) was not changed or tried.
* ``scripts/level_figures.tcl`` then still passed any slice utilisation up
  to 52%. It now applies the routed band too.
