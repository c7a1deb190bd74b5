Release unit interface specification
====================================

The release unit takes two streams of parsed market-data records and hands them
to the host DMA in per-instrument sequence order. A record whose instrument
sequence follows the last one released leaves at once. When a gap is seen, the
instrument turns suspect and its later records are held until a snapshot or a
gap-fill record arrives for it. This document specifies what is seen at every
port and register of the three levels, ``release_unit`` (top), ``hazard_bank``
(placed four times) and ``merger``, fully enough to verify the unit from it.

Every core transfer is sampled on the rising edge of ``clk``. All APB transfers
are sampled on the rising edge of ``pclk``. ``pclk`` runs at 25 to 100 MHz,
with no phase or frequency relation to ``clk``, and may stop between accesses
(see Resets for a stop during a core reset).

Record format
-------------

Every stream and partition port carries the same 128-bit record.

============  ====================  ==================================================
Bits          Field                 Use
============  ====================  ==================================================
127:116       instrument            bits 1:0 select the bank, bits 11:2 are the local index
115:92        instrument sequence   compared per instrument, modulo 2^24
91:87         channel               one of 32 multicast channels
86:63         channel sequence      compared per channel by the top, modulo 2^24
62:60         type                  0 update, 1 snapshot, 2 gap-fill, 3 statistics,
                                    4 to 7 reserved and handled as update
59:28         price                 passed through unchanged
27:4          quantity              passed through unchanged
3:0           status                written by the unit, see below
============  ====================  ==================================================

Status bits 3:0 are ignored at ingress and cleared there. The unit then sets
them as follows, and never clears a bit once set.

=====  ================================================================
Bit    Set when
=====  ================================================================
0      the channel tracker flagged a channel gap on this record
1      the record was released from a hold queue by a drain
2      the record was released unchecked (statistics)
3      never (spare, always 0)
=====  ================================================================

Ordering
--------

Records accepted in one cycle are ordered stream 0 before stream 1. Records of
one instrument leave on ``out_data`` in that order, except that held records
leave in sequence order when their queue drains. Records of one channel pass
the channel tracker in that order. Records of different banks may leave in any
order relative to each other, so the order of a channel's records at the egress
port is not kept across instruments of different banks. Within one bank,
records of different instruments may also be reordered, because a held record
is released later than younger records of other instruments.

Sequence comparison
-------------------

Every sequence compare is a serial-number compare. With ``d = (S - L) mod 2^24``
for a new sequence ``S`` against a reference ``L``:

==========================  ===================
d                           Class
==========================  ===================
1                           contiguous
2 to 2^23 - 1               gap
0, or 2^23 to 2^24 - 1      stale or duplicate
==========================  ===================

The channel tracker uses the same arithmetic against the expected value ``E``
with ``d = (S - E) mod 2^24``, where ``d = 0`` is in order, ``1 <= d < 2^23`` is
a gap and anything else is an older record.

Top level (release_unit)
------------------------

Ingress
~~~~~~~

A record on stream 0 is accepted at a rising edge where ``in0_valid`` and
``in0_ready`` are both high, and likewise on stream 1. ``in0_ready`` and ``in1_ready`` are the same
register output, so both streams are accepted in the same cycles. A stream may
offer a record while the other offers none. A record that has not been
accepted may be changed or withdrawn. A pair offered while ready is high
is always accepted, so the parser never has to hold data after a ready cycle.
Ready falls only when the ingress queue could not take two more pairs, and it
is low:

- from the first ``clk`` edge after ``rst_n`` falls, and for as long as the
  core reset synchronizer and its registered copies hold the core in reset,
- until every bank has finished clearing its hazard SRAMs and returned its
  first eight credits,
- whenever the crossbar is stalled for credits long enough to fill the ingress
  queue.

A pair accepted at the edge where ready falls for a reset is lost with the
records in flight.

Channel tracker
~~~~~~~~~~~~~~~

The tracker keeps an expected channel sequence ``E`` and a valid bit for each of
the 32 channels, in flops. For each record, in stream order:

- If the channel is not valid, the record only loads ``E = S + 1`` and sets the
  valid bit. No gap is flagged.
- If the record is in order (``d = 0``), ``E = S + 1``.
- If it is a gap (``1 <= d < 2^23``), status bit 0 is set, the channel's sticky
  gap bit is set, the gap counter counts one, and ``E = S + 1``.
- If it is older (``d = 0`` fails and ``d >= 2^23``), nothing is flagged and
  ``E`` is not changed. A duplicate, a late record or a retransmitted gap-fill
  with its original channel sequence therefore raises no false gap.

When both streams carry the same channel in one cycle, stream 1 is compared
against ``S0 + 1`` if stream 0 updated ``E``, and against the stored ``E``
otherwise. Both records may be flagged.

Crossbar
~~~~~~~~

The crossbar drives both streams to all four banks on ``in0_data`` and
``in1_data`` with one valid per bank and stream, decoded from instrument bits
1:0. It keeps a credit count of 0 to 8 for each bank's input buffer. A pair
advances only when every record of the pair has a credit at its bank, so both
records of one acceptance cycle reach their banks in the same cycle. Each
``in_credit`` pulse from a bank returns one credit. The counts are 0 after
reset, and each bank returns eight credits once its clear has ended.

Latency
~~~~~~~

Latency is counted in rising edges of ``clk``. The edge that accepts a record at
the ingress port is edge 1. A record of a non-suspect instrument, with no
contention for its bank, the merger or the egress port, must first be presented
on ``out_*`` after edge 12 at the latest. The pipeline presents it after
edge 11:

=====  ==================================================
Edge   Register that captures the record
=====  ==================================================
1      top ingress register
2      channel tracker read register (expected values)
3      channel tracker compare register
4      crossbar register (bank input pins)
5      bank input buffer
6      bank stage B1
7      bank stage B2 (hazard read data)
8      bank output register (``rel_*``)
9      merger input register
10     merger lane or bypass register
11     merger output stage, beat register (``out_*``)
=====  ==================================================

Egress
~~~~~~

``out_valid``, ``out_data`` and ``out_keep`` are driven through buffers by the
merger's output stage, a 2:1 multiplexer of two beat registers whose select is
itself a register. ``out_ready`` reaches only flops at the merger's pin. A beat is transferred at a rising edge where
``out_valid`` and ``out_ready`` are both high. While ``out_valid`` is high and
``out_ready`` is low, the beat does not change. ``out_keep`` is 01 for one
record in bits 127:0 and 11 for two records, with the older record in bits
127:0. The value 10 never occurs. Unused bits of a one-record beat are 0.

Hazard bank (hazard_bank)
-------------------------

Each bank keeps the state of 1,024 instruments, the local index being
instrument bits 11:2. It decides one record per cycle in stage B2.

Input buffer
~~~~~~~~~~~~

The input buffer holds eight records in arrival order, written by ``in0_*`` and
``in1_*`` (``in0`` first when both are valid). Records are issued to B1 in
order. A record is freed, and one ``in_credit`` pulse is sent, only when B2 has
decided it (released, held, dropped). A record that B2 refuses is issued again.
At most one record is freed a cycle. The bank never receives a record without a
credit, and a record that arrives without one is a protocol error of the
sender (the testbench checks that the top never does this).

Hazard entries
~~~~~~~~~~~~~~

The entries are kept in four two-port SRAMs of 128 words by 64 bits. Local
index bits 9:8 select the SRAM, bits 7:1 the word and bit 0 the entry (0 for
bits 31:0, 1 for bits 63:32). An entry holds:

=======  =================  ======================================================
Bits     Field              Values
=======  =================  ======================================================
31:30    state              0 not valid, 1 normal, 2 suspect with queue,
                            3 suspect without queue
29:24    queue              hold queue of a suspect-with-queue entry
23:0     last sequence L    sequence of the last record released or re-baselined
=======  =================  ======================================================

After the core reset each bank writes every entry to not valid in 128 cycles
(all four SRAMs in parallel) and returns its eight credits only after that.

Pipeline
~~~~~~~~

- B1 holds the issued record and drives the hazard SRAM read. A replayed
  record from the drain engine takes B1 ahead of a re-baseline command, which
  takes it ahead of the input buffer.
- B2 receives the entry, replaces it by the entry that the previous B2 record
  wrote when both have the same local index (the one-cycle forward), decides,
  and writes the entry back with a masked write of one half word in the same
  cycle. B2 is the only writer of entries and decides every change of the
  queue state (head, count, owner, free mask, draining and full flags). The
  new state of the one queue that B2 changes is stored one cycle later, and
  every reader sees it through a bypass in that cycle, so the queue state
  reads as if B2 had written it.
- B3 takes a released record into the output register, or writes a held record
  into its hold queue. A record waits in B1 until B3 can take any result.

The only bypass is the one-cycle forward. A record two or more cycles behind
reads the SRAM after the write.

Decision
~~~~~~~~

The decision for a live record with sequence ``S`` against its entry with last
sequence ``L``. Types 4 to 7 are handled as updates. "Count" names the bank
counter that is incremented.

=====================  ============================  ====================  ===============  ========================  ==================
Entry                  Update or gap-fill,           Update or gap-fill,   Stale or         Snapshot newer than L     Statistics
                       contiguous                    gap                   duplicate        (d = 1 to 2^23 - 1)
=====================  ============================  ====================  ===============  ========================  ==================
not valid              release, L = S, normal        release, L = S,       release, L = S,  release, L = S, normal    release unchecked
                                                     normal                normal
normal                 release, L = S                take a free queue,    drop, count      release, L = S            release unchecked
                                                     append, suspect with  stale
                                                     queue, count gap
suspect with queue     gap-fill: release, L = S,     append                drop, count      release, L = S, start     release unchecked
                       start drain. Update: append                         stale            drain
suspect without queue  drop, count no queue          drop, count no queue  drop, count      release, L = S, normal    release unchecked
                                                                           stale
=====================  ============================  ====================  ===============  ========================  ==================

Further rules:

- A snapshot that is not newer than ``L`` is stale and is dropped (count
  stale), unless the entry is not valid.
- An append to a full queue drops the record (count full). The entry stays
  suspect with its queue.
- A gap with no free queue drops the record (count no queue) and sets the entry
  to suspect without queue with ``L`` unchanged. It stays so until a newer
  snapshot.
- "Release unchecked" sets status bit 2 and changes no entry.
- A released record leaves on ``rel_*``. A drained record also has status bit 1.

Hold queues
~~~~~~~~~~~

There are ``HOLD_QUEUES`` queues (64 in this design; 16, 32 or 64 are legal),
each ``512 / HOLD_QUEUES`` records deep (8). Slot ``k`` of queue ``q`` lies in
hold SRAM ``k mod 2`` at word ``q * depth / 2 + k / 2``. A queue has a head slot,
a count of ``log2(depth) + 1`` bits, an owner (the local index) and draining and
full flags. An append writes slot ``(head + count) mod depth``.

Queue allocation. The two lowest free queues are precomputed each cycle from
the free mask of the previous cycle. B2 takes the lower of the two that is not
the queue allocated in the previous cycle. A queue freed in a cycle is offered
for allocation from the second cycle after. If neither candidate qualifies, the
bank has no free queue.

Drain
~~~~~

A snapshot or gap-fill that releases a suspect-with-queue instrument sets its
queue's draining flag. The drain engine serves one draining queue at a time,
the lowest numbered. It reads the head slots in order and replays them into B1.
B2 decides each replayed record against the current ``L`` of its entry:

- stale (``d = 0`` or ``d >= 2^23``): dropped and popped (count stale),
- contiguous: released with status bit 1, ``L = S``, popped (count drained),
- gap: the drain stops. The record stays at the head, the draining flag is
  cleared and the entry stays suspect with its queue.

When B2 pops the last record of a queue, it frees the queue and sets the entry
to normal. Replays still in flight behind a stop, a free or a re-baseline are
discarded in B2, which ignores any replay of a queue whose draining flag is
clear.

While a queue's draining flag is set, no live record of its instrument is
decided, whatever its type. B2 refuses it, it stays in the input buffer, and
every younger live record already issued behind it is cancelled. Issue then
restarts in order from the refused record. A second gap-fill or a snapshot is
therefore always judged after the drain that the first one started, and no live
record overtakes an older one of the same bank.

Hold SRAM port use. Each hold SRAM is single-ported. When an append and a
drain read want the same SRAM in a cycle, the append wins and the drain reads
again in the next cycle.

Re-baseline command
~~~~~~~~~~~~~~~~~~~

A write of a local index to the ``REBASELINE`` register sends a command through
B1 and B2 like a record. B2 sets the entry to not valid, so the next record of
the instrument is released and sets ``L``. If the entry is suspect with queue,
B2 also frees the queue, clears its count and flags, and adds the records it
held to the discarded counter. The APB write completes when B2 has executed the
command.

Release port
~~~~~~~~~~~~

``rel_valid`` is high for one cycle with each released record on ``rel_data``.
The bank keeps a credit count of 0 to 8 for the merger input. It is 0 after
reset, each ``rel_credit`` pulse returns one, and a record is sent only with a
credit.

Merger (merger)
---------------

The merger takes released records from the four banks and hands them to the
host DMA as one 256-bit stream.

- Each bank input ``relK_*`` writes an eight-record input buffer. A ``relK_credit``
  pulse is sent for each record that leaves it. After reset the merger returns
  eight credits to each bank, one a cycle.
- Up to two records a cycle leave the input buffers, chosen round-robin over
  the banks. The records of one bank leave in arrival order.
- Records are written alternately into two lanes of 128 records each, so the
  buffer holds 256 records, and read two a cycle in arrival order.
- Four slots in front of the output stage take the records that bypass the
  lanes and the data of lane reads. A record bypasses the lanes when the
  lanes hold no record and a slot is free for it after the reads in flight,
  the older record of a cycle first. Slot room depends on the output stage
  and on ``out_ready``, so under load the split between the bypass and the
  lanes is free, and the order on ``out_data`` is the same either way.
  BYPASSED can be predicted only for a record that finds the merger empty
  (no record in the lanes or slots and no read in flight), which always
  bypasses.
- The output stage has two beat registers, loaded in order with up to two
  records each and shown in order. A register emptied by a transfer is loaded
  again at the next edge while the other one is shown, so the stage passes one
  beat a cycle. A record that finds the stage empty is shown at the edge that
  loads it.

Credits and reset
-----------------

Every partition port uses credits. The receiver returns one registered pulse
for each record that it frees, at most one a cycle. After the core reset each
receiver returns its whole buffer depth, one pulse a cycle, once it can accept
records: the bank after its clear, the merger as soon as its reset ends. Every
credit counter is 0 after reset. A sender counts credits while it is still
clearing, so the bank keeps the merger's credits that arrive during its clear.

The top synchronizes ``rst_n`` once, beside its port. Each region of the top
(ingress, channel tracker, crossbar, register block) and each partition's
``rst_n`` pin takes its own registered copy of that synchronized reset, which
asserts at once and releases one cycle after the synchronizer. The partitions
synchronize their pin again. Every copy has the same depth, so every partition
leaves reset in the same cycle, and no credit pulse reaches a partition that
is still in reset. In ``test_mode`` the synchronizers and the copies are
bypassed and every level sees ``rst_n`` directly.

Configuration bus
-----------------

The top's register block reaches each partition over a registered bus.

=============  =========  =====================================================
Signal         Direction  Use
=============  =========  =====================================================
cfg_req        in         one-cycle request pulse
cfg_write      in         1 for a write, held with cfg_req
cfg_addr       in         byte address of the register (bits 1:0 are 0)
cfg_wdata      in         write data, held with cfg_req
cfg_ack        out        one-cycle pulse that completes the request
cfg_rdata      out        read data, valid in the cycle of cfg_ack, else 0
=============  =========  =====================================================

A partition has at most one request outstanding. It acknowledges every
address. Offsets that are not in its map read 0 and ignore writes.

APB and register map
--------------------

The APB slave follows APB3. An access completes in the cycle where ``psel``,
``penable`` and ``pready`` are high. ``pready`` is low while the access waits
for the core, and ``prdata`` is 0 except in the completing cycle of a read.
Bits 1:0 of ``paddr`` are ignored.

===============  ==========  =========================================
paddr            Target      cfg_addr
===============  ==========  =========================================
0x000 to 0x0FF   top         none
0x100 to 0x1FF   bank 0      paddr[7:0]
0x200 to 0x2FF   bank 1      paddr[7:0]
0x300 to 0x3FF   bank 2      paddr[7:0]
0x400 to 0x4FF   bank 3      paddr[7:0]
0x500 to 0x5FF   merger      paddr[7:0]
0x600 to 0xFFF   none        none, completes with ``pslverr``
===============  ==========  =========================================

An access completes with ``pslverr`` set and no effect when the address is not
mapped, or when the core is in reset or still clearing its banks. An unmapped
access takes no wait state, except behind an access that reached the core,
whose handshake must close first. It then takes two wait states when its
setup phase directly follows the completion of that access, one after one
idle cycle, and none after two or more. Within the mapped ranges every offset
completes without ``pslverr``, and offsets that no table below lists read 0
and ignore writes. Every register is 32 bits wide and
lives in the core domain, so ``rst_n`` sets it to the value in the Reset
column and ``presetn`` leaves it alone. These are the values that the first
access after the bank clear reads, because no access completes before.

The access types behave as follows.

======  ==========================================  ============================================
Access  Read                                        Write
======  ==========================================  ============================================
RO      returns the value                           ignored
RC      returns the count, a read never clears it   clears the counter, whatever the data
W1C     returns the bits                            clears each bit written with 1, keeps the
                                                    others
WO      returns 0                                   starts the command (see below)
======  ==========================================  ============================================

Every counter is 32 bits wide and wraps. When a clearing write and a count
meet in one cycle, the write clears first and that cycle's count is then
added, so the counter holds what was counted in that cycle (1 for a single
event). A sticky bit written with 1 is cleared, and a set in the same cycle
wins.

Top registers, at ``paddr`` 0x000 to 0x0FF:

=======  ==============  ======  ===========  =======================================
Offset   Name            Access  Reset        Contents
=======  ==============  ======  ===========  =======================================
0x000    ID              RO      0x52550001   constant
0x004    STATUS          RO      0x00000001   bit 0: every bank has finished clearing
                                              (an access during the clear ends with
                                              pslverr, so software reads 1 here),
                                              bits 31:1 are 0
0x008    GAP_STICKY      W1C     0x00000000   bit c: channel c has seen a gap
0x00C    GAP_COUNT       RC      0x00000000   channel gaps flagged, up to 2 a cycle
0x010    ACCEPTED        RC      0x00000000   records accepted at the ingress ports,
                                              up to 2 a cycle
=======  ==============  ======  ===========  =======================================

Bank registers, at ``paddr`` 0x100 (bank 0), 0x200, 0x300 and 0x400 (bank 3)
plus the offset, which is the ``cfg_addr`` seen by the bank:

=======  ==============  ======  ===========  =======================================
Offset   Name            Access  Reset        Contents
=======  ==============  ======  ===========  =======================================
0x00     STATUS          RO      0x00004001   bit 0 clear done, bit 1 a drain is
                                 (64 queues)  active, bits 14:8 free queues (0 to
                                              ``HOLD_QUEUES``, ``HOLD_QUEUES`` after
                                              reset, three cycles after the
                                              decision that takes or frees a
                                              queue), other bits 0
0x04     RELEASED        RC      0x00000000   records released, live, drained and
                                              unchecked
0x08     HELD            RC      0x00000000   records appended to a hold queue
0x0C     DRAINED         RC      0x00000000   records released from a hold queue
0x10     STALE           RC      0x00000000   stale and duplicate records dropped, live
                                              or replayed
0x14     FULL            RC      0x00000000   records dropped on a full queue
0x18     NO_QUEUE        RC      0x00000000   records dropped with no queue (no free
                                              queue, or suspect without queue)
0x1C     DISCARDED       RC      0x00000000   held records discarded by re-baseline,
                                              the queue's count at once
0x20     UNCHECKED       RC      0x00000000   statistics records released unchecked
0x24     GAPS            RC      0x00000000   instruments turned suspect with a queue
0x40     REBASELINE      WO      0x00000000   bits 9:0 local index, other bits ignored
=======  ==============  ======  ===========  =======================================

The bank counters other than DISCARDED count at most one a cycle. A write to
``REBASELINE`` completes only when B2 has executed the command, and a read of
it starts nothing.

Merger registers, at ``paddr`` 0x500 plus the offset:

=======  ==============  ======  ===========  =======================================
Offset   Name            Access  Reset        Contents
=======  ==============  ======  ===========  =======================================
0x00     STATUS          RO      0x00000001   bit 0 buffer empty, bits 31:1 are 0
0x04     RECORDS         RC      0x00000000   records sent on out_data, 1 or 2 a beat
0x08     BEATS           RC      0x00000000   beats transferred
0x0C     BYPASSED        RC      0x00000000   records that bypassed the buffer, up to
                                              2 a cycle (see Merger)
0x10     STALLED         RC      0x00000000   cycles with out_valid high and out_ready
                                              low
=======  ==============  ======  ===========  =======================================

The statistics hold revision keeps every address, width, access type and reset
value, and widens the meaning of some bank counters (see Statistics hold
revision).

Resets
------

``rst_n`` resets the core domain of every level, and ``presetn`` the APB
domain of the top. Each asserts asynchronously and is released through a
two-flop synchronizer in its own domain, so every other flop sees a synchronous
reset. Such a flop takes its reset value at the first edge of its clock after
the reset falls, and at power-up it may hold any value until then. The core
reset passes one more register on its way to each region of the top and to
each partition, which synchronizes it again (see Credits and reset).

Counted in rising edges of ``clk``, with edge 1 the first at which the top's
synchronizer samples ``rst_n`` high, the top's core registers are last reset at
edge 3 and the partitions' at edge 5. The banks then clear their hazard SRAMs
and return their credits, and ``in0_ready`` is first high at edge 146, the
first edge that can accept a record.

=========  ========================================  ====================================
Reset      Minimum length                            Why
=========  ========================================  ====================================
rst_n      4 cycles of clk, with clk running         asserts every flop at once, the
                                                     first edge may be missed, and the
                                                     synchronizer and region copy hold
                                                     it three edges past the release
presetn    4 cycles of pclk, with pclk running       two synchronizer stages and one
                                                     cycle of synchronous reset
=========  ========================================  ====================================

Core reset alone. Every core register returns to its reset value, every record
in flight is lost, counters, sticky bits, channel valid bits and credits are
cleared and the banks clear their hazard SRAMs. Ready is low from the first
``clk`` edge after ``rst_n`` falls until the clear has ended. ``out_valid`` is
low from the first ``clk`` edge after ``rst_n`` falls until a record is
released after the clear. An APB access that is waiting for the core completes
with ``pslverr`` set, and so does every access that starts before
``in0_ready`` first rises after the reset. The APB side learns that the core is
ready through a two-flop synchronizer, so an access that starts within three
``pclk`` cycles after that rise may still end with ``pslverr``.

The APB side withdraws a waiting request at most three ``pclk`` cycles after
the first ``clk`` edge of the reset. The core takes no request until it is out
of reset and its banks have cleared, about 130 ns after that edge at the
minimum length of ``rst_n``. With ``pclk`` at 25 MHz or faster the request is
therefore withdrawn first, and the access that ended with ``pslverr`` has no
effect. If ``pclk`` is stopped while ``rst_n`` is low or the banks clear, the
APB side's synchronizers keep what they sampled before the stop. The first
access after ``pclk`` restarts must then have its setup phase sampled no
earlier than the third rising edge of ``pclk``.

APB reset alone. ``pready`` is low from the first ``pclk`` edge after
``presetn`` falls until two ``pclk`` cycles after it rises, and no access is
accepted. The core domain goes on forwarding records. A core access already
started is completed by the core (a write takes effect), and its answer is
discarded. The first access after the APB reset waits until the core has
closed that handshake.

No port accepts a transfer while the logic behind it is in reset or clearing
its SRAMs.

Test control
------------

``test_mode`` bypasses every reset synchronizer and every registered copy of the
core reset, so ``rst_n`` and ``presetn`` reach the flops directly, and ``scan_en`` opens every clock gate. Both are 0 in
functional operation. In the ``shift`` mode both are 1 and both clocks run at
200 MHz.

Scan ports: each partition has ``scan_in[1:0]`` and ``scan_out[1:0]``. The top
has ``scan_in[11:0]`` and ``scan_out[11:0]``: bits 1:0 reach bank 0, 3:2 bank 1,
5:4 bank 2, 7:6 bank 3, 9:8 the merger, 10 the top's ``clk`` chain and 11 its
``pclk`` chain. Chains are stitched by the flow, and a scan output is 0 until
its chain is stitched.

Ports
-----

Top (release_unit):

===================  ====  ==========  =========================================
Port                 Dir   Width       Use
===================  ====  ==========  =========================================
clk                  in    1           core clock
rst_n                in    1           core reset, low active
pclk                 in    1           APB clock
presetn              in    1           APB reset, low active
scan_en              in    1           scan shift enable
test_mode            in    1           test mode
scan_in              in    12          scan chain inputs
scan_out             out   12          scan chain outputs
in0_valid            in    1           stream 0 record valid
in0_data             in    128         stream 0 record
in0_ready            out   1           stream 0 ready, equal to in1_ready
in1_valid            in    1           stream 1 record valid
in1_data             in    128         stream 1 record
in1_ready            out   1           stream 1 ready
out_valid            out   1           egress beat valid
out_data             out   256         egress beat
out_keep             out   2           valid records of the beat
out_ready            in    1           DMA ready
paddr                in    12          APB address
psel                 in    1           APB select
penable              in    1           APB enable
pwrite               in    1           APB write
pwdata               in    32          APB write data
prdata               out   32          APB read data
pready               out   1           APB ready
pslverr              out   1           APB error
===================  ====  ==========  =========================================

Bank (hazard_bank): ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
``scan_in[1:0]``, ``scan_out[1:0]``, ``in0_valid``, ``in0_data[127:0]``,
``in1_valid``, ``in1_data[127:0]``, ``in_credit`` (out), ``rel_valid`` (out),
``rel_data[127:0]`` (out), ``rel_credit`` (in) and the configuration bus.

Merger (merger): ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
``scan_in[1:0]``, ``scan_out[1:0]``, ``relK_valid``, ``relK_data[127:0]`` and
``relK_credit`` (out) for K = 0 to 3, ``out_valid``, ``out_data[255:0]``,
``out_keep[1:0]`` (out), ``out_ready`` (in) and the configuration bus.

Pin order
~~~~~~~~~

Pins are listed from south to north on the west and east edges, and from west
to east on the north edge. A bus is placed from bit 0 upward.

=============  =====  ==================================================================
Level          Edge   Order
=============  =====  ==================================================================
release_unit   west   in0_valid, in1_valid, then in0_data and in1_data alternating
                      bit by bit (in0_data[0], in1_data[0], in0_data[1] and so on),
                      then in0_ready, in1_ready, evenly spread along the west edges
                      of banks 1 and 2
release_unit   south  clk and rst_n near the west corner, then scan_en, test_mode,
                      scan_in, scan_out
release_unit   north  pclk, presetn, paddr, psel, penable, pwrite, pwdata, prdata,
                      pready, pslverr
release_unit   east   out_valid, out_keep, out_data, out_ready, each facing the
                      merger's pin of the same name
hazard_bank    west   in0_valid, in0_data, in1_valid, in1_data, in_credit (south part),
                      then clk, rst_n, scan_en, test_mode, scan_in, scan_out, cfg_req,
                      cfg_write, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata
hazard_bank    east   rel_valid, rel_data, rel_credit (north band)
merger         west   rel0_*, rel1_*, rel2_*, rel3_* (each valid, data, credit), then
                      clk, rst_n, scan_en, test_mode, scan_in, scan_out and cfg_*
merger         east   out_valid, out_keep, out_data, out_ready, on every eighth
                      track, centred on the strip
=============  =====  ==================================================================

Statistics hold revision
------------------------

The exchange's next feed revision sends statistics records (type 3) that carry
no instrument sequence. The base revision releases every statistics record at
once, unchecked. The statistics hold revision (the ECO revision) holds a
statistics record of a suspect instrument in that instrument's hold queue and
releases it when the queue drains, still without a sequence compare. Only the
bank's decision for statistics records changes. Everything else in this
document holds for both revisions, and the ports, the record format, the
register map and every counter width are the same.

In both revisions the sequence field of a statistics record may hold any value.
It is never compared and never written to ``L``, so no sequence class is formed
for it, and a value that would read as contiguous, gap or stale makes no
difference. A statistics record never allocates a queue, never changes the
state, queue or ``L`` of its entry, and never starts or stops a drain. It is
never counted in STALE or GAPS.

Statistics decision
~~~~~~~~~~~~~~~~~~~

A live statistics record is decided as follows. "Count" names the bank counters
that the statistics hold revision increments. The base revision counts
RELEASED and UNCHECKED in every row but the last.

=====================  =======================  ================================  ====================
Entry                  Base revision            Statistics hold revision          Count
=====================  =======================  ================================  ====================
not valid              release unchecked        release unchecked                 RELEASED, UNCHECKED
normal                 release unchecked        release unchecked                 RELEASED, UNCHECKED
suspect with queue,    release unchecked        append                            HELD
queue not full
suspect with queue,    release unchecked        drop, the entry stays suspect     FULL
queue full                                      with its queue
suspect without queue  release unchecked        drop, the entry stays suspect     NO_QUEUE
                                                without queue
queue draining         refused                  refused                           none while refused
=====================  =======================  ================================  ====================

"Release unchecked" sets status bit 2 and changes no entry, in both revisions.
A statistics record of a draining instrument is refused like every live record
and waits in the input buffer. Once the drain has ended it is decided by the
table against the entry as the drain left it. If the drain emptied the queue,
the entry is normal and the record is released unchecked with status bit 2 and
without bit 1. If the drain stopped, the entry is still suspect with its queue
and the record is appended.

Held statistics records in a drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the statistics hold revision the drain engine replays held statistics
records in queue order with the other held records. B2 decides a replayed
statistics record at the head slot without a compare:

- it is released with status bits 1 and 2 set, ``L`` is not changed, and the
  slot is popped (count released, drained and unchecked),
- if it was the last record of the queue, the queue is freed and the entry
  becomes normal, as for any released last record.

A held statistics record is therefore never stale, never dropped by a drain
and never stops one, also in a drain that a snapshot starts and that drops
every held update. Status bit 0, when the tracker set it, is kept in the hold
queue, so such a record leaves with bits 0, 1 and 2.

A replayed update or gap-fill behind a statistics record is decided against
the current ``L``, which is the sequence of the last update, gap-fill or
snapshot released for the instrument, because the statistics record did not
change it. When a later held
record has a gap, the drain stops at that record exactly as in the base
revision. The record stays at the head, and the statistics records queued
behind it stay in the queue, in their order, until the next gap-fill or
snapshot drains it. A live statistics record decided while the drain is
stopped is appended behind them.

Every queue is allocated by an update or gap-fill with a gap, and a stopped
drain leaves such a record at the head. A statistics record is therefore never
at the head slot when a drain starts, and reaches it only after the records
ahead of it have been popped.

Re-baseline with held statistics records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The command works as in the base revision. On a suspect-with-queue entry it
frees the queue and discards every held record, statistics records included,
and DISCARDED adds the queue's count. When B2 executes the command during a
drain, the records popped before it have left and only those still queued are
discarded. A statistics record decided after the
command finds the entry not valid and is released unchecked. It does not set
``L`` and leaves the entry not valid, so the next update, snapshot or gap-fill
sets the new baseline. This holds for both revisions.

Back-to-back statistics records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Statistics records of one instrument in consecutive B2 cycles go through the
one-cycle forward like any other record. Each one sees the entry that the one
ahead wrote (unchanged) and the queue state through its bypass, so the queue
count moves by one for each append. Of two records that meet a queue with one
free slot, the first is appended and the second is dropped (count full). A
statistics record directly behind a gap record of a normal instrument sees the
queue that the gap allocated and is appended behind it. One directly behind a
gap-fill or snapshot that starts a drain is refused. One directly behind a gap
that finds no free queue finds the entry suspect without queue and is dropped.

Order and latency
~~~~~~~~~~~~~~~~~

In the base revision a statistics record of a suspect instrument leaves ahead
of that instrument's held records. In the statistics hold revision it keeps its
place in the queue, so it leaves after every record held before it and ahead
of every record held after it. The latency rule covers a statistics record only
when its instrument is not suspect, in both revisions.

Registers of both revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No register is added or removed, and no address, access type, reset value or
width changes. The following bank counters widen their meaning.

============  ========================================  ========================================
Register      Base revision                             Statistics hold revision adds
============  ========================================  ========================================
RELEASED      every released record                     held statistics records released by a
                                                        drain
HELD          updates and gap-fills appended            statistics records appended
DRAINED       updates and gap-fills released by a       statistics records released by a drain
              drain
FULL          updates and gap-fills dropped on a full   statistics records dropped on a full
              queue                                     queue
NO_QUEUE      updates and gap-fills dropped with no     statistics records of a suspect
              queue                                     instrument without queue
UNCHECKED     statistics records released at once       statistics records released by a drain
DISCARDED     held updates and gap-fills                held statistics records
============  ========================================  ========================================

STALE, GAPS, the bank STATUS register, the top registers and the merger
registers keep their meaning. Status bit 2 marks every released statistics
record in both revisions, and only the statistics hold revision releases
records with bits 1 and 2 both set.
