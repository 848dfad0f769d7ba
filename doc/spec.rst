..
   ============================================================================
   spec.rst
   Specification, floorplan and clocking of the registry
   ============================================================================

=======================================
FULDA-MRR specification
=======================================

1 Design
========

FULDA-MRR is the MMIO range registry of the pod switch. It maps a 48-bit pod
address to the endpoint and tenant that own it, and checks every read, write
or atomic against the aperture's permissions and the requester's tenant.
Four lookup slices, one for each port group, each hold a full replica of the
table and answer one lookup a cycle. The top level holds the update engine,
the master table, the denied-access log and the register port. The design is
built in ASAP7 in two speed grades, with a core clock of 1.0625 GHz or
1.25 GHz at the slow corner (section 13).

The behaviour at the ports and registers is given in "FULDA-MRR interface
specification". This document describes how it is built. Figures marked as
estimates rest on the kit's typical-only SRAM views. Measured figures are kept
in the run records under ``runs/`` and in the README.

The RTL of the base revision is frozen at commit b359531. That commit
raises ``reg_ack`` only after ``reg_req`` has been sampled at 1 on three
``reg_clk`` edges in a row, which the testbench's test ``resets`` needs for an
access held across ``rst_n`` whose ``reg_req`` falls soon after the release
(interface specification, section 7). A later change to the RTL cites the sign-off report, review finding or
failing test that needs it.

The following table gives the fixed names of the design.

==========================  ==================================================================
Item                        Name
==========================  ==================================================================
Top level                   ``mrr_top``
Lookup slice                ``mrr_slice``, placed four times as ``u_slice0`` to ``u_slice3``
                            from west to east
Core clock and reset        ``clk``, ``rst_n``
Register clock and reset    ``reg_clk``, ``reg_rst_n``
Modes                       ``func`` (mission), ``shift`` (scan shift)
Sizing parameter            ``FANOUT``, 6 to 8, planned 8
==========================  ==================================================================

2 Table and search tree
=======================

2.1 Table
---------

The table holds ``16 x FANOUT^2`` slots sorted by base page, where a page is
address bits 47:16. A lookup selects the highest slot whose base is at most
the page and then checks that slot's record. Unused slots sit below the first
aperture with base 0, so a gap between apertures needs no slot of its own.
Slot 0's base is kept in a flop key, and a page below it selects no slot, so a
full table may start at any page.

``FANOUT`` is set from the cell count of the first synthesis, to the value
that comes nearest to 25,000 placed cells a slice. The capacity that follows
is given below, is readable in ``CAPACITY`` and is enforced by the engine,
which rejects a slot at or above it.

=======  ========  =========  ===================  ===================
FANOUT   Slots     Root keys  Second-level keys    Third-level nodes
=======  ========  =========  ===================  ===================
6        576       5          30                   36
7        784       6          42                   49
8        1,024     7          56                   64
=======  ========  =========  ===================  ===================

2.2 Search tree
---------------

The search is a static tree of three levels. The root holds ``FANOUT``-1 keys
and the second level ``FANOUT`` nodes of ``FANOUT``-1 keys, all in flops. The
third level holds ``FANOUT^2`` nodes of 15 keys in the node SRAMs, and each
node leads to 16 slots. Every slot's base is stored once, as one of the keys
listed below. A slot ``s`` belongs to third-level node ``n = s / 16`` as key
``k = s mod 16``. Key 0 of a node is the base of the first slot of its
subtree and is stored at an upper level.

====================================  ==========================================  ===========
Slot                                  Key                                         Storage
====================================  ==========================================  ===========
s = 0                                 Slot-0 base                                 Flops
k = 0, n mod FANOUT = 0, n > 0        Root key n / FANOUT                         Flops
k = 0, n mod FANOUT > 0               Key n mod FANOUT of second-level node       Flops
                                      n / FANOUT
k > 0                                 Key k of third-level node n                 Node SRAMs
====================================  ==========================================  ===========

At ``FANOUT`` 8 the flops hold 64 keys (2,048 flops) and the node SRAMs the
other 960. Each level counts the keys that are at most the page. Because keys
are sorted, that count is the index of the subtree, and equal bases resolve to
the highest slot.

2.3 Node word
-------------

A third-level node is one 512-bit word at the node index, split over the two
``fakeram7_64x256`` macros as the following table shows.

==========  ==========  ==============================  ==========================================
SRAM        Keys        Bits of key k                   Remark
==========  ==========  ==============================  ==========================================
Node A      1 to 8      32(k-1)+31 : 32(k-1)            All 256 bits used
Node B      9 to 15     32(k-9)+31 : 32(k-9)            Bits 255:224 unused, kept by every
                                                        read-modify-write
==========  ==========  ==============================  ==========================================

2.4 Record
----------

A record is 64 bits, with the fields given in "FULDA-MRR interface
specification", section 3.1. The records of a slice lie in four banks, with
the bank selected by slot bits 1:0 and the row by slot bits 9:2. The master
table in the top uses the same layout.

3 Memories
==========

The design contains 29 single-port SRAM macros of the kit, each behind a
wrapper module. The following table lists them.

=================  ===================  =============  =====  ===  ==============================
Memory             Macro                Size (um)      Slice  Top  Organisation
=================  ===================  =============  =====  ===  ==============================
Node keys          ``fakeram7_64x256``  33.25 x 46.80  2      0    One word a third-level node
Records            ``fakeram_256x64``   16.72 x 42.00  4      0    Bank slot[1:0], row slot[9:2]
Master table       ``fakeram_256x64``   16.72 x 42.00  0      4    As the records
Denied-access log  ``fakeram_256x64``   16.72 x 42.00  0      1    256 entries, circular
=================  ===================  =============  =====  ===  ==============================

The kit gives both macros in a typical view only, so every SRAM timing and
power figure is an estimate and carries a 10% derate. Read data appears 218 ps
after the clock (estimate), and setup and hold at the inputs are 50 ps each
(estimate). Each macro is taken at 4 mW (estimate), or 4.71 mW at 1.25 GHz
(section 13.1). All signal and supply pins lie on M4, the signal pins along
the west edge.

Every SRAM input is driven from a flop, with the wrapper's update multiplexer
as the only logic between, so that the hold delay cells sit on short paths. A
chip enable is raised only by a valid pipeline stage or an update. The
wrapper asserts that a write never meets a lookup read.

The kit's simulation view of ``fakeram_256x64`` ORs a write into the old word,
which would keep a deleted record valid, and ``fakeram7_64x256`` has no view at
all. The project therefore uses its own model of each macro (``sim/``), in
which a write replaces the word, at both levels.

4 Slice pipeline
================

4.1 Stages
----------

A slice takes one lookup a cycle and answers in order. The following table
lists the stages.

=====  ===========================================================================================
Stage  Work
=====  ===========================================================================================
IN     Request register at the port, then a four-entry in-order admit queue
AD     Admit decision on the queue head
K1     Page compared with the root keys, every second-level key and the slot-0 base
K2     Second-level result selected by the root result, node index registered
N3     Node SRAMs read at the registered index, 15 compares on the 512-bit word, slot registered
R4     Record SRAM read in the bank of the registered slot
CK     Limit, tenant, permission, valid and slot-0 checks
OUT    Response register at the port, and the log record of a denial
=====  ===========================================================================================

The response is valid about nine cycles after the request handshake, which
leaves three cycles of the 12-cycle limit for stages added during timing
closure. The depth of every stage, as the update engine counts it, is a
parameter of one package shared by the slice and the top. A credit is taken
at admission, so the pipeline after AD never stalls. While ``LOOKUP_EN`` is 0
a lookup passes the pipeline without a chip enable and answers no aperture.

4.2 Admit decision
------------------

The queue head is admitted in a cycle when all of the following hold:

* the head is valid,
* a response credit is free,
* no update holds the head, that is no range is pending or the head's page lies
  outside it,
* the update port has not reserved this cycle's SRAM slot.

Admission advances the pointer that selects the next head, so the decision is
a one-cycle loop through a 32-bit range compare. The first RTL writes the
compare plainly in the AD cycle, and placed timing measures the loop.

The loop is then closed by a cycle-exact restructuring. Each queue entry gets
a range flag, and the AD cycle reads the head's flag instead of comparing its
page. The flags follow three rules:

1. When a range arrives, every entry's flag is loaded from a compare of its
   page with the arriving range.
2. An entry written in that same cycle takes its flag from the arriving range,
   and an entry written while a range is pending takes it from the pending
   range.
3. The release clears every flag.

The flag flops are not behind the queue's write-only clock gate, because
rule 1 loads them in cycles without a queue write. The slack of the loop
before and after the change is kept in a run record. The restructured RTL must
give the same responses as the plain RTL, cycle for cycle, on the sustained
workload with ranges arriving at every offset from queue writes and
admissions.

4.3 Compares
------------

Every magnitude compare (key compares, range checks and the limit check) is
built from the MSB-first two-bit compare cell of "Parallel search for maximum
weight" (OpenCores). Each cell takes one bit of each operand and tells whether
they differ and which is larger. The cell results are merged in a select tree
instead of a ripple chain, which gives five levels for a 32-bit page. A slice
contains ``FANOUT^2`` compares in K1 (64 at ``FANOUT`` 8), 15 in N3, the
admit range compare and the limit compare in CK.

5 Updates
=========

5.1 Batch
---------

Software stages a batch of up to 16 entries with its page range and commits
it through the register port. The checks, the hold of lookups inside the
range, the drain and the order of writes are given in "FULDA-MRR interface
specification", section 4.1. The engine waits ``DRAIN_CYCLES`` after it sends
the range, until every lookup admitted before the range arrived has passed R4.
It then writes each entry to the master table and to all slices, and sends the
release with the new generation.

Lookups outside the range go on throughout. Every written slot holds an
aperture within the range before and after the batch, so a lookup outside the
range compares the same way against every changed key and gets the same answer
in every intermediate state. The old base of each written slot is left to
software, since the top keeps no copy of the bases.

5.2 Slice writes
----------------

A record write takes one SRAM slot in the record bank. A third-level base
takes two slots in the node SRAMs, since the slice reads the node word in the
first, replaces the key and writes the word back in the second, ``RMW_GAP``
cycles later. An upper-level base is written to flops and takes no slot. The
engine opens no read-modify-write while another is open, so two keys of one
node in one batch are written in turn.

The engine asserts ``upd_reserve`` a fixed number of cycles ahead of each SRAM
write. The slice then leaves an admission bubble, which reaches the SRAM in the
cycle of the write. All offsets come from the shared package, so a stage added
during closure moves the reserve, the write and the drain together.

Register reads take priority on the master table, so the engine's master-table
write can wait. Each entry's master-table write therefore completes before the
entry's first slot reserve is sent, and nothing stalls the slice sequence
after it. A reserved slot and its write then stay a fixed distance apart.

5.3 Control command
-------------------

The update bus also carries a control command, whose data every slice keeps.
Bit 0 is the lookup enable, and bit 1 is the atomic quiesce bit of section 11.
Keys and SRAMs are not reset, so a slice answers no aperture until software
sets the lookup enable. The engine sends a control command only between
batches, so a change of ``CONTROL`` takes effect from the next batch.

6 Top level
===========

The top contains the register port, the update engine, the master table, the
denied-access log and the 64-bit read latch. The register port crosses into
the core domain by a four-phase handshake (section 7.1). The engine holds the
staging buffer in clock-gated flops, the range, the batch state machine, the
generation counter and the master-table port. The master table holds the
records in four banks for register reads and for the batch checks. The log
takes denials from four four-entry queues, one for each slice, in round robin
into its SRAM, adds the slice number and counts the records that it drops. A
read of a low half latches the whole 64-bit word, and a read of a high half
returns the latch, so no word is read torn.

Register reads of the master table and the log take priority over the engine
and the log writer on the SRAM ports, so every register access has a fixed
longest time. An access whose synchronised request falls before it completes
is dropped without an acknowledge, so a reset of the register port alone
leaves the core ready for the next access. The port raises ``reg_ack`` only
after it has sampled ``reg_req`` at 1 on three ``reg_clk`` edges in a row.
An access that the core performs again after ``rst_n`` can acknowledge after
the master has ended its handshake, and that acknowledge has cleared the
synchroniser by the second edge after ``reg_req`` is sampled at 0, so it is
never taken for the next access. The log writes one entry a cycle,
so denials from more than one slice at full rate fill the queues, and the
excess is dropped and counted.

7 Clocks, resets and test
=========================

7.1 Clocks
----------

The following table gives the clocks in each mode.

=========  ====================  ================  ===================
Clock      func                  shift             Relation
=========  ====================  ================  ===================
clk        941 ps (1.0625 GHz)   10 ns (100 MHz)   Core clock
           800 ps (1.25 GHz)
reg_clk    5 ns (200 MHz)        10 ns (100 MHz)   Asynchronous to clk
=========  ====================  ================  ===================

The crossings between the two domains are the register port's handshake and
the resets, listed below. Each is bounded by a maximum delay of one core
period (941 ps or 800 ps, by grade).

================================  ================  =============================================
Signal                            Direction         Method
================================  ================  =============================================
reg_req                           reg_clk to clk    Two-flop synchroniser
reg_addr, reg_we, reg_wdata       reg_clk to clk    Held stable while reg_req is high, sampled
                                                    after the synchronised request, acted on
                                                    only while the request is still seen
Core acknowledge                  clk to reg_clk    Two-flop synchroniser
Read data                         clk to reg_clk    Written only when an access finishes and
                                                    not reset, captured on the synchronised
                                                    acknowledge
rst_n, reg_rst_n                  To each domain    Reset synchroniser
================================  ================  =============================================

7.2 Resets
----------

``rst_n`` is synchronised in each slice and in the top's core domain.
``reg_rst_n`` is synchronised in the register-port domain and also into
``clk``, so that the core starts no access while the register port is in
reset. Logic uses the synchronised reset synchronously, because the kit's scan
flops have no asynchronous reset. Keys, queue payload, staging, the
register read data and SRAM contents are not reset.

Each reset can be applied alone. What each does, its minimum length in cycles
of every clock that it must clear, and the rule that no port accepts a
transfer while the logic behind it is in reset are given in "FULDA-MRR
interface specification", section 7.

7.3 Test
--------

Every flop but the first stage of each synchroniser is on a scan chain,
stitched by placement. Chain ``i`` (0 to 3) runs through ``u_slice<i>`` from
``scan_in[i]`` to ``scan_out[i]``, and chain 4 through the top's own flops. In
``shift`` both ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. ``test_mode`` enables every clock gate and makes every reset
synchroniser pass the raw reset. The clock gates are the kit's integrated
clock gate behind a wrapper, with the test enable tied to ``test_mode``. They
gate the key registers, the admit queue's payload and the staging buffer.

8 Floorplan
===========

8.1 Outline
-----------

The die is about 2:1. The slices stand in a row along the south edge, from
``u_slice0`` in the west to ``u_slice3`` in the east, and the top's logic and
SRAMs fill a strip along the north edge. A narrow south strip of the top holds
the port buffers and the clock trunk. The following table gives the first-cut
sizes, which are derived in section 10.2.

====================  ====================  ==========================================
Region                Size (um)             Contents
====================  ====================  ==========================================
Die                   about 410 x 215       Whole design
Slice                 about 92 x 144        Lookup slice, hardened
Channel               at most 10 wide       Between neighbouring slices
South strip           about 8 tall          Port buffers and clock trunk
North strip           about 63 tall         Top logic and five SRAMs
====================  ====================  ==========================================

The implemented outline follows the same plan with the measured areas. The
slice is as tall as its taller SRAM column allows, and its width follows from
its routed cell area at 52%, with a growth of 1.10 from the synthesised
netlist to the routed slice. The following table gives the implemented sizes
of release 1.2 (run 018 in ``runs/``) beside those of release 1.1 (run 016).

====================  ======================  ======================
Region                Release 1.2 (um)        Release 1.1 (um)
====================  ======================  ======================
Die                   365.0 x 199.8 (1.83:1)  377.1 x 199.8 (1.89:1)
Slice                 83.6 x 139.6            88.8 x 139.6
Channel               9.1                     6.2
South strip           8.0                     8.0
North strip           44.0, below a 6.0 gap   44.0, below a 6.0 gap
====================  ======================  ======================

Release 1.2 took the hold cells and repair buffers out at their causes
(section 10.2), so the slice became 5.2 um narrower. The die's height is set
by the slice's SRAM column and the top's SRAMs, so a narrower row of slices
lowers the aspect ratio. With the 6 um least channel of release 1.1 the die
would be 1.78:1. The least channel is therefore 9 um, which keeps the die
above 1.8:1 and within the 10 um channel limit.

8.2 Slice
---------

Inside a slice the data flow from south to north and back. Requests enter
along the south edge and pass north through the admit logic to the key flops
and their compares in the middle. The node SRAMs stand together against the
east edge with their pins facing west, so the 512-bit read meets the 15
comparators beside them. The record SRAMs stand against the west edge, and the
check and response logic returns to the south edge. The update bus and the
log cross the north edge.

Only three record banks fit against the west edge (3 x 42 um of 144 um), so
the fourth is placed below the node SRAMs. The following table gives the
macro placement.

====================  =====  ====================================  ===========  =========
Macro                 Count  Place                                 Orientation  Pins face
====================  =====  ====================================  ===========  =========
``fakeram7_64x256``   2      East edge, stacked                    R0           West
``fakeram_256x64``    3      West edge, stacked                    MY           East
``fakeram_256x64``    1      East edge, below the node SRAMs       R0           West
====================  =====  ====================================  ===========  =========

A band about 6 um wide in front of each pin edge is held to a low placement
density, so that the hold cells of section 10.2 can be placed beside the pins.
The base revision places dense groups of spare cells beside the admit
queue's control registers, the update port and the queue entries'
operation bits for the ECO of section 11 (section 12).

The following figure shows the routed slice with north at the top. The SRAMs
are drawn with their instance names, the slice's pins are the red markers on
the north and south edges, the hold cells are highlighted in magenta and the
spare cells in yellow. Wires, fill and all other cells are hidden. The few
hold cells lie mostly at the north edge, where the update bus enters, at
the request ports in the south-west, and beside part of the request
register in the middle of the column. Two of the spares' dense groups
stand in the north of the logic column beside the admit queue's control
registers and the update port, the third in the south-west beside the queue
entries, and the grid clusters run down the column between them. The
picture is drawn from the slice's final DEF of run 026 by
``make doc/img/mrr_slice.png``,
which finds the hold cells and spares by the names that the flow gives
them.

.. figure:: img/mrr_slice.png
   :width: 50%

   Routed slice with its SRAMs, pins, hold cells and spares

8.3 Top
-------

The south strip holds the buffers between the top's request and response pins
and the slices' pins, at most one a signal, and the clock trunk. In the north
strip the log SRAM and the register-port logic stand at the west end, and the
four master-table banks stand in pairs either side of a 66 um open centre,
pins facing inwards, which holds the update engine and the staging buffer.
The channels between slices are kept free of cells, since the update bus and
the log cross them to every slice's north edge. The log queues
lie in the north strip above the slices' north edges. The delayed clock branch
runs north through the channel between ``u_slice1`` and ``u_slice2``.

8.4 Pins
--------

The following table gives the pin placement of the top.

=========================================  =====================================================
Pins                                       Place
=========================================  =====================================================
req<i>_*, rsp<i>_*                         South edge, directly in front of u_slice<i>, on M5
clk, rst_n                                 Middle of the south edge, below the channel between
                                           u_slice1 and u_slice2
reg_*, reg_clk, reg_rst_n                  West edge
scan_en, test_mode, scan_in, scan_out      North edge
VDD, VSS                                   M7 straps over the whole die
=========================================  =====================================================

A slice has its ``req_`` and ``rsp_`` pins on the south edge on M5, its clock
pin at the middle of the south edge, its ``upd_``, ``log_`` and test pins on
the north edge, and its supply pins on M6.

8.5 Layers and power grid
-------------------------

The following table gives the routing layers and the power grid of each
level.

=====  ==========  ==================================================================================
Level  Signals     Power grid
=====  ==========  ==================================================================================
Slice  M1 to M6    M1 and M2 rails, M5 and M6 straps, straps over the macros to reach their M4 pins,
                   supply pins on M6
Top    M1 to M7    As the slice, and M7 straps over the whole die joined to the slices' M6 straps
=====  ==========  ==================================================================================

The chip's M8 straps run east to west at a 40 um pitch. The top's grid is fed
only at the crossings of its M7 straps with those M8 straps, never over whole
straps. The top's M7 straps over each slice stand at the same offsets from
the slice's origin in every copy, and their crossings with the slice's M6
straps are the slice's planned feed points. A VSS and a VDD strap straddle
the middle of each slice, where the top's IR run counts the slice's current.
The M7 pitch follows the slice outline, nine straps of each net to the
slice pitch: 10.56 um before release 1.2, 10.304 um to the 92.736 um pitch
of releases 1.2 and 1.3, and 10.368 um to the 93.312 um pitch of release
1.4 (run 024). The feed points in the sign-off configurations are written
from the top's floorplan by ``make feeds``, which fails when the four
slices do not see the same points.

9 Clock distribution
====================

The core clock runs from its pin along the south strip to each slice's clock
pin at the middle of the slice's south edge. This avoids a climb to the north
strip and back, which would cost about 490 um of wire and about 630 ps. A
branch runs north through the central channel to the top's own flops and
SRAMs, and is delayed to the slices' measured internal insertion delay.

Every flop and SRAM of the die is clocked within one window of 490 to 590 ps
from the ``clk`` pin at the slow corner. The estimated split is about 200 ps
of trunk to a slice's clock pin and 290 to 390 ps inside the slice, and the
top's branch is delayed into the same window.

The port budgets count from the mean clock arrival at the registers. The
slice's port budgets are derived from the top's, with the top's wire and
buffer and the clock offset between the slice's pin and the die's mean arrival
included, and flat timing across the hierarchy checks them. Each speed grade
has its own budgets, derived in the same way and given side by side in
section 13.2. The skew counts every flop and SRAM of the die, so it is
measured flat.

The hold budgets of the slice's inputs are 0 ps from the mean clock arrival,
except the update bus. Its flops in the top's engine bring it to a slice pin
at least 29 ps after the slice's mean arrival at FF (release 1.1, flat), so
its hold budget is 15 ps. The launch does not depend on the period, so the
budget holds at both grades. The requests arrive from the top's ports up to 8 ps
before that mean, so their budget stays at 0 and their hold cells stay in the
slice.

10 Budgets
==========

10.1 Targets
------------

The following table gives the targets at each speed grade and how each is
checked. One layout serves both grades, so a target whose 1.25 GHz entry is
empty is the same at both. Those that the sign-off command does not measure
are checked by the project's own scripts.

===============  ===============================================  ================================  ==========================
Item             1.0625 GHz                                       1.25 GHz                          Checked by
===============  ===============================================  ================================  ==========================
Setup            941 ps less 28 ps uncertainty, 5% OCV,           800 ps, otherwise as 1.0625 GHz,  Sign-off, both levels
                 SS 0.63 V 100 C                                  with at least +20 ps at SS at
                                                                  each level of the base revision
Hold             10 ps uncertainty, 5% OCV, FF                                                      Sign-off, both levels
Requests and     Input 425 ps, output 375 ps, from the mean       Input 362 ps, output 319 ps       Sign-off at the top,
responses        clock arrival                                                                      flat timing script
Register port    2.5 ns each way on reg_clk                                                         Sign-off at the top
Insertion delay  Every flop and SRAM within 490 to 590 ps at SS                                     Own script, flat
Skew             At most 100 ps over every flop and SRAM, at                                        Own script, flat
                 every corner
IR drop          3% a rail, shared 1% in a slice and 2% in the    Shared 0.8% in a slice and 2.2%   Sign-off, both levels
                 top, each SRAM at 4 mW                           in the top, each SRAM at 4.71 mW
Cells            25,000 a slice and 14,000 in the top, first                                        Own script, placed count
                 cut (section 10.2)
Cell limit       Twice the above, with the synthesised netlist                                      Sign-off
                 held to 1.5 times the limit
SLVT             At most 35% of the cells at each level                                             Own script
Utilisation      52% in the routed slice, within the band of                                        Own script
                 section 10.2
Latency          At most 12 cycles without contention                                               Testbench figure
Throughput       One lookup a cycle a slice, 4.25 G lookups/s     5.0 G lookups/s in all            Testbench figure
                 in all
===============  ===============================================  ================================  ==========================

The slice's IR run is fed only at the planned crossings of the top's M7
straps with its M6 straps, so that the drop along M6 between crossings is
counted at the slice level. The top's run is fed at the M8 crossings of
section 8.5.

10.2 Derived sizes and margins
------------------------------

**Slice outline.** Utilisation is the standard-cell area (logic, buffers,
hold cells, clock tree and taps, without fill) over the slice core area less
the macros, and the 52% binds the routed slice. The outline is therefore set
from the synthesised area times the growth measured at the first placement
and clock tree. The first cut, derived in the following table, takes 25,000
cells at an average of about 0.15 um2, of which about a seventh are scan flops
of 0.36 um2.

===================================  ==========================================  ==============
Quantity                             Derivation                                  Value
===================================  ==========================================  ==============
Standard-cell area, routed           25,000 x 0.15 um2                           3,800 um2
Core less macros at 52%              3,800 / 0.52                                7,330 um2
Macro area                           2 x 1,556 + 4 x 702                         5,920 um2
Slice core area                      7,330 + 5,920                               13,250 um2
Slice outline                        Taller than wide                            92 x 144 um
Utilisation counting macros          (3,800 + 5,920) / 13,250                    73%
===================================  ==========================================  ==============

The slice is taller than wide because a wider slice would widen the die and
leave more of the north strip empty. The 144 um height holds the two node
SRAMs and a record bank in the east column (135.6 um). The 92 um width holds
the west record column (16.7 um), the east column (33.3 um) and a logic column
of about 42 um between them.

**Utilisation band.** The outline is rounded up to the site width (0.054 um)
and the row height (0.27 um), which lowers the routed utilisation by up to
0.3 points. Release 1.2 sizes it for a growth of 1.10 from the synthesised
and scan-swapped area (2,482.9 um2) to the routed cells, and run 018 measured
1.09 (2,709.1 um2). Releases up to 1.1 used 1.25, when hold cells and repair
buffers made up a fifth of the routed slice. A growth 0.05 off the setting
moves the routed slice by up to 2.4 points (52 x 0.05 / 1.10). The ECO of
section 11 adds no cell, since it builds its cells from the spares of
section 12, which add about 0.5 points. The routed slice is held to 49.5% to
52.5%. Run 020 measured 52.4% routed and 50.6% placed with the spares, so
release 1.3 kept the outline of release 1.2, close to the band's top.
Release 1.4 closes the slice at 800 ps, and its outline is derived again by
the same method from the synthesised area of that netlist (section 13.5).
Run 025 measured 51.7% routed and 49.3% placed, with a growth of 1.11 from
the synthesised and scan-swapped area (2,447.9 um2) to the routed cells
(2,724.1 um2). The layout of the RTL mended at core reset measures 51.4%
routed and 49.3% placed, with 2,712.6 um2 of routed cells (run 026).

The placed slice has no clock tree, hold cells or routed repair yet. These
added 1.8 points in run 018 (50.1% placed, 52.0% routed), against 7.5 points
in run 009, so the placed slice is held to 47.7% to 50.7%. The floorplan
check applies the placed band to a layout without signal wires and the
routed band otherwise.

**Die and aspect.** The width is the row of slices with its channels and a
margin of about 6 um at each side, 4 x 92 + 3 x 10 + 2 x 6 = 410 um. Half of
that is 205 um. The height must also hold the 8 um south strip, the 144 um
slices and a north strip with the 42 um SRAMs, the engine, the log queues and
the east-to-west run of the update bus and four log buses (about 330
signals). This gives about 215 um, or 1.9:1.

**Channel.** The slices' buses leave through their south and north edges, so
a channel carries only the top's power and, in the central channel, the
delayed clock branch and the reset. The 10 um limit is the width budget of the
row of slices above.

**Insertion window.** The insertion delay is at most 590 ps and the skew at
most 100 ps, so every flop and SRAM must lie within 490 to 590 ps. A tree that
balanced the slice clock pins with the top's own flops at about 200 ps would
leave those flops about 390 ps ahead of the slices' flops, so the top's branch
is delayed instead (section 9).

**Credit loop.** Let L be the cycles from a lookup's admission until a credit
returned for its response can be used again, without the receiver's delay D
from ``rsp<i>_valid`` at 1 to ``rsp<i>_credit`` at 1. The 16 credits
circulate in a loop of L + D cycles, so a slice runs at full rate while
L + D is at most 16, and at 16 / (L + D) lookups a cycle otherwise. The
planned stages give about L = 8 (AD to OUT, the credit's input register and
the counter update). The rule is stated for L = 10, so that it holds with up
to two stages added between AD and OUT during closure. The receiver must
therefore return each credit within 6 cycles for full rate, and a later return
gives at least 16 / (10 + D), for example 0.89 lookups a cycle at D = 8.

**Hold cells at the SRAM inputs.** At the fast corner an SRAM input needs
55 ps of hold (estimate, derated) plus 10 ps of uncertainty and a few tens of
picoseconds of local skew, against about 33 ps of flop clock-to-output. With
the SRAM clocked with its flops, a hold buffer gives about 12 ps at FF, so
about five are needed on each of a slice's 824 SRAM input pins (2 x 264 and
4 x 74). Releases up to 1.1 placed 2,181 such cells a slice. From release
1.2 each SRAM has a clock buffer of its own, fed three levels above the
leaves and sized to arrive 32 ps (SS, placement estimate) ahead of the
slice's mean flop, so that the SRAM captures before the launching flop's
data changes. The lead is what the die's insertion window leaves beside the
spread of the flops. The top's SRAMs run 20 ps ahead of the top's registers
in the same way. Run 018 places 170 hold cells at the SRAM inputs of a slice
and 31 at the top's. The 6 um band in front of each pin edge stays, for the
repair of a later base revision. It holds no spares.

**Cell counts.** At ``FANOUT`` 8, its largest allowed value, a slice placed
20,555 cells up to release 1.1, so the first cut of 25,000 could not be
reached. Of its 4,344 hold cells, 2,181 served the SRAM inputs, 1,577 the
scan shift paths and 586 flops fed from the ports, and the top's 19,603
cells held 2,518 hold cells and 5,197 repair buffers. Release 1.2 removes
them at their causes. The SRAMs clock ahead of their flops (above), each
scan chain is ordered after the clock tree so that neighbours share a clock
leaf, hold repair may use the kit's delay cells, the update bus's hold
budget follows the launch that the flat timing shows (section 9), and the
router's cures against crosstalk, which no limit asks for, are off. No
logic is added or removed to meet a count. The following table gives the
first cut, the placed cells of each release and the plan.

======  =============  ===============  ===============  ===============  ===============  ===============  ===============  ===============
Level   First cut      Release 1.1      Release 1.2      Release 1.3      Plan of 1.3      Release 1.4      Release 1.5      Release 1.6
======  =============  ===============  ===============  ===============  ===============  ===============  ===============  ===============
Slice   25,000         20,555           16,627           16,871           16,900           16,129           16,057           16,057
Top     14,000         19,603           13,341           13,506           13,500           13,701           13,510           13,532
Design  114,000        101,823          79,849           80,990           81,100           78,217           77,738           77,760
======  =============  ===============  ===============  ===============  ===============  ===============  ===============  ===============

Release 1.4 maps the slice afresh at 800 ps, which gives 4.4% fewer
placed cells and about the same area (run 025). Release 1.3 adds 291
spares to each slice and 125 to the top (section 12),
which the plan of release 1.3 counts. Run 020 gives the counts of release
1.3, run 026 those of release 1.5, laid out from the RTL mended at core
reset, and run 028 those of release 1.6, whose top carries the mended
register decode and whose slices are those of release 1.5.

**IR drop.** The 3% a rail is 18.9 mV at 0.63 V, and is shared 1% (6.3 mV) in
a slice and 2% (12.6 mV) in the top, since the drops of the two levels add.
One SRAM at 4 mW draws 6.3 mA at 0.63 V, so 1 ohm of M6 between a feed point
and an SRAM costs the whole slice share. At 1.25 GHz the shares are 0.8%
(5.0 mV) and 2.2% (13.9 mV), and an SRAM at 4.71 mW draws 7.5 mA, so the
same ohm would cost one and a half times the slice's share. The slice's M6 straps must therefore
carry each SRAM's current to the nearest M7 crossings through far less than
1 ohm, and the top's M7 straps are placed over the SRAM columns and the logic
column of each slice.

11 ECO
======

11.1 Change
-----------

The atomic quiesce change holds every atomic (op 2) at the head of its admit
queue while a batch is pending, whenever ``CONTROL.ATOMIC_QUIESCE`` is 1 in
the slice. An atomic that reaches the queue head while a batch is pending
then waits for the new table, wherever its page lies. The top stores the bit
and sends it with the rest of ``CONTROL`` in both revisions, so the top's RTL
is the same in both.
The following table gives what each revision holds while a batch is pending.

==================  ==================  ============================================
Revision            ATOMIC_QUIESCE      Held at the queue head
==================  ==================  ============================================
Base                0 or 1              Lookups inside the range
Atomic quiesce      0                   Lookups inside the range
Atomic quiesce      1                   Lookups inside the range, and every atomic
==================  ==================  ============================================

The bit resets to 0 at the top and in every slice with ``rst_n``. The engine
sends a control command only between batches, so a batch is governed by the
last value written before its ``COMMIT``, and a write during a batch takes
effect from the next one. The outcomes where an atomic meets a batch, a
reset or a change of the bit are given in "FULDA-MRR interface
specification", section 4.3.

11.2 Control flop and admit term
--------------------------------

Each slice's update port keeps the bit in one new flop, loaded from data bit
1 of the control command in the same cycle as the lookup enable, and reset
by the slice's synchronised reset. The admit queue forms a hold term for
each entry from the entry's range flag, the operation bits of its payload
and this flop:

``hold_slot[slot] = range_flag[slot] | (atomic_quiesce & op == OP_ATOMIC)``

The decision takes ``range_pending & hold_slot[read_ptr]`` in place of
``range_pending & range_flag[read_ptr]``. Every input of the term is a flop
that the admission does not change in the same cycle, so the term is settled
ahead of the head select. The loop from the read pointer through the head
select to the admission is therefore as long as in section 4.2. An atomic
that is held is not admitted, takes no credit and passes no SRAM, so
``DRAIN_CYCLES`` and the write sequence of section 5 are unchanged.

``CONTROL`` is kept in the update engine, which is reset by ``rst_n`` alone.
``reg_rst_n`` resets neither ``CONTROL`` nor the slices' copy, so the two stay
equal through a reset of the register port.

With the bit at 0, the atomic quiesce revision must give the base revision's
responses cycle for cycle on the sustained workload and on the updates run,
and its admit queue, driven by its own update port, must equal the base
queue from reset under every input sequence.

11.3 ECO limits
---------------

The ECO is a script on the base revision's routed databases, with the RTL
change as a patch in ``eco/`` that the build applies to a copy. From release
1.3 it changes metal only, so that both revisions share every base mask
(section 12). No cell may be added, removed, moved or resized at either
level, the 200-cell limit a slice and the 50-cell limit at the top still
stand, and the floorplan, pins, macros and clock tree stay frozen. Setup,
hold and slew are repaired only by wiring spare buffers and inverters into
the patch. Both revisions are shipped, so that the memory-model review can
choose either, and both must pass sign-off at both levels and both speed
grades, the ECO with its own configurations and the same limits.

11.4 Metal-only method
----------------------

The patched RTL is synthesised with the spare types of section 12 as the
only gates. The smallest patch is then found against the routed base
netlist rather than taken as whole fan-in cones. Both netlists are simulated
on the same random values of every register output, SRAM output and input
port, and a base net is sought whose loads, moved onto one net of the new
synthesis, give every changed register's D pin its new value and leave
every other register's pins, every SRAM input and every output port
unchanged. Only D pins are compared, since the scan multiplexer lies inside
each scan flop, so the random values of ``scan_en`` and ``test_mode`` do no
harm. Base nets whose value is constant, spare outputs among them, are
never taken for a cut. The patch is that
net's fan-in in the new synthesis, cut wherever a net carries the value of a
base net, together with the fan-in of each register that the base lacks.
For the atomic quiesce change the net found is the base's held term, and
the patch holds 24 gates and the control flop, against 101 gates and the
flop for the whole cones of the changed registers (section 12).

Each patch cell is first placed at the weighted mean of the cells on its
nets, takes the nearest free spare of its type, and is then moved to the
free spare or swapped with the patch cell of its type that most shortens
its weighted nets. A net's weight grows with the square of its setup
shortfall below 200 ps, timed before the patch is placed, so that the
cells on the admit loop sit where its wires are short and the wires of
early inputs take the length. A spare gate is free while its inputs sit
on a spare tie and its output drives nothing, and a spare flop while its
D sits on a spare tie. The control flop is a spare flop, so it keeps its clock
leaf and its place in the scan chain. The base driver of the moved net and
the gates that fed only that driver stay placed. Their inputs that sit on
live nets are moved to the nearest spare tie, so that they neither load
the patch nor float, and the driver's output is left open. A load of the
patch farther than 40 um from its driver is moved behind a free spare
buffer, or else a pair of free spare inverters, within 10 um of the driver.
After routing, a net still over its slew limit takes one within 45 um and
is routed again, and the stage fails if any net stays over. Only the nets
whose pins changed are routed again, incrementally, and the fill stays in
place.

Random values can mistake a rare function for another, so the patched
layout is proved equal to the patched RTL by the sign-off's equivalence
check and by the project's own proof.

12 Spare cells
==============

Both levels of the base revision carry spare gates, spare flops and tie
cells, so that a later change can be built in metal alone. The types were
chosen by synthesising the atomic quiesce RTL with them as the only gates.
The following table gives the cells of the whole fan-in cones of the
changed registers in that synthesis, and the spares placed at each level.

==========================  ==============  ==============  ==============
Type                        Whole cones     Slice spares    Top spares
==========================  ==============  ==============  ==============
``NAND2x1`` (LVT)           30              60              24
``INVx2`` (LVT)             21              44              20
``NOR2x1`` (LVT)            20              40              16
``OAI21x1`` (LVT)           17              34              14
``AOI21x1`` (LVT)           13              26              10
``BUFx4`` (LVT)             0               48              24
``SDFHx3`` (LVT) scan flop  1 new           12              6
``TIELOx1`` tie             0               27              11
Total                       102             291             125
==========================  ==============  ==============  ==============

A slice holds twice the whole cones of each type, so that a second change
of the same size still finds its spares even where no smaller patch
exists, and two buffers a cluster for repair. The gates are LVT, since a
patch's cones lie on loops that were closed with the faster flavour. The
291 spares are 1.7% of the slice's placed cells, within the 3% limit. No
delay cell is kept spare, so hold can be repaired only with buffers. The top holds about
1% of its placed cells with six spare flops, though its ECO needs none.

From release 1.4 the spare flops are ``SDFHx3`` LVT, the scan version of
``DFFHQNx3`` LVT, to which the spare synthesis maps the control flop. Release
1.3 used ``SDFHx1`` RVT. In the atomic quiesce revision that flop starts
the admit loop, with 120 ps from clock to output into the patch's three
loads, and the loop read -38.6 ps at 800 ps (run 023, section 13.3). A metal-only change
cannot resize the flop, so the base layers must carry the strong one.

Spares are placed after the first global placement, in clusters of ten
gates that share one tie cell. In a slice 60% of the gates and half the
flops form dense groups around points that are found from the placed
design: the mean place of the admit queue's control registers
(``read_ptr``, ``count``, ``credits``, ``adm_valid``), that of the update
port's cells and, from release 1.4, that of the queue entries' operation
bits (``entry_q[20]`` and ``entry_q[21]`` of each entry). The last group
was found by query from the rectified patch of section 11.4, whose terms
read those bits about 100 um from the admit decision, so that a term and a
spare buffer for the long run can start beside them. The other clusters are spread evenly over the points of a
square lattice that fall on logic, away from the macros and their halo.
The lattice pitch is 16.3 um in a slice and 36.3 um at the top, and a
slice's 11 grid clusters stand about 17 um apart along its logic column. Each grid flop stands
beside a grid cluster, so that a tie and spare buffers lie at hand. Every
spare is fixed, so that no later stage moves it.

Spare gates have every input on their cluster's tie. Gates, tie cells and
tie nets are dont_touch, so that no repair buffers or splits a tie.
Spare flops are scan flops with D on the nearest tie. They join the
level's clock before the tree is built, so each hangs on an existing leaf,
and the chain stitch takes them into the chains by place. Spare flops are
not dont_touch, since the tree builder refuses such a sink. Spares form a
cell class of their own. The spares add 29.1 um2 to a slice (28.8 um2 with
the flops of release 1.3), about 0.5 points of utilisation (section 10.2).


13 Speed grades
===============

13.1 Grades
-----------

From release 1.4 the registry comes in two speed grades, 1.0625 GHz and
1.25 GHz. Parts of both grades come from one mask set and are sorted by
speed after test, so the layout of each revision must meet the limits of
both grades. Both levels are closed at 800 ps and signed off at each grade
from the same layout. The 1.0625 GHz grade is signed off by ``mrr_slice``,
``mrr_top``, ``mrr_slice_eco`` and ``mrr_top_eco`` with the constraints'
default grade, and the 1.25 GHz grade by ``mrr_slice_fast``,
``mrr_top_fast``, ``mrr_slice_fast_eco`` and ``mrr_top_fast_eco`` with
``SPEED_GRADE`` set to ``1.25``.

The following table gives the items that differ between the grades. The
clock uncertainty, the register port, scan shift, the die-area goals, the
cell ceilings, the layers and the latency are the same at both.

=================================  ====================  ====================
Item                               1.0625 GHz            1.25 GHz
=================================  ====================  ====================
Core clock in func                 941 ps                800 ps
Crossings and asynchronous inputs  Bounded to 941 ps     Bounded to 800 ps
Static IR drop share of 3%         1% slice, 2% top      0.8% slice, 2.2% top
SRAM power in the IR runs          4 mW                  4.71 mW
Throughput                         4.25 G lookups/s      5.0 G lookups/s
=================================  ====================  ====================

The SRAM power is the 4 mW estimate scaled with the clock (4 x 1.25 /
1.0625 = 4.706 mW) and rounded up. The drops of run 020, 0.44% in a slice
and 1.65% at the top, scale in the same way to about 0.52% and 1.94%, so
0.2 points of the slice's share pass to the top.

13.2 Port budgets
-----------------

The 1.25 GHz grade leaves the chip the same share of the period as the
1.0625 GHz grade. The top's request budget is 425 / 941 of 800 ps and its
response budget 375 / 941 of it, rounded up to 362 ps and 319 ps. The
slice's request and response budgets add 40 ps of top wire and one buffer
to the top's (section 9), its update bus and log take half the period, and
the scan ports of both levels take 40% of it. The following table gives the maximum external delay of each group of ports
from the mean clock arrival at both grades.

==========================================  =====  =========  ============  ==========  ==========
Ports                                       Level  Direction  Clock         1.0625 GHz  1.25 GHz
==========================================  =====  =========  ============  ==========  ==========
req<i>_valid, req<i>_addr, req<i>_op,       Top    In         clk           425 ps      362 ps
req<i>_tenant, req<i>_tag, rsp<i>_credit
req<i>_ready, rsp<i>_valid, rsp<i>_tag,     Top    Out        clk           375 ps      319 ps
rsp<i>_status, rsp<i>_endpoint
reg_req, reg_we, reg_addr, reg_wdata        Top    In         reg_clk       2.5 ns      2.5 ns
reg_ack, reg_rdata                          Top    Out        reg_clk       2.5 ns      2.5 ns
req_valid, req_addr, req_op, req_tenant,    Slice  In         clk           465 ps      402 ps
req_tag, rsp_credit
req_ready, rsp_valid, rsp_tag, rsp_status,  Slice  Out        clk           415 ps      359 ps
rsp_endpoint
upd_*                                       Slice  In         clk           470.5 ps    400 ps
log_*                                       Slice  Out        clk           470.5 ps    400 ps
scan_in, scan_out                           Both   Both       clk, reg_clk  376.4 ps    320 ps
Crossings, rst_n, reg_rst_n                 Both              None          941 ps      800 ps
==========================================  =====  =========  ============  ==========  ==========

The last row is a bound of one core period rather than a budget. Every
minimum external delay is 0 ps except the update bus's, whose hold budget
is 15 ps at both grades, since the launch from the engine's flops that sets
it does not depend on the period (section 9).

13.3 Trial timing
-----------------

Run 023 signed off the layouts of release 1.3 (run 021) at 1.25 GHz, with
timing alone. The following table gives the setup endpoints under +20 ps at
SS in func mode by class, each endpoint counted in the first class that it
matches.

==================  ====================  =========  ===========  ==================================================
Configuration       Class                 Endpoints  Worst slack  Worst path and cause
==================  ====================  =========  ===========  ==================================================
Slice, base         Upper search compare  4          +12.3 ps     ``u_admit.adm_page[6]`` to
                                                                  ``u_upper.second_pass_q[7][6]``. The page fans out
                                                                  to the 8 x 8 compare of the second pass, and the
                                                                  layout's repair stopped at its 941 ps goal.
Slice, ECO          Admit loop            1          -38.6 ps     ``spare_flop_10/QN`` to ``u_admit.credits[4]``,
                                                                  through the patch's spare flop, gates and long
                                                                  run (below).
Slice, ECO          Update bus            4          -9.7 ps      ``u_update.data[1]`` to ``u_admit.range_flag[2]``,
                                                                  from the update port's registers into the same
                                                                  patch.
Slice, ECO          Upper search compare  4          +12.2 ps     As in the base slice.
Top, base and ECO   None                  0          +29.9 ps     ``u_denial_log.turn[0]`` to
                                                                  ``u_denial_log.write_data[5]``.
==================  ====================  =========  ===========  ==================================================

No endpoint lies under +20 ps in the other classes, which are the node and
record SRAM reads, the request and response ports, the log, the engine, the
crossings and, at the top, the slice pins. Hold does not depend on the
period and reads as at 1.0625 GHz, +11.2 ps in the slice, +10.8 ps in the
ECO slice and +6.6 ps at the top (FF).

In the ECO slice the atomic quiesce bit leaves a spare flop (``SDFHx1``,
RVT, 120 ps from clock to output into three loads). It then passes ten x1
and x2 LVT spare gates and a long run, where an ``INVx2`` spare drives
19.7 fF with a slew of 131 ps, before the base cone's OR3 into ``credits``.
The hold terms are formed at the queue entries' operation bits, about
100 um from the decision.

The top's sign-off failed one slack item, the minimum period that each
slice's timing view gives for its clock pin, 832.7 ps for the base slice and
885.7 ps for the ECO slice. A view's minimum period is the period less the
slice flow's own worst setup slack when the view was written (941 - 108.3
and 941 - 55.3 ps). The flow's timer reads about 5% more delay than the
sign-off on the same path (-7.8 ps against +30.9 ps on the ECO's admit
loop), so the view is pessimistic by about that much.

Flat timing across the hierarchy at 800 ps gives +1.3 ps at SS in the base
revision, on the response path of ``req3_ready``. Its setup falls by 85 ps
from the 941 ps grade, because the share inside the macro falls from
941 - 375 to 800 - 319 ps. The ECO gives -55.1 ps on the admit loop from
``u_slice1/spare_flop_10`` to ``u_admit.credits[4]``. At 1.0625 GHz the
same loop of release 1.3 read +102.4 ps at sign-off and +85.9 ps flat.

13.4 Closure plan
-----------------

Both levels are synthesised, placed, given their clock trees, routed and
repaired with the constraints of the 1.25 GHz grade (800 ps and its port
budgets). The same layout is then signed off at both grades. Each revision
is held to the targets of section 10.1 at both grades, with hold positive
at every corner in both modes, the die at least 1.8:1 with channels of at
most 10 um (section 8.1) and every scan chain shifting. The admit loop of
the atomic quiesce revision must be positive at 800 ps. The following table
gives the fix for each item of the trial that misses its target.

==========================  ==========================================================================
Item                        Fix
==========================  ==========================================================================
Upper search compare        Sizing, buffering and LVT repair at 800 ps. No class needs SLVT, so none
                            is used, and the 35% limit is kept in reserve.
Slice view minimum period   The slice is closed at 800 ps in the flow's own timer with margin. The
                            view's minimum period is 800 ps less that slack, so the flow's worst
                            setup slack at 800 ps must not be negative.
ECO admit loop and          The spare flops become ``SDFHx3`` LVT (section 12), so the atomic
update bus                  quiesce bit leaves a strong flop. A third dense group of spares stands at
                            the queue entries' operation bits, where the patch's terms start, so
                            that the long run to the decision begins at a spare buffer. The spare
                            mix stays as in release 1.3.
==========================  ==========================================================================

The clock schedule is unchanged. The insertion window, the SRAM leads (a
slice's SRAMs 32 ps ahead of its mean flop and the top's 20 ps ahead of its
registers) and the slice pin aim stay, and no class needs useful skew. The
floorplan is unchanged but for the slice outline, which is derived again
at 52% from the synthesised area by the method of section 10.2, so that
the slice core follows the 800 ps netlist. Repair at 800 ps grows the
routed cells more than at 941 ps, so the growth setting rises from 1.10 to
1.13, a little above the growth measured at 800 ps, to keep the routed
slice inside its band. The pin sides and order, the power feed scheme and
the top's structure stay.

13.5 Area and clock budgets
---------------------------

**Area.** The routed slice of release 1.3 stands at 52.4% (run 020) in its
band of 49.5 to 52.5%, which leaves 0.1 point, about 5 um2 of cells, before
the outline must be derived again. The outline is therefore derived again
from the 800 ps netlist. The die-area goals then bound the slice's width. At
the heights of release 1.3 the top's goal of 76,100 um2 lets the die widen
by about 15.9 um, or 4.0 um a slice, which binds before the slice's own goal
of 12,520 um2 (89.7 um wide).

**Clock.** Run 020 placed every clock arrival between 497.4 and 582.5 ps at
SS with 85.0 ps of skew. This leaves 7.4 ps below the window, 7.5 ps above
it and 15 ps of skew. In the trials of release 1.2, leads of 30 to 50 ps
put SRAMs at 484.5 to 488.1 ps, below the window (design review, finding
R5-1), and the leads were cut to 32 ps in a slice and 20 ps at the top to
keep them inside it. Any further SRAM lead or useful skew must therefore
come out of the 7.4 ps below the window and the 15 ps of skew. The plan
spends none of it.
