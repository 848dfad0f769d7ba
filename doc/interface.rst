..
   ============================================================================
   interface.rst
   Ports, registers and behaviour seen at the boundary
   ============================================================================

=======================================
FULDA-MRR interface specification
=======================================

1 Overview
==========

FULDA-MRR answers one lookup a cycle on each of four port groups. A lookup
carries a 48-bit pod address, an operation and the requester's tenant, and
the answer gives the owning endpoint or the reason for a denial. Software
loads and changes the table through a 32-bit register port in its own clock
domain. Everything in this document can be observed at the ports of
``mrr_top``, and the testbench and the reference model are written from it.

A page is address bits 47:16. All page comparisons are unsigned.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test ports.

=============  ====  ====  ====================================================
Port           Dir   Bits  Description
=============  ====  ====  ====================================================
clk            in    1     Core clock, 1.0625 GHz (941 ps) or 1.25 GHz (800 ps)
rst_n          in    1     Core reset, active low, asynchronous assertion
reg_clk        in    1     Register-port clock, 200 MHz, asynchronous to clk
reg_rst_n      in    1     Register-port reset, active low
scan_en        in    1     Scan shift enable, 0 in mission mode
test_mode      in    1     Test mode, 0 in mission mode
scan_in        in    5     Scan chain inputs (chain i in slice i, chain 4 in
                           the top's own logic)
scan_out       out   5     Scan chain outputs
=============  ====  ====  ====================================================

2.2 Request and response interfaces
-----------------------------------

Each port group ``i`` (0 to 3) has one request and one response interface
on ``clk``. The following table lists them.

=================  ====  ====  ===============================================
Port               Dir   Bits  Description
=================  ====  ====  ===============================================
req<i>_valid       in    1     Request valid
req<i>_ready       out   1     Request accepted when valid and ready are 1
req<i>_addr        in    48    Pod address
req<i>_op          in    2     0 read, 1 write, 2 atomic, 3 reserved (denied)
req<i>_tenant      in    10    Requester's tenant
req<i>_tag         in    10    Returned unchanged with the response
rsp<i>_valid       out   1     Response valid for one cycle
rsp<i>_tag         out   10    Tag of the request
rsp<i>_status      out   2     0 granted, 1 no aperture, 2 denied by
                               permission, 3 denied by tenant
rsp<i>_endpoint    out   12    Owner endpoint when granted, else 0
rsp<i>_credit      in    1     Returns one response credit
=================  ====  ====  ===============================================

A request is transferred in every cycle in which ``req<i>_valid`` and
``req<i>_ready`` are both 1 at the rising edge of ``clk``. The requester
holds the request stable while valid is 1 and ready is 0. ``req<i>_ready``
is 0 while the slice is in reset and in the first cycle after it.

Responses leave in request order, one a cycle at most, with no back-pressure.
Each slice holds 16 response credits after reset, takes one when it admits a
lookup, and gains one for each cycle in which ``rsp<i>_credit`` is 1. The
receiver returns a credit only for a response that it has taken, so it
never holds more than 16. A credit is out of use from the lookup's
admission until the receiver returns it, which is the admission-to-response
time (at most 10 cycles) plus the receiver's delay. To sustain one lookup a
cycle, the receiver must therefore return each credit within 6 cycles of the
response (``rsp<i>_valid`` at 1 to ``rsp<i>_credit`` at 1), which is
5.6 ns in the 1.0625 GHz grade and 4.8 ns in the 1.25 GHz grade. A later
return lowers the rate to at least 16 / (10 + delay) lookups a cycle, and a
receiver that needs a fixed time should count it in cycles of the faster
grade.

Without contention (credits free, no update pending and the queue empty),
the response follows the request handshake after at most 12 cycles.
Latency is counted in ``clk`` edges from the edge that transfers the request
to the edge after which ``rsp<i>_valid`` is 1. The latency is fixed by the
RTL and reported by the testbench as ``FIGURE latency_cycles``.

2.3 Register port
-----------------

The register port runs on ``reg_clk`` with a four-phase handshake. The
following table lists its ports.

===========  ====  ====  =====================================================
Port         Dir   Bits  Description
===========  ====  ====  =====================================================
reg_req      in    1     Access request
reg_we       in    1     1 for a write
reg_addr     in    16    Byte address, 32-bit aligned
reg_wdata    in    32    Write data
reg_ack      out   1     Acknowledge
reg_rdata    out   32    Read data, valid while reg_ack is 1
===========  ====  ====  =====================================================

An access proceeds in four steps:

1. The master drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req`` on the same edge or later. They stay stable while
   ``reg_req`` is 1.
2. The access is performed in the core domain. ``reg_ack`` then rises,
   with ``reg_rdata`` valid on a read.
3. The master lowers ``reg_req``.
4. ``reg_ack`` falls. The master may start the next access on the edge after
   it sees ``reg_ack`` at 0.

``reg_ack`` rises at most 20 ``reg_clk`` cycles after ``reg_req`` rises,
since register accesses take priority over the update engine and
the log writer. It rises only on a ``reg_clk`` edge that samples ``reg_req``
at 1, as the two edges before it did. An access to an undefined or unaligned address is acknowledged, reads 0
and has no effect. ``reg_rdata`` keeps its value after ``reg_ack`` falls.

3 Table and lookup
==================

3.1 Table
---------

The table holds ``16 x FANOUT^2`` slots, which is 1,024 at ``FANOUT`` 8 and
is readable in ``CAPACITY``. Slot ``s`` holds a base page and a 64-bit
record. Software keeps the bases in ascending order over the slots, every
slot written, with unused slots at the bottom holding base 0 and an
invalid record. The following table gives the record's fields.

=======  ==============  =====================================================
Bits     Field           Description
=======  ==============  =====================================================
31:0     limit           Last page of the aperture, inclusive
43:32    owner           Owner endpoint
53:44    tenant          Owner tenant
56:54    permission      Bit 54 read, bit 55 write, bit 56 atomic
62:57    generation      Written by the update engine, the batch's generation
63       valid           1 for an aperture
=======  ==============  =====================================================

3.2 Lookup
----------

A lookup of page ``p`` with operation ``op`` and tenant ``t`` is answered
as follows, in this order:

1. If lookups are disabled (``CONTROL.LOOKUP_EN`` at 0 as last sent to the
   slices), the status is no aperture.
2. If ``p`` is below slot 0's base, the status is no aperture.
3. Otherwise the selected slot is the highest slot whose base is at most
   ``p``. If its record is invalid or ``p`` is above its limit, the status is
   no aperture.
4. If ``t`` differs from the record's tenant, the status is denied by tenant.
5. If ``op`` is 3, or the record's permission bit for ``op`` is 0, the
   status is denied by permission.
6. Otherwise the status is granted and the endpoint is the record's owner.

The endpoint is 0 in every status but granted. Every response other than
granted is also sent to the denied-access log (section 5).

Where several slots hold equal bases, the highest of them is selected.

4 Updates
=========

4.1 Batches
-----------

Software stages up to 16 entries, each a slot, a base page and a record,
sets the batch's page range in ``RANGE_BASE`` and ``RANGE_LIMIT``, and
writes the entry count to ``COMMIT``. The engine then:

1. Checks the batch. It is rejected, and nothing is written, when the count
   is 0 or above 16, a slot is at or above ``CAPACITY``, a new base or a new
   limit lies outside the range, or a valid old record in the master table
   has its limit outside the range. ``STATUS`` gives the cause and the first
   failing entry. The generation is unchanged.
2. Sends the range to all slices. From then on a lookup whose page lies in
   the range is held at the head of its queue, and the lookups behind it
   wait. Lookups outside the range go on.
3. Waits until every lookup admitted before the range arrived has read its
   record.
4. Writes each entry in order, first to the master table and then to every
   slice, with the record's generation field set to the new generation.
5. Releases the range, increments the generation and sets ``STATUS.DONE``.

Software must see that the old base of every written slot lies within the
range, since no copy of the bases is kept at the top.

The checks take the entries in order, and within an entry the slot, the new
base, the new limit and the old limit, so ``STATUS`` reports the first of
these that fails. The new limit is checked whether or not the new record is
valid. A ``COMMIT`` is accepted when no batch is being checked or written,
and an accepted ``COMMIT`` clears ``DONE``, ``REJECTED`` and ``REFUSED`` even
if the batch is then rejected. Staging keeps its entries after a batch.

4.2 Outcomes where requests meet
--------------------------------

The following table gives the outcome where two requests meet on one
aperture or resource.

=========================================  ===================================
Case                                       Outcome
=========================================  ===================================
Lookup of a page inside the range of a     Held from the cycle the range
pending batch, waiting in its queue when   reaches the slice until the
the range arrives or transferred later     release. It is then answered from
                                           the new table, never from the old
                                           one or from part of the batch
Lookups inside the range on two ports,     Both held or both admitted, since
transferred in the same cycle, each with   the range reaches all four slices
a credit free and an empty queue           in the same cycle
Lookup outside the range while a batch     Never held, and answered with the
is written                                 same result before, during and
                                           after the batch
Lookup admitted before the range arrived   Answered from the old table
Staging write, ``RANGE_*`` write or a      Refused and ``STATUS.REFUSED`` set;
second ``COMMIT`` while a batch is         the batch goes on unchanged
checked or written
``COMMIT``, staging write or range write   Accepted. The batch starts when the
while the master table and log are         clear ends, and a staging or range
cleared after reset                        write or a second ``COMMIT`` after
                                           the first is refused
``CONTROL`` write during a batch           Register updated at once; sent to
                                           the slices after the batch's
                                           release (see 6.1)
Register read of the master table during   Returns the word before or after
a batch                                    the entry's write, never a mix of
                                           the two halves
Register read of the log while the writer  Returns a whole entry as it was
wraps                                      when its low half was read
Denials from all four slices in one cycle  Each queued in its slice's
                                           four-entry queue, and drained in
                                           round-robin order (section 5). A
                                           denial that finds its queue full
                                           is dropped and counted
=========================================  ===================================

A lookup outside the range that finds a response credit free is answered at
most 12 cycles after its request handshake, or one cycle after the previous
response of its port if that is later. The SRAM slots that the batch's writes
reserve can add up to 4 cycles to this.

4.3 Atomic quiesce
------------------

The atomic quiesce revision holds every atomic at the head of its queue
while a batch is pending, if ``ATOMIC_QUIESCE`` is 1 in the slices. The base
revision stores and sends the bit and otherwise ignores it. In the base
revision, and in the atomic quiesce revision with the bit at 0, the outcomes
of section 4.2 hold unchanged.

The slices take the bit with the lookup enable from the control command
(section 6.1), which the engine sends only while no batch is being checked
or written. Each batch is therefore governed by the last value written to
``CONTROL`` before its ``COMMIT``. The bit is 0 after ``rst_n``, in
``CONTROL`` and in every slice.

The following table gives the outcomes in the atomic quiesce revision with
the bit at 1.

=========================================  ============================================
Case                                       Outcome
=========================================  ============================================
Atomic waiting in its queue when the       Held at the queue head from the cycle the
range arrives, or transferred while the    range reaches the slice until the release,
batch is pending, inside or outside the    then answered from the new table. A denial
range                                      is logged with the new generation
Atomic admitted before the range arrived   Answered from the old table
Atomic held when the release arrives       Admitted in the same cycle as the held
                                           lookups inside the range, in all four
                                           slices
Read or write outside the range with no    Never held, and answered within the bound
atomic ahead of it in its queue            of section 4.2
Read or write behind a held atomic in its  Waits until the atomic is admitted, since
queue                                      each queue answers in order. The bound of
                                           section 4.2 does not apply
Lookup of any operation inside the range   Held as in section 4.2
Rejected batch                             No range is sent and no atomic is held
``CONTROL`` write during a batch           The running batch keeps the value that it
                                           started with, and the next batch takes
                                           the new one
``rst_n`` while atomics are held           The batch ends, and the held atomics are
                                           dropped with the other queued lookups and
                                           get no response. The bit reads 0 and is 0
                                           in the slices until it is written again
``reg_rst_n`` alone while atomics are      No effect on the hold. ``CONTROL`` and the
held                                       slices' copy are kept, and the atomics are
                                           released with the batch
``reg_rst_n`` during a ``CONTROL`` write   The write is performed whole or not at all
                                           (section 7), and the slices follow the
                                           value that ``CONTROL`` then reads
=========================================  ============================================

A port group that mixes atomics with reads and writes outside the range
therefore stalls for the rest of the batch once an atomic reaches its queue
head. With ``LOOKUP_EN`` at 0 atomics are held in the same way, and are then
answered with no aperture.

5 Denied-access log
===================

The log holds the last 256 denials in a circular buffer. Each slice's
denials enter a four-entry queue in the top, and one entry a cycle is
written from the queues in round-robin order. The writer takes the first
non-empty queue from a pointer that starts at slice 0 after ``rst_n`` and
moves past each slice written. A denial is queued at the end of its
response's cycle, and is dropped if its queue holds four entries in that
cycle, even if an entry leaves in the same cycle. The writer can take it
from the next cycle on. A register read of the log
takes the SRAM's port first, and the writer waits. The following table
gives the entry's fields.

=======  ==========  =========================================================
Bits     Field       Description
=======  ==========  =========================================================
31:0     page        Page of the lookup
41:32    tenant      Requester's tenant
51:42    tag         Request tag
53:52    op          Operation
55:54    status      Response status, never 0
57:56    slice       Port group
63:58    generation  Table generation in the slice at the response
=======  ==========  =========================================================

6 Registers
===========

The following table lists the registers. Offsets are byte addresses.

=================  ======  ===  =============================================
Name               Offset  Acc  Description
=================  ======  ===  =============================================
ID                 0x0000  RO   0x4D52_0100
CAPACITY           0x0004  RO   Number of slots, 16 x FANOUT^2
CONTROL            0x0008  RW   Bit 0 LOOKUP_EN, bit 1 ATOMIC_QUIESCE
STATUS             0x000C  RO   See 6.2
RANGE_BASE         0x0010  RW   First page of the batch's range
RANGE_LIMIT        0x0014  RW   Last page of the batch's range
COMMIT             0x0018  WO   Bits 4:0 entry count; starts the batch
LOG_POINTER        0x0020  RO   Bits 7:0 next entry written, bits 31:16
                                entries overwritten (saturating)
LOG_DROPS          0x0024  RO   Denials dropped at a full queue (saturating)
STAGE_SLOT[e]      0x0100  RW   Entry e (0 to 15) at 0x0100 + 16e, bits 9:0
STAGE_BASE[e]      0x0104  RW   Base page of entry e
STAGE_REC_LO[e]    0x0108  RW   Record bits 31:0 of entry e
STAGE_REC_HI[e]    0x010C  RW   Record bits 63:32 of entry e
MASTER_LO[s]       0x4000  RO   Record of slot s at 0x4000 + 8s, bits 31:0;
                                latches the whole word
MASTER_HI[s]       0x4004  RO   Bits 63:32 of the latched word
LOG_LO[n]          0x8000  RO   Log entry n at 0x8000 + 8n, bits 31:0;
                                latches the whole entry
LOG_HI[n]          0x8004  RO   Bits 63:32 of the latched entry
=================  ======  ===  =============================================

Bits that the table does not list read 0 and ignore writes. ``COMMIT`` reads
0. Writes to read-only registers are ignored and never set ``REFUSED``.

A ``*_HI`` read returns the word latched by the last ``*_LO`` read of either
region, whatever its own address. ``ATOMIC_QUIESCE`` is stored and sent to
the slices in both revisions, and acted on only in the atomic quiesce
revision (section 4.3).

6.1 CONTROL
-----------

A ``CONTROL`` write updates the register at once. The engine sends the new
value to the slices when no batch is being checked or written, at once or
after the running batch's release, and ``STATUS.CTRL_PENDING`` is 1 until
then. The new value is in force for every lookup whose request is
transferred at least 16 ``clk`` cycles after it is sent, so every request
made 16 ``clk`` cycles or more after the acknowledge of a ``STATUS`` read
that follows the write and shows ``BUSY`` and ``CTRL_PENDING`` both 0 uses
it. A request transferred before that point may be answered with either
value. A change of ``ATOMIC_QUIESCE`` takes effect by batch instead, and each
batch is governed by the last value written before its ``COMMIT``.

6.2 STATUS
----------

The following table gives the fields of ``STATUS``.

=======  ============  =======================================================
Bits     Field         Description
=======  ============  =======================================================
0        BUSY          A batch is being checked or written, or the master
                       table and log are being cleared after reset
1        DONE          The last batch was written; cleared by COMMIT
2        REJECTED      The last batch was rejected; cleared by COMMIT
5:3      CAUSE         1 count, 2 slot, 3 base, 4 limit, 5 old limit
6        REFUSED       A write was refused during a batch; cleared by an
                       accepted COMMIT
7        CTRL_PENDING  A CONTROL change waits for the batch to end
13:8     GENERATION    Generation of the last batch written
19:16    ENTRY         First failing entry of a rejected batch
=======  ============  =======================================================

``CAUSE`` and ``ENTRY`` are 0 unless ``REJECTED`` is 1, and ``ENTRY`` is 0
for cause 1.

7 Resets
========

``rst_n`` resets the core domain: the four slices and the top's update
engine, log and core side of the register port. ``reg_rst_n`` resets the
register-port domain. Either may be applied alone. The following table
gives what each does and its minimum length.

==========  ===================  =============================================
Reset       Minimum length       Effect
==========  ===================  =============================================
rst_n       16 cycles of clk     Slices drop all queued and in-flight lookups,
            and 4 of reg_clk     restore 16 credits, clear LOOKUP_EN and the
                                 generation; the engine ends any batch,
                                 clears STATUS, CONTROL, the range, the
                                 generation, the log pointers and LOG_DROPS,
                                 then clears the master table and the log
                                 (BUSY for 256 cycles). Slice keys and
                                 records are kept
reg_rst_n   4 cycles of reg_clk  ``reg_ack`` and ``reg_rdata`` go to 0. An
                                 access in progress is either performed whole
                                 or not at all, and is not acknowledged after
                                 the second ``reg_clk`` edge after
                                 ``reg_rst_n`` falls
==========  ===================  =============================================

Each reset takes effect two edges of its clock after it is asserted, and
ends two edges after it is released, because it is synchronised in every
block that it resets. ``rsp<i>_valid``, ``reg_ack`` and ``reg_rdata`` reach
their reset values at the third edge of their clock after the reset is
asserted. No port accepts a transfer while the logic behind it is
in reset: ``req<i>_ready`` is 0 from the second ``clk`` edge after ``rst_n``
falls, and no register access is started while either
reset is in effect in the core. Counted from the release of ``rst_n``,
``req<i>_ready`` is therefore 0 after the first and second ``clk`` edges and 1
after the third. No credit is counted from the second ``clk`` edge after
``rst_n`` falls to the second edge after it rises. A credit at the third
edge after the release is counted, though ``req<i>_ready`` is still 0 in
that cycle. A request transferred in the two cycles before the reset
takes effect is dropped with the other queued lookups and gets no response.
The core first samples ``reg_req`` at the third ``clk`` edge after ``rst_n``
is released. An access whose ``reg_req`` is 1 there is started again, even
if it had been performed and acknowledged before the reset. It is performed
whole if ``reg_req`` is still 1 at the sixth edge (later for a read of the
master table or the log, which waits for its word), and a write then takes
effect at the ninth edge. If ``reg_req`` falls between the third and the
sixth edges, the access is not performed. The core acknowledges a
performed access at the eighth edge (later for a table or log read), and
``reg_ack`` rises on the third ``reg_clk`` edge after that only if
``reg_req`` is still 1 there. Otherwise no ``reg_ack`` rises for the access.
Once the master has lowered ``reg_req`` and seen ``reg_ack`` at 0, the next
``reg_ack`` answers its next access, which may start as section 2.3 states.
An access is performed only with the lines that the master
presented with ``reg_req`` at 1. The 4 ``reg_clk`` cycles of ``rst_n`` let
the acknowledge of an access that the core finished as the reset took effect
reach ``reg_ack`` before the release, so that every ``reg_ack`` that rises
after the release acknowledges an access performed after it.

The first access after either reset may start on the first ``reg_clk`` edge
after it ends, and is then performed and acknowledged. After ``reg_rst_n``
alone this is the third ``reg_clk`` edge after the release, so ``reg_req`` may
rise once the second has passed.

After ``rst_n`` every slot of the table must be written before
``LOOKUP_EN`` is set, since keys and records are not reset.
