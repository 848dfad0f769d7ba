..
   ============================================================================
   011-eco-margins.rst
   Clock-leaf and SRAM-input margins left for the ECO
   ============================================================================

=========================================
Run 011: ECO margins
=========================================

The ECO of the specification, section 11, adds one flop to each slice on an
existing clock leaf near the update port's control flops, changes a few gates
of the admit term and may add hold cells. This run measures what the routed
layouts of run 009 leave for that. Every figure is a what-if on the
extracted layouts, and no ECO was placed.

1 Clock leaves
==============

The flat design of the clock-tree check (``scripts/flat_design.tcl``) was
loaded at SS without derates, the four slices read through their own netlist
and parasitics. The earliest sink is ``u_slice0/u_rec_1.u_macro/clk`` at
493.9 ps and the latest ``u_slice1/u_upper.second_pass_q[5][4]`` at 585.4 ps.
A later sink breaks the 590 ps end of the window before it breaks the
100 ps skew (593.9 ps), so the window binds at SS. The skew leaves 40.9 ps at TT and 58.5 ps at FF.

The load on one leaf net of ``u_slice1``, the slice whose pin is latest, was
replaced by a lumped 2, 10 and 20 fF, and the rise of the latest sink on that
leaf gave the leaf's sensitivity. An added flop brings 0.45 fF of clock pin
(``SDFHx1``, SS) and about 0.25 fF of wire, the leaves' own mean, so 0.7 fF.
The hold limit is the worst hold slack at FF over the data and scan inputs of
the leaf's flops, read flat with the derates, against the leaf's sensitivity
at FF. The following table gives the leaves of the update port and the admit
queue, with the worst leaf of the die first.

==========================  =========  =====  =======  =========  =======  =========  ======
Leaf net in ``u_slice1``    Driver     Sinks  Latest   SS slope   Window   FF hold    Flops
                                              (ps)     (ps/fF)    (fF)     (fF)
==========================  =========  =====  =======  =========  =======  =========  ======
``clknet_leaf_93_clk``      BUFx8      6      585.4    1.02       4.5      32         6
``clknet_leaf_87_clk``      BUFx12f    15     582.6    0.65       11.4     47         16
``clknet_leaf_43_clk``      BUFx12f    19     553.7    0.61       59       44         63
``clknet_leaf_90_clk``      BUFx12f    14     554.6    0.64       55       62         79
``clknet_leaf_7__04666_``   BUFx8      4      556.4    1.03       33       38         47
``clknet_leaf_4__04668_``   BUFx8      24     561.4    0.89       32       40         46
==========================  =========  =====  =======  =========  =======  =========  ======

The window column is the extra capacitance that brings the leaf's latest sink
to 590 ps, and the FF hold column the one that takes the worst hold slack of
its flops to 0 (15.2, 14.6, 12.9, 19.3, 18.4 and 16.8 ps, at 0.48, 0.31,
0.29, 0.31, 0.49 and 0.42 ps/fF). The flops column divides the smaller by
0.7 fF. ``clknet_leaf_43_clk`` drives ``u_update.lookup_enable``, the flop of
the same control command, and is the leaf that the new flop belongs on. One
flop there adds 0.4 ps at SS and takes 0.2 ps of hold at FF. The worst leaf
takes six flops, or ten clock pins with no wire, before the window fails.
The ``_04666_`` and ``_04668_`` leaves lie behind the admit queue's and the
update port's clock gates.

2 SRAM inputs
=============

The routed slice was timed by the flow's timer on its extracted parasitics,
with the derates of the constraints, at SS for setup and at FF for hold. The
following table gives the least slack into each SRAM and the input it
falls on.

==================  ==========================  ==========================
SRAM                Setup slack, SS             Hold slack, FF
==================  ==========================  ==========================
``u_node_a``        152.8 ps, ``addr_in``       26.9 ps, ``wd_in``
``u_node_b``        117.0 ps, ``addr_in``       29.0 ps, ``wd_in``
``u_rec_0``         127.5 ps, ``addr_in``       18.6 ps, ``wd_in``
``u_rec_1``         157.4 ps, ``wd_in``         23.1 ps, ``wd_in``
``u_rec_2``         142.9 ps, ``wd_in``         24.5 ps, ``wd_in``
``u_rec_3``         145.8 ps, ``addr_in``       20.0 ps, ``wd_in``
==================  ==========================  ==========================

Delay added to a data path into an SRAM costs setup at SS one for one. The
least budget is 117.0 ps at ``u_node_b``'s address, four ``BUFx2`` hold
cells at about 27.5 ps each at SS. A capture clock made later costs hold at
FF one for one, so the least budget is 18.6 ps at FF at ``u_rec_0``'s write
data, about 34 ps as read at SS (the tree's FF insertion is 0.55 of its SS
one). The same later clock also delays the read data, and the paths out of
the node SRAMs have 68.9 ps (``u_node_b``) and 83.6 ps (``u_node_a``) of
setup at SS.

The slice's sign-off hold slack of +11.2 ps lies on a scan shift path
(``u_update.rec_data[1][44]`` to the scan input of ``u_update.rec_data[4][44]``),
not at an SRAM, so an SRAM input keeps at least 18.6 ps.

3 Not covered
=============

* The sensitivities come from a lumped load on each leaf, not from a placed
  and routed flop. The clock slew at the leaf's sinks was not read.
* The SRAM figures are the flow's timer, which aims at the sign-off reading,
  not the sign-off command itself. Its hold report lists only the five worst
  paths, none at an SRAM.
* Paths that the ECO's admit term adds were not timed.
