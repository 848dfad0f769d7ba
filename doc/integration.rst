..
   ============================================================================
   integration.rst
   Notes for integrating the registry into the chip
   ============================================================================

=======================================
FULDA-MRR integration notes
=======================================

1 Design
========

FULDA-MRR is delivered as one hard macro, ``mrr_top``, of 367.3 x 199.8 um
in ASAP7 (release 1.6, run 028 in the run records). It contains four
hardened lookup slices and the top's own logic. It comes in two speed
grades from one mask set, 1.0625 GHz and 1.25 GHz at the slow corner, and
parts are sorted into a grade after test. Each revision's layout is closed
at 800 ps and signed off against the limits of both grades. Its ports, registers and
behaviour are given in "FULDA-MRR interface specification", and its design,
floorplan and clocking in "FULDA-MRR specification". Measured figures are kept
in the run records and in the README.

The SRAM timing and power figures, and every figure that depends on them, are
estimates. The kit gives its SRAM macros in a typical view only, and the
delivered timing views carry a 10% derate on them.

2 Hand-off views
================

The Makefile builds every view from a clean checkout (``make handoff``). The
following table lists them.

==============  ===========================================================
View            Contents
==============  ===========================================================
GDS             Layout of ``mrr_top``, slices and SRAMs merged
LEF             Abstract with pins, obstructions and the M7 supply straps
Liberty         Timing model at each corner: SS 0.63 V 100 C, TT 0.7 V
                25 C, FF 0.77 V 0 C
Netlist         Verilog of the routed design, slices included
SPEF            Parasitics of the routed design at each corner
SDC             Constraints of both modes (``func`` and ``shift``) at
                each grade
==============  ===========================================================

Both revisions of section 8 are delivered with the same set of views, under
``build/handoff/mrr_top`` and ``build/handoff/mrr_slice`` for the base
revision and ``build/handoff/mrr_top_eco`` and ``build/handoff/mrr_slice_eco``
for the atomic quiesce revision. The top's GDS already contains its slices,
so the chip needs only the ``mrr_top`` views of the chosen revision.

Each view serves both grades except the SDC. The hand-off holds four SDC
files for each level, ``<level>_<mode>_1062mhz.sdc`` and
``<level>_<mode>_1250mhz.sdc``, written from the project's constraints with
the grade set. A chip that takes parts of the 1.25 GHz grade uses
``mrr_top_func_1250mhz.sdc`` in mission mode, one that takes parts of the
1.0625 GHz grade uses ``mrr_top_func_1062mhz.sdc``, and both use either
``shift`` file for scan, since shift is the same at both grades. A chip
that takes both grades signs off each with its own SDC.

3 Clocks and resets
===================

The chip must provide the clocks in the following table.

=========  ===========================  ================  ===================
Clock      func                         shift             Relation
=========  ===========================  ================  ===================
clk        941 ps (1.0625 GHz grade)    10 ns (100 MHz)   Core clock
           or 800 ps (1.25 GHz grade)
reg_clk    5 ns (200 MHz)               10 ns (100 MHz)   Asynchronous to clk
=========  ===========================  ================  ===================

The ``clk`` pin reaches every flop and SRAM of the macro, slices included,
between 490 and 590 ps after its edge at the slow corner, with at most
100 ps of skew at every corner, at both grades. Run 028 measured 508.3 to
585.6 ps with 77.3 ps of skew at SS, spare flops included. The chip's
flops that exchange data with the macro should see their clock about the
window's middle after the same edge. The window's SRAM figures rest on the
typical-only SRAM views and are estimates.

Both resets are active low and are synchronised inside the macro. Either may
be applied alone. Their minimum lengths are given in "FULDA-MRR interface
specification", section 7, and must be met for every clock named there.

After ``rst_n`` the engine clears the master table and the log, with
``STATUS.BUSY`` at 1 for 256 cycles. Slice keys and records are not reset.
Software must therefore write every slot of the table, ``CAPACITY`` slots in
batches of up to 16, before it sets ``CONTROL.LOOKUP_EN``. Until then every
lookup is answered with no aperture and logged as a denial. While ``LOOKUP_EN`` is 0 no lookup reads
the table, so the loading batches may each use the whole page range.
Software should wait for ``STATUS.BUSY`` to read 0 before its first staging
write after ``rst_n``.

4 Request and response interfaces
=================================

Each port group answers one lookup a cycle when credits come back in time.
The receiver must return each response credit within 6 cycles of the response
(``rsp<i>_valid`` at 1 to ``rsp<i>_credit`` at 1), 5.6 ns at 1.0625 GHz and
4.8 ns at 1.25 GHz. A longer delay D lowers the
rate of that port group to at least 16 / (10 + D) lookups a cycle. Without
contention the response follows the request handshake after at most 12
cycles. No request is accepted while the slice behind the port is in reset.

5 Port timing
=============

The port budgets count from the mean clock arrival at the macro's registers,
which lies within the insertion window of 490 to 590 ps after an edge at the
``clk`` pin at the slow corner. The chip's clock to its own flops on these
paths should be balanced to the same arrival. The following table gives the
budgets of each grade, as the external delay that the chip may use. The
1.25 GHz grade leaves the chip the same share of the period as the
1.0625 GHz grade.

==================================================  =========  ========  ==========  ========
Ports                                               Direction  Clock     1.0625 GHz  1.25 GHz
==================================================  =========  ========  ==========  ========
req<i>_valid, req<i>_addr, req<i>_op,               In         clk       425 ps      362 ps
req<i>_tenant, req<i>_tag, rsp<i>_credit
req<i>_ready, rsp<i>_valid, rsp<i>_tag,             Out        clk       375 ps      319 ps
rsp<i>_status, rsp<i>_endpoint
reg_req, reg_we, reg_addr, reg_wdata                In         reg_clk   2.5 ns      2.5 ns
reg_ack, reg_rdata                                  Out        reg_clk   2.5 ns      2.5 ns
==================================================  =========  ========  ==========  ========

The minimum external delay is 0 on every port, so the macro meets hold with
no delay outside it. The register port's signals cross into the core domain
inside the macro, so the chip needs no synchroniser on them.

6 Pins and power
================

The following table gives the pin sides of ``mrr_top``.

=========================================  =====================================
Pins                                       Place
=========================================  =====================================
req<i>_*, rsp<i>_*                         South edge in front of u_slice<i>
                                           (west to east), on M5
clk, rst_n                                 Middle of the south edge
reg_*, reg_clk, reg_rst_n                  West edge
scan_en, test_mode, scan_in, scan_out      North edge
VDD, VSS                                   M7 straps over the whole die
=========================================  =====================================

The macro uses M1 to M7. The chip must run its M8 supply straps east to west
over the macro at a 40 um pitch and connect them to every M7 strap of the same
net that they cross. These crossings are the macro's only feed points, and
its IR drop is signed off with them.

The macro's static IR drop is at most 3% of the supply on each rail, measured
from the M8 crossings down. It is shared 1% in a slice and 2% in the top at
1.0625 GHz, with each SRAM taken at 4 mW, and 0.8% and 2.2% at 1.25 GHz,
with each SRAM at 4.71 mW (estimates). The chip's own drop down to its M8
straps is not included and must be budgeted by the chip.

7 Scan
======

The macro has five scan chains. The following table lists them.

=======  ============================  ==========================================
Chain    Ports                         Flops
=======  ============================  ==========================================
0 to 3   scan_in[i], scan_out[i]       Flops of u_slice<i>
4        scan_in[4], scan_out[4]       The top's own flops
=======  ============================  ==========================================

Every flop but the first stage of each synchroniser is on a chain, the
spare flops of section 9 included. In run 028 each slice chain holds 3,906
flops and the top's chain 3,629. Shift runs at 100 MHz on both clocks with
``scan_en`` and ``test_mode`` at 1.
``test_mode`` enables every clock gate and bypasses the reset synchronisers,
so the resets act directly during test. In mission mode both must be 0. The
chain lengths are given in the run records.

8 Revisions
===========

Two revisions are delivered, the base revision and the atomic quiesce
revision. They have the same pins, outline, port budgets, register map and
``ID``, so the chip and its software can take either without change, and the
memory-model review can choose either. The chip selects a revision by the
set of views that it instantiates (section 2). Software tells them apart
only by behaviour.

``CONTROL.ATOMIC_QUIESCE`` is 0 after ``rst_n``, in ``CONTROL`` and in every
slice, and ``reg_rst_n`` alone leaves it as it was. With the bit at 1 the
atomic quiesce revision holds every atomic at the head of its queue while a
batch is pending ("FULDA-MRR interface specification", section 4.3). The
base revision stores and sends the bit and otherwise ignores it, and with
the bit at 0 both revisions answer cycle for cycle alike. A new value takes
effect from the next batch.

The atomic quiesce revision is the base layout with its metal changed. In
each slice one spare flop takes the control bit, 27 spare gates form the new
admit term, and 11 spare buffers drive its long wires (run 028). No cell is added, removed, moved or
resized at either level, and the fill is the same. Its floorplan, pins,
clock tree, port timing and feed points are those of the base revision.
Both revisions give ``SIGNOFF PASS`` at both levels and both grades in
run 028, so either grade may ship either revision. The README gives the
sign-off status of each revision, level and grade.

The following table gives the masks of the two revisions, from the
comparison of their merged GDS (``make eco-layers``, run 028) and the
whole-chip XOR of every layer (``make eco-xor``, run 028).

==========================================  ====================  =================
Layers                                      Slice                 Top
==========================================  ====================  =================
Wells, fin, gate, active, implants, LIG,    Shared                Shared
LISD, V0, Vt and boundary layers
M1, M7 to M9, V6 to V8                      Shared                Shared
M2 to M6, V1 to V5                          Differ                Differ (slices)
==========================================  ====================  =================

The two revisions therefore share every base mask, and a choice between
them after the base layers are released costs only the metal and via masks
that differ.

9 Spare cells
=============

Both levels carry spare gates, spare flops and tie cells for later
metal-only changes, placed as "FULDA-MRR specification", section 12, gives.
Their names start with ``spare_``. The following table gives the spares of
each level and those that the atomic quiesce revision takes.

======================  =============  ==============  ===============
Type                    Slice          Taken (slice)   Top
======================  =============  ==============  ===============
NAND2x1 (LVT)           60             6               24
INVx2 (LVT)             44             4               20
NOR2x1 (LVT)            40             4               16
OAI21x1 (LVT)           34             7               14
AOI21x1 (LVT)           26             3               10
BUFx4 (LVT)             48             7               24
SDFHx3 (LVT) scan flop  12             1               6
TIELOx1 tie             27             0               11
======================  =============  ==============  ===============

A spare gate is free while its inputs sit on a spare tie and its output
drives nothing, and a spare flop while its D sits on a spare tie. A later
change is made on the routed database of the revision that it starts from
by the same stage: the changed RTL is synthesised onto the spare types, the
smallest patch is found against the routed netlist, and each patch cell
takes a free spare. The spare flops already hang on clock leaves of ``clk``
and sit in the scan chains, so a new register needs no clock or chain edit.
No spare flop is on ``reg_clk``, and no delay cell is kept spare, so a
change in the register port's clock domain, or one that needs hold repair,
cannot be made in metal alone.

10 Signal integrity
===================

The macro's timing is signed off without crosstalk analysis. The sign-off
has none, and the router's crosstalk terms and their repair are off at both
levels. The chip's own signal-integrity analysis must therefore cover the
macro's nets, from its routed netlist and SPEF.
