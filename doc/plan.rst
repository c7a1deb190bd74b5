Release unit implementation plan
================================

The release unit takes two streams of parsed market-data records, keeps each
instrument's records in sequence order and hands them to the host DMA as one
256-bit stream. It is built in ASAP7 for a core clock ``clk`` of 1.125 GHz
(889 ps at SS, 0.63 V, 100 C) and an APB clock ``pclk`` of 100 MHz that is
asynchronous to it. Ports, registers and the decisions that they expose are
given in the Release unit interface specification, and that document wins
where the two differ.

Figures marked *planned* rest on an average of 0.12 um2 per standard cell and
on the size estimates of each level. We correct them from the first synthesis
and the first placement. Every figure that rests on an SRAM is an estimate in
any case, because the platform's fake SRAMs have a typical view only.

Levels and units
----------------

The top, ``release_unit``, holds two partitions that are hardened separately
and placed as blocks: ``hazard_bank`` four times (``u_bank0`` to ``u_bank3``,
bank 0 in the south) and ``merger`` once (``u_merger``).

============  ======  ============================================  =========  =========  =======================
Level         Placed  Units                                         Cells      Cells      SRAMs
                                                                    (planned)  (run 020)
============  ======  ============================================  =========  =========  =======================
release_unit  1       ingress registers and queue, channel          12,000     14,583     none
                      tracker, 2x4 crossbar, APB slave (``pclk``),
                      register block, reset and test control, port
                      buffers
hazard_bank   4       input buffer, stages B1 to B3, drain engine,  20,000     19,001     4 x 128x64, 2 x 256x128
                      queue state, counters
merger        1       four input buffers of eight records, two      28,600     28,607     4 x 128x64
                      lanes, arbiter, bypass, egress register,
                      counters
============  ======  ============================================  =========  =========  =======================

The cell counts of run 020 are those of the synthesized netlist of each
level, as the sign-off record of the run gives them.

The merger was first planned at 18,000 cells, with inputs of four records.
Inputs of four gave 1.968 records a cycle against the required 1.99 (see
Credit loops), so each of the four inputs holds eight records, and the head
and next record of each input are selected by 128-bit multiplexers over all
eight. The merger synthesized at 1.6 times its first plan, and its plan is
now the size of run 020.

The first plan came to 50,000 unique cells and about 110,000 placed cells.
Run 020 synthesized 62,191 unique cells, about 119,000 placed, with 28
SRAMs. Every partition port is driven by a flop and captured by a flop
beside its pin, and flow control across every partition port is by credits.

Pipeline and latency
--------------------

A record of a non-suspect instrument passes eleven registers when nothing
contends for its bank, the merger or the egress port.

==============  ===============================================  ======
Level           Registers                                        Cycles
==============  ===============================================  ======
release_unit    ingress register, tracker read, tracker          4
                compare, crossbar
hazard_bank     input buffer, B1, B2, output register            4
merger          input register, lane or bypass, egress register  3
Total                                                            11
==============  ===============================================  ======

The limit is 12 cycles, counted as in the Release unit interface
specification, section Latency. The plan had ten, with the channel tracker in
one stage. The first top placement missed 889 ps by 351 ps in the tracker,
whose 768 expected-value flops spread over about 300 um of the west strip, so
the tracker now reads the expected values in one stage and compares in the
next, with a forward of the previous pair's update. One cycle is left for wire
pipelining if placement asks for it, most likely on the crossbar run to bank 0
(about 280 um from the ingress pins) or on the route from bank 3 to the merger
(about 110 um). A register added on a credit link lengthens its round trip, so
the buffer depths must then be checked again with the workload run.

Credit loops
------------

Each credit loop must cover its round trip at the rate the receiver can
serve, or the sender starves under a burst.

- Top to bank: a record on the bank pins after edge 4 is freed in B2, its
  credit leaves the bank after edge 8 and can send the next record at edge 9.
  That is five cycles, so eight credits allow 1.6 records a cycle into one
  bank, which serves one.
- Bank to merger: the bank reserves a merger credit when a record moves from
  B1 to B2, because the decision may not wait. The record reaches the merger
  pins after edge 8, leaves the input buffer at edge 10 at the earliest, and its
  credit can move the next record into B2 five cycles after the first. With
  the planned four records a bank could release only 0.8 records a cycle, and
  the workload run measured 1.968 records a cycle at the ingress. With eight
  it measured 1.998, so each merger input holds eight records.

In the top, the ingress, tracker and crossbar stages move both streams in
lockstep behind one registered ready. The tracker decides each record with a
serial compare against its channel's expected value, and an older record
neither flags nor updates that value. Stream 1 therefore depends on stream 0
when both carry one channel. We compute stream 1's class against the stored
value and against stream 0's sequence plus one in parallel, and select by
stream 0's class at the end, so the stage holds a 32-way select, one 24-bit
subtraction and two levels of select.

In each bank:

- B1 addresses the hazard SRAMs with the local index and registers what does
  not depend on the read data (the sequence less one, the record class, the
  SRAM select and the queue lookup), together with the two lowest free
  queues. Drain replays take B1 ahead of re-baseline commands, which take it
  ahead of the input buffer.
- B2 is the hazard loop. It takes the SRAM read data, applies the one-cycle
  forward, compares, decides and drives the write in the same cycle. The
  next entry is formed for each of the three sequence classes (contiguous,
  gap, stale or duplicate) from the entry state alone, and the compare result
  selects one of them at the end. The whole 32-bit entry is written into its
  half word, so the write mask depends only on B2's index, and the decision
  reaches only that last select and the four write enables. The borrow of the
  24-bit serial compare is a prefix tree. A full flag is kept for each queue
  so that no count is compared in the loop.
- B3 loads the output register that drives ``rel_*``, or writes a held record
  into its hold queue. The output register stands beside the release pins.
- The drain selection and the hold engine read the draining flags through a
  copy of the B3 queue index of their own, held inverted so that synthesis
  keeps it apart, and the free queue count of STATUS counts the stored free
  flags. Through the decode that enables every queue register, the B3 index
  reached the stage 1 clock gates at -34.0 ps (run 023).

The crossbar keeps one copy of its record register for each bank, so that
the run along the bank column to a far bank has a whole cycle and the last
register stands beside the bank's pins. A copy loads while a pair for its
bank waits, so its clock gates need no credit decision, and the bank reads
it in the cycle after the pair advances. The configuration bus is registered once more
between the register block, which stands under the APB pins, and each
partition, in both directions. A register access to a partition takes two
more core cycles than in the plan, which the APB handshake absorbs.

The ingress registers load whenever the ingress is ready, whether or not a
record arrives, so their clock gates are enabled by registered signals and
never by the input valids. Only the valid bits and pointers follow the
accepted pairs.

Memories
--------

===============  ==============  ==================  ============  ===================================
Use              Count           Macro               Size (um)     Ports
===============  ==============  ==================  ============  ===================================
Hazard entries   4 per bank, 16  fakeregfile_128x64  8.36 x 33.6   one read, one write with a bit mask
Hold queues      2 per bank, 8   fakeram_256x128     16.72 x 84.0  one, read or write
Merger buffer    4               fakeregfile_128x64  8.36 x 33.6   one read, one write with a bit mask
===============  ==============  ==================  ============  ===================================

These are the platform's fake SRAMs, with a typical timing view only. Read data
leaves 218 ps after the clock, and every input has 50 ps of setup and hold.
Every figure that rests on them (the hazard loop, the merger read, SRAM power
and IR drop) is an estimate, and timing derates them by 10%. All pins are on M4
along one vertical edge, and each macro blocks M1 to M4. M2 and M4 are the only
horizontal layers of a partition, so no horizontal route crosses a macro inside
a partition, while M5 does.

Each SRAM sits behind a wrapper (``ram_2p_128x64``, ``ram_1p_256x128``) with
one clock for both ports. The simulation models of the macros are the
project's own, because the platform's register file model has other ports.

Clocks, resets and modes
------------------------

=======  ===========  ==========  ===========  ===========================================
Clock    Port         ``func``    ``shift``    Source
=======  ===========  ==========  ===========  ===========================================
clk      ``clk``      0.889 ns    5.0 ns       NIC clock spine, at the southwest corner
pclk     ``pclk``     10.0 ns     5.0 ns       APB, north edge, asynchronous to ``clk``
=======  ===========  ==========  ===========  ===========================================

Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks in both
modes. In ``func`` the case analysis holds ``scan_en`` and ``test_mode`` at 0,
and in ``shift`` at 1. The only crossing between the clocks is the request and
acknowledge handshake between the APB slave and the register block, through
two-flop synchronizers (``sync_bit``).

``rst_n`` and ``presetn`` assert asynchronously. Each level releases ``rst_n``
through its own two-flop synchronizer (``reset_sync``), and the top does the
same for ``presetn``. Every other flop has a synchronous reset, because the
ASAP7 scan flops have no asynchronous one. The synchronizer stages are the
only flops with an asynchronous set, and they are not scanned. Minimum reset
lengths and the effect of a reset of one domain alone are given in the Release
unit interface specification, section Resets.

After reset each bank clears its hazard SRAMs in 128 cycles and only then
returns its credits. Independent synchronizers at each level could release
the levels a cycle apart, and a credit pulse from the merger could then reach
a bank still held in reset. The top therefore drives its own synchronized
reset to the partitions' ``rst_n`` pins, so that every level leaves reset in
the same cycle.

Floorplan
---------

Utilization is the area of standard cells (taps included, fill and decap not)
plus macros, over the core area of the routed partition. The core of each
partition sits 1.08 um (four rows) inside its outline, and the flow snaps it
to the site grid (0.054 um by 0.27 um).

Partition sizes
~~~~~~~~~~~~~~~

The first outlines rested on 0.12 um2 a cell and on the planned sizes, and
gave a bank of 92.16 x 137.16 um and a merger of 27.16 x 247.16 um. The
outlines now follow from the cell and macro area of each partition in run
020 at its utilization target. Each level has a die area goal in the
locked limits, which sign-off checks:

============  ======================
Level         Die area goal
============  ======================
hazard_bank   at most 14,300 um2
merger        at most 11,450 um2
release_unit  at most 112,650 um2
============  ======================

=================================  =======================  =======================
Quantity                           hazard_bank              merger
=================================  =======================  =======================
Cells and macros (run 020)         7,159 um2                5,832 um2
Utilization target                 52%                      54%
Core needed                        13,767 um2               10,800 um2
Core (run 021)                     95.3 x 144.1 um          44.0 x 245.0 um
Utilization of that core           52.1%                    54.1%
Die (run 021)                      97.46 x 146.26 um        46.16 x 247.16 um
Die area and aspect (run 021)      14,254 um2, 1.50:1       11,409 um2, 5.4:1
Die of run 020                     94.16 x 154.16 um,       50.76 x 247.16 um,
                                   14,516 um2, 1.64:1       12,546 um2
=================================  =======================  =======================

The bank stands upright because its hold SRAMs are 84 um tall and keep their
pins on a vertical edge. Run 020's bank had grown to 1.64:1 from the routed
utilization of run 018, and run 021 takes it back to 1.5:1 at the goal. The
merger keeps its height of 245 um, so that one lane's two SRAMs stand at each
end, and its width comes down from 48.6 um, at which it routed at 49.0%
(run 020). The README records each level's routed utilization.

Bank
~~~~

Core coordinates in um, origin at the southwest corner of the core, for the
core of 95.3 x 144.1 um (run 021). Macro halos are 2 um.

==================  ==============  ==============  ============================================
Region              x               y               Contents
==================  ==============  ==============  ============================================
Hazard block        0 to 32.7       72.9 to 144.1   four 128x64 SRAMs in a 2x2 block, decision
                                                    logic and queue state
Hold pair           45.9 to 95.3    0 to 91         two 256x128 SRAMs, append and drain logic
Input region        0 to 45.9       0 to 72.9       west pins, input buffer, B1
North band          32.7 to 95.3    91 to 144.1     B3, output register, release pins
==================  ==============  ==============  ============================================

- The hazard block is 2 x 8.36 + 12 = 28.7 um wide and 2 x 33.6 = 67.2 um tall,
  or 32.7 by 71.2 um with halos. Its left column is mirrored, so all four pin
  edges face the 12 um channel, where the forward, the decision and the queue
  state are placed. All eight clock pins of these SRAMs hang on one branch of
  the tree. The four read clocks take their buffers one stage further up than
  the four write clocks, so each read is clocked ahead of the write of the
  same cycle, and the loop from read to write gains that offset (see Clock
  tree). The record one cycle behind still takes the forward, and the record
  two cycles behind reads long after the write, so no read sees a write that
  it must not see, nor misses one that it must see.
- The hold SRAMs stand in the south-east and face each other across a 12 um
  channel that holds the append and drain logic. The pair is
  2 x 16.72 + 12 = 45.4 um wide, 49.4 um with halos. It stands 5 um above the
  core's south edge, so that its channel also opens to the south-west.
- Between the two blocks a strip of 95.3 - 32.7 - 49.4 = 13.2 um remains. No
  pin faces it, so only the nets between the decision and the hold SRAMs use
  it.
- Above the hold SRAMs, 144.1 - 91 = 53.1 um of height is left for east-west
  traffic and the output register, with the release pins on the east edge.
- Channels between macros keep their halos and soft placement blockages at
  their mouths. Global-route layer adjustments are set from the congestion map
  of the first placement.

Merger
~~~~~~

The merger's core is 44.0 um wide and 245 um tall (run 021). At each end one
lane's two SRAMs stand side by side against the east side, the low half
mirrored, so that both pin edges face a 12 um channel that opens towards the
middle. The west column of 44.0 - 2 x 8.36 - 12 = 15.3 um holds the four
input buffers and the arbiter over the whole height. The middle 245 - 2 x
33.6 = 177.8 um is free over the whole width for the lane control, the bypass
and the egress register, and the egress pins sit on the east edge there.

A cut of 43.2 um reached 60% after its tree, with the clock gate copies and
the hold cells of that flow (run 014), and at 48.6 um the merger routed at
49.0% (run 020). A taller and narrower strip of the same area was placed
against the 44 um strip in run 021:

===============================  ===================  ===================
Placement (run 021)              44.0 x 245 um core   32.6 x 325 um core
===============================  ===================  ===================
Wirelength                       288,099 um           348,640 um (+21%)
M3 usage on the congestion map   54%                  67%
Overflow on the congestion map   none                 24 edges, M3 and M5
===============================  ===================  ===================

The 44 um strip is kept.

Top
~~~

Die coordinates in um, origin at the southwest corner, from the partition
outlines of run 021. The top has not yet been built on them, and the flow
may move an edge by one site when it snaps the core.

=====================  ================  ================  ==================================================
Region                 x                 y                 Contents
=====================  ================  ================  ==================================================
South strip            0 to 166.62       0 to 10           clock entry, reset synchronizers, test control
West strip             0 to 10           10 to 610.04      ingress registers, tracker pipeline, crossbar
``u_bank0``            10 to 107.46      10 to 156.26      bank
``u_bank1``            10 to 107.46      161.26 to 307.52  bank
``u_bank2``            10 to 107.46      312.52 to 458.78  bank
``u_bank3``            10 to 107.46      463.78 to 610.04  bank
``u_merger``           117.46 to 163.62  186.44 to 433.60  merger
South-east area        107.46 to 166.62  10 to 186.44      tracker state (x 117.46 to 165.62, y 1 to
                                                           166.44), repeaters from bank 0 to the merger
North-east area        107.46 to 166.62  433.60 to 610.04  APB slave, register block, repeaters from bank 3
North strip            0 to 166.62       610.04 to 620.04  top routing
=====================  ================  ================  ==================================================

The outline follows from the partitions and channels:

- Width: 10 (west strip) + 97.46 (bank) + 10 (channel) + 46.16 (merger) + 3
  (egress buffers) = 166.62 um.
- Height: 10 (south strip) + 4 x 146.26 + 3 x 5 (bank spacing) + 10 (north
  strip) = 620.04 um.
- Die area: 166.62 x 620.04 = 103,311 um2, against the goal of at most
  112,650 um2. Run 020's top was 167.92 x 651.64 um (109,423 um2).
- The bank column spans 10 to 610.04 um, centre 310.02 um. The merger is
  centred there, on banks 1 and 2, so it spans 310.02 +/- 123.58 um.

The channels are all at most 10 um wide:

============================  =====  ==============================================
Between                       Width  Use
============================  =====  ==============================================
West die edge and banks       10     ingress, tracker pipeline and crossbar registers
Bank and bank                 5      spacing, no pins face it
Banks and merger              10     release nets of banks 1 and 2, credit returns
Merger and east die edge      3      egress buffers
South die edge and bank 0     10     clock entry, reset and test control
Bank 3 and north die edge     10     top routing
============================  =====  ==============================================

Stretched along the 600 um column at 54%, the merger would be about
10,800 / 600 = 18.0 um wide, less than one lane's SRAM pair side by side
(28.7 um). The east side above and below it is therefore top logic area, not
channel. Each east area is 166.62 - 107.46 = 59.2 um wide, and both are
reported as areas wider than 10 um. The taller merger of run 021 (32.6 x
325 um core) would leave them about 48 um wide and 40 um shorter each, still
wider than a channel, and it placed worse (see Merger). Bank 0's
release band lies below the merger and bank 3's above it, so their repeaters
stand in the south-east and north-east areas.

The channel tracker's 768 expected-value flops and 32 known bits stand in a
placement region in the south-east area, and only its record pipeline stays
in the west strip. With all of the tracker in the strip, the strip held 220
to 240 um2 of cells in every 50 um of its length and global routing
overflowed 5,924 edges in its upper half (run 020). With the region, the
top's global route left 10 congested edges and its placed setup came to
-39.2 ps. The tracker reaches the strip over bank 0 on M6 and M7, within
one cycle each way, because its state is read in one stage and compared in
the next. The region stood 40 um below the merger in run 020, and its routes
crowded its north edge, so it now reaches down into the south strip and up
to 20 um below the merger, still clear of the merger's bank 0 and bank 1
release pins. It leaves the channel along the bank column to other cells.

The top routes signals up to M7 and crosses the partitions on M6 and M7. The
partitions route on M1 to M5.

Pins
~~~~

Pins sit on every third track, 0.144 um apart, of M4 on the west and east
edges and of M5 on the north and south edges (both layers have a 0.048 um
pitch). The record buses at the merger's east edge and the top's west and
east edges are spread wider, because packed at that pitch the top's global
route overflowed where they enter (run 018). The order along each edge is
given in the Release unit interface specification, section Pin order. The
table gives the edges of the run 021 outlines, and the top's spread follows
from them.

============  =====  ====  ============  ===========  ===============================================
Level         Edge   Pins  Span (um)     Edge (um)    Position
============  =====  ====  ============  ===========  ===============================================
hazard_bank   west   342   49.2          146.26       below the hazard block (72.9 um free)
hazard_bank   east   130   18.7          146.26       north band (53.1 um)
merger        west   603   86.8          247.16       spread in bank order from south to north
merger        east   260   99.8          247.16       every eighth track, between the SRAM pairs
release_unit  west   260   287           620.04       every 23rd track, along banks 1 and 2
                                                      (every 25th and 312 um in run 020)
release_unit  east   260   99.8          620.04       each facing the merger's pin
release_unit  north  83    12.0          166.62       over the north-east area (59.2 um)
release_unit  south  28    4.0           166.62       clock and reset at the west corner
============  =====  ====  ============  ===========  ===============================================

A bank's west edge carries 259 record and credit pins and 83 for clock,
reset, test and the configuration bus. The merger's west edge carries
4 x 130 release and credit pins and the same 83.

Power grid and IR drop
----------------------

The partitions have M1 and M2 rails and M5 straps, and the M5 straps are their
supply pins. The top's grid is M8 and M9. M6 and M7 carry only straps and via
stacks down to the partitions' M5.

Static IR drop is at most 3% per rail (18.9 mV at 0.63 V). The drops of the
levels add, so the limit is divided between them:

- top, from the bumps to the partition M5 pins: 2% (12.6 mV),
- partition, from M5 to the cell rails: 1% (6.3 mV).

The top is fed at the NIC's flip-chip bump sites. We assume bumps of both
rails alternating along columns 50 um apart, the first column over the west
strip, and a VDD and VSS pair over each bank's hazard block, over each pair
of merger SRAMs and over the clock entry and reset stage in the south-west
corner, where VSS read 2.04% in run 020. Each source is spread over the
straps under a 16 um pad. This bump map is an assumption until chip
integration confirms it. The flow's
analysis and the top's sign-off are both fed at these bumps. For sign-off,
``scripts/bump_sources.tcl`` writes one feed point on each M9 strap under a
bump's pad into ``signoff/release_unit-bumps.toml``.

For IR analysis each 128x64 SRAM takes 3 mW and each 256x128 SRAM 5 mW, so
the SRAMs take 16 x 3 + 8 x 5 + 4 x 3 = 100 mW (estimate). A hazard block puts
4 x 3 = 12 mW into 28.7 by 67.2 um, about 6.2 W/mm2, against an average of
about 2 W/mm2 over the die (planned). Static IR is therefore run from the
first floorplan with these powers, and the M8 and M9 straps are made denser
over the SRAM blocks where it shows the need.

Clock tree
----------

The top runs a repeater chain of its own from the ``clk`` port at the
south-west corner to each partition's clock pin on its west edge, on M6 and
M7, and holds the earlier pins back to the latest with delay buffers. A chain
ahead of the top's own tree holds the top's flops back to the partitions'
flops. SRAM clock pins hang on the register tree, never on a separate macro
tree.

Balancing the five partition pins is not enough, because a bank and the merger
have different insertion delays inside, and the difference changes with
corner. We therefore build every partition to one target insertion delay, from
its clock pin to its flops and SRAM clock pins, at each corner (SS and FF). The
bank's own insertion delay sets the target, and the merger is built to it
within the tolerance. Where a partition misses the tolerance at a corner, the
top offsets its trunk tap by the difference of that partition's extracted
insertion delay instead. The requirement itself is on the arrival at every
flop and SRAM clock pin, at every corner:

- insertion delay at most 595 ps from the ``clk`` port,
- skew at most 100 ps across the whole design.

The budget below is split by part of the tree. The FF insertion budget of
each part is its SS budget times 0.65, the ratio of the FF to the SS
arrivals in the flat measurement of run 020 (0.61 for the earliest arrival,
0.69 for the latest). The limits and the skew budgets are the same at both
corners. The FF budgets are not yet checked against a partition pin's own
FF arrival, which no run has measured.

Insertion, in ps (measured: run 028, flat over the routed netlists with
their extraction, the top of run 025 E with the Vt swaps of run 028; a
figure from another run names it):

==========================================  ======  ===========================  ======  ===============
Part                                        Budget  Measured                     Budget  Measured
                                            SS      SS                           FF      FF
==========================================  ======  ===========================  ======  ===============
Port driver and input buffer                40      not measured                 25      not measured
Trunk to the farthest partition pin         260     375.9 at bank 2's pin        170     not measured
                                                    (top's own timing, run 026)
Partition pin to free flops                 250     169.1 to 238.9 (bank 3, by   165     not measured
                                                    difference)
Partition pin to gated flops                250     196.7 to 260.5 (bank 3, by   165     not measured
                                                    difference)
Partition pin to SRAM clock pins            250     189.2 to 251.3 (bank 3, by   165     not measured
                                                    difference)
Top's own leaves, from the port             550     456.8 to 633.2               360     299.2 to 419.8
Margin                                      45                                   235
Every flop and SRAM clock pin (limit)       595     443.8 to 633.2               595     268.8 to 419.8
==========================================  ======  ===========================  ======  ===============

Skew, in ps:

==========================================  ======  ===========================  ======  ===============
Part                                        Budget  Measured                     Budget  Measured
                                            SS      SS                           FF      FF
==========================================  ======  ===========================  ======  ===============
Inside a partition (target +/- 20)          40      91.4 (bank 3), 81.1          40      64.4 (bank 3),
                                                    (merger)                             60.4 (merger)
Between partition pins                      20      80.2 (top's own timing,      20      about 71 (by
                                                    run 026)                             their free flops)
Top's own leaves against partition flops    30      456.8 to 633.2 against       30      299.2 to 419.8
                                                    443.8 to 615.2                       against 268.8
                                                                                         to 411.6
Margin                                      10                                   10
Every flop and SRAM clock pin (limit)       100     189.4                        100     151.0
==========================================  ======  ===========================  ======  ===============

In run 020 the partitions' flops stood at about 617 ps at SS, held there by
the balance of the trunk, the crossbar copies in the west strip were clocked
latest (807.6 ps) and bank 0's hold SRAMs earliest (480.1 ps). The trunk,
the bank's gated flops and its SRAM clock pins each take more than their
budget, so the flat insertion cannot meet 595 ps by balance alone. The
bank's skew of 79.4 ps is that of its tree stage run again on run 019's
placed bank, with every buffer below its clock gates removed.

In run 021 each clock gate was moved one level up the bank's tree. With one
round of moves the gated flops arrived at 207 to 325 ps against a median of
209 to 214 ps for the free flops, but the moved gates hung on upper nets,
which routed long in the bank and loaded the merger's and the top's trees
(merger flops 204 to 545 ps, top flops 800 to 1,600 ps). From run 022 every
gate stays where the tree builder put them. The merger's tree then reads
199 ps median for its free flops and 216 to 259 ps for its gated flops
(run 022, after its tree), within 60 ps of each other.

At the top's tree stage of run 022 (placement parasitics, clock wires
estimated on M7) the partition pins arrive at 295 to 316 ps, the
partitions' views give flops at about 550 to 571 ps, and the top's own flops
are balanced to a median of 555 ps. On run 021's placement the same tree put
the top's flops at 517 to 682 ps, so the top's own leaves still spread over
about 165 ps, against 30 ps of budget. A tree for each of 16 groups of the
top's sinks did not narrow that spread (523 to 718 ps), since it lies inside
each group, between gated and free flops. The flat script was not run on
run 022.

In run 023 the top's own flops, after its tree (trial 023 F, placement
parasitics, 3,994 flops), read 457 to 610 ps with a median of 567 ps. The
early ones are the tracker's expected values and the register block (592
flops at 475 to 500 ps), the late ones the crossbar copies in the west strip
(249 at 600 ps or later). The partitions' flops stand at about 552 to 568 ps
by their views, and the bank's own tree (run 023 B) clocks its free flops at
231 ps median and its gated flops at 251 to 289 ps after its pin. A balance
of the top's leaves, each held back to the partitions' flops, is the next
step. The tree has not yet been changed for it.

In run 025 the flat script read every flop and SRAM clock pin over the
routed netlists of the four banks, the merger and the top, with their
extraction. At SS the arrivals span 456.8 to 645.2 ps (skew 188.4 ps), and at
FF 289.1 to 427.6 ps (skew 138.5 ps). The 30 latest sinks at SS are bank 2's
gated pipeline and release flops (644 to 645 ps). The earliest is one flop of
the top's register block (456.8 ps), and the 29 after it are bank 0's
counters and queue state (480 to 481 ps). The trunk's taps, balanced on the
banks' timing views at the top's tree stage, thus leave the banks apart in the
flat netlist. Both limits are missed at both corners.

The flat script also splits the arrivals by part (``scripts/clock_tree.tcl``,
run in run 028 on the banks of run 028, the merger of run 026 and the top of
run 025 E with the Vt swaps of run 028). Each row gives the sinks, and the earliest, median and latest
arrival from the ``clk`` port, in ps:

==================================  ======  =========================  =========================
Part                                Sinks   SS                         FF
==================================  ======  =========================  =========================
Top, free flops                     1,513   456.8 / 557.4 / 596.8      299.2 / 365.3 / 398.4
Top, gated flops                    2,483   557.0 / 589.2 / 633.2      352.5 / 387.4 / 419.8
Bank 0, free flops                  1,246   443.8 / 467.3 / 513.6      268.8 / 283.7 / 319.0
Bank 0, gated flops                 2,232   471.4 / 506.7 / 535.1      284.8 / 306.4 / 333.1
Bank 0, SRAM clock pins             10      463.9 / 471.2 / 526.0      285.7 / 299.9 / 332.6
Bank 1, free flops                  1,246   465.9 / 489.4 / 535.8      291.3 / 306.1 / 341.5
Bank 1, gated flops                 2,232   493.6 / 528.9 / 557.3      307.3 / 328.9 / 355.6
Bank 1, SRAM clock pins             10      486.1 / 493.4 / 548.2      308.1 / 322.3 / 355.1
Bank 2, free flops                  1,246   523.8 / 547.3 / 593.6      340.0 / 354.8 / 390.2
Bank 2, gated flops                 2,232   551.5 / 586.8 / 615.2      355.9 / 377.6 / 404.3
Bank 2, SRAM clock pins             10      544.0 / 551.3 / 606.0      356.8 / 371.0 / 403.7
Bank 3, free flops                  1,246   518.6 / 542.1 / 588.4      347.2 / 362.1 / 397.4
Bank 3, gated flops                 2,232   546.2 / 581.6 / 610.0      363.2 / 384.9 / 411.6
Bank 3, SRAM clock pins             10      538.7 / 546.1 / 600.8      364.1 / 378.2 / 411.0
Merger, free flops                  322     485.6 / 501.9 / 523.3      304.1 / 321.4 / 337.7
Merger, gated flops                 5,376   515.3 / 535.3 / 566.7      319.8 / 336.5 / 364.5
Merger, SRAM clock pins             8       518.5 / 523.5 / 524.5      336.4 / 336.9 / 337.8
==================================  ======  =========================  =========================

Read against the budget: inside every bank the parts keep the same offsets
(gated flops about 39 ps after the free flops at the median, 42 ps before
the SLVT gates of run 028, the SRAM clock
pins, read clocks earliest, from 20 ps after the earliest free flop), so
each bank's own spread is about 91 ps at SS against 40 ps of budget (85 ps
in run 026, whose earliest free flops stood 36 ps later). Between the banks, bank 2's and bank 3's flops arrive about 80 ps
after bank 0's at every part, which is the spread of the trunk's taps. In
the top's own timing, with the partitions' views, the trunk reaches the
clock pins at 295.7 ps (bank 0), 317.7 ps (bank 1), 375.9 ps (bank 2),
349.5 ps (bank 3, five BUFx12 repeaters) and 307.0 ps (merger) at SS (run
026, on run 025 E's database), 80.2 ps apart. The flat netlist reads the
pins a little differently, so the parts inside a bank in the table above
are taken by difference from bank 3's pin only. The trunk taps, the bank's
gated offset and the top's gated flops each take more than their budget,
and the trunk would have to reach banks 2 and 3 about 50 ps sooner for the
latest sink to meet 595 ps. These are changes of the top's and the bank's
tree stages, not of the routed databases, and are not made.

The SRAM clock pins take a buffer of their own one or two stages above the
leaf, which offsets them from the flops of their partition. On the bank after
its tree (run 021), two stages above the leaf clocked the hazard SRAMs at
about 173 ps, 88 ps ahead of the flops that feed their write data, and the
worst path read -159.6 ps. One stage clocked them at about 304 ps, and the
worst path, now into the credit counter, read -103.8 ps. A stage is
therefore worth about 130 ps of SRAM clock arrival, and one stage is used
for the write clocks.

From run 027 the hazard SRAMs' read clocks take their buffers one stage
further up than their write clocks, since the hazard loop runs from the read
clock to the write clock of the same SRAMs, and the read address had 339 ps
to spare. After the tree the read clocks stand at 180 to 190 ps and the
write clocks at 247 to 250 ps, while the bank's flops arrive from 189.7 ps on
(run 027), so the read clocks widen the bank's own spread by about 9 ps. A
first build (027 A) also clocked the six flops of the B3 queue index one
stage early, at 161 to 169 ps, ahead of every other sink of the bank (read
clocks from 180 ps, other flops from 194 ps).
The bank's spread would then have taken most of the design's 100 ps alone,
so that build was dropped, and the index's fan-out was split in the RTL
instead. Every offset counts against the skew limit like any other sink, and
the bank's spread is not yet within the partition's 40 ps.

The farthest partition pin is bank 3's, about 520 um from the clock port
(run 014). Insertion and skew are measured flat, at the flops and SRAMs, by
the project's own script, which is written with the clock tree stage.

Timing budgets
--------------

Timing uses 5% OCV on cells and nets and 10% on the SRAMs. Setup is checked at
SS and hold at SS and FF. Placed slack at SS, with scan, clock gates, OCV and
uncertainty in, must come within 5% of the period (44 ps) before routing
starts, and long paths are fixed in the RTL first.

Hazard loop
~~~~~~~~~~~

The loop from the hazard SRAM read data through the forward, compare and
decision to the write pins is the tightest path at SS.

==========================================  ========
Item                                        ps
==========================================  ========
Period                                      889
Setup uncertainty                           -27
SRAM read, 218 x 1.10                       -240
SRAM setup, 50 x 1.10                       -55
Left for select, forward, compare, decide   567
Skew between SRAM clocks and B2 flops       -40
Hold buffers on the SRAM write pins         -45
Read clock ahead of the write clock         +60
Left for about 17 logic levels              about 540
==========================================  ========

The read clock's offset is that of one tree stage (run 027, after the tree:
read clocks 180 to 190 ps, write clocks 247 to 250 ps at SS, an estimate that
rests on the SRAMs' typical-only view like the rest of the loop). The read
address had 339 ps to spare at SS (run 023), so the earlier read costs
nothing there, and hold on the read pins only grows.

Hold at FF needs about 63 ps on the SRAM write pins (55 ps of derated hold and
8 ps of uncertainty), and every buffer added there costs setup at SS. That is
why the decision drives only selects and enables of values prepared in B1, and
why SLVT goes on this loop first. About 28 ps a level is tight, and the first
placement checks it.

Ports
~~~~~

A partition port has a flop beside its pin, so its budget is a share of the
period outside the partition (confirmed by flat timing).

=================================  ==============  ===========  ==========
Partition port                     Outside         Outside ps   Inside ps
=================================  ==============  ===========  ==========
Bank ``in0_valid``, ``in1_valid``  55%             489          400
Record, credit and ``cfg_*`` in    60%             533          356
Record, credit and ``cfg_*`` out   65%             578          311
Scan and test control, ``func``    30%             267          622
Scan data, ``shift``               30%             1,500        3,500
=================================  ==============  ===========  ==========

The bank's valids select the stream for every bit of eight input buffer
entries, about 2,000 loads with no flop at the pin. With 60% outside they
missed by 10.4 ps at sign-off (run 027), while the crossbar's valid registers
reached the bank pins with 274 to 396 ps to spare at the top. They take 55%,
which flat timing confirms (run 028).

The two sides of a partition-to-partition path keep 35% + 40% of the period,
so the top's route between them has at least 25% (222 ps). That covers the
110 um from bank 3 to the merger with repeaters.

At the top, every port has a buffer between the pin and the partition or
flop, and the budgets count from the mean clock arrival, so that the parser
and DMA, built to the same insertion delay, see an ordinary budget.

==============  ================================  ==========  ================================
Interface       Ports                             Outside     Inside, after 27 ps uncertainty
==============  ================================  ==========  ================================
Ingress         ``in0_*``, ``in1_*``              355 ps      507 ps
Egress          ``out_*``                         445 ps      417 ps
APB             ``paddr`` to ``pslverr``          4.5 ns      5.47 ns
Scan data       ``scan_in``, ``scan_out``         1.5 ns      3.47 ns (``shift``)
Other ports     ``scan_en``, ``test_mode``        30%         70% of the period, less 27 ps
==============  ================================  ==========  ================================

Every input is driven by BUFx4_ASAP7_75t_L. Ingress outputs carry 5 fF and all
other outputs 10 fF.

Threshold voltages
------------------

LVT is the primary flavour for flops, clock buffers and logic, and synthesis
maps to LVT only. SLVT comes in only through timing repair, at most 32% of the
cells at every level and over the whole design. We aim at 25%, which leaves
margin under the limit. RVT may be used for power recovery later.

Scan and clock gating
---------------------

- Every functional flop becomes an SDFH scan flop after synthesis, except the
  two stages of each reset synchronizer.
- Clock gates are ICG cells behind the ``clock_gate`` wrapper, placed in the
  RTL on the wide pipeline and queue registers. ``scan_en`` drives their test
  enable, so every gate is open during shift.
- ``test_mode`` bypasses every reset synchronizer, so the tester drives
  ``rst_n`` and ``presetn`` straight to the flops.
- No chain mixes ``clk`` and ``pclk`` flops.
- Where a chain passes from one clock tree to another, a lockup latch
  (DLLx1_ASAP7_75t_L, transparent while the clock is low) is placed at the
  change, so that hold there does not depend on the skew between the trees.
  The allocation below keeps every chain on one tree, so none is planned.
- No chain ends on the first stage of a synchronizer.
- In ``shift`` both clocks run at 200 MHz.

Chains are stitched by the flow, and the scan ports are allocated as in the
Release unit interface specification, section Test control:

=================  =====================  =====================
Top bits           Chain                  Clock
=================  =====================  =====================
1:0                ``u_bank0``            ``clk``
3:2                ``u_bank1``            ``clk``
5:4                ``u_bank2``            ``clk``
7:6                ``u_bank3``            ``clk``
9:8                ``u_merger``           ``clk``
10                 top                    ``clk``
11                 top                    ``pclk``
=================  =====================  =====================

The project's scan shift simulation runs through every chain.

Late change readiness
---------------------

The statistics change touches only the bank's decision stage and drain check,
about 60 gates and 2 flops, applied to the frozen bank database. Clock tree,
macros, pins and power grid stay as they are, and at most 250 cells may be
added or moved per bank.

From the first placement each bank carries spare cells among the hazard SRAMs
and the decision logic: about 150 gates of mixed kinds (NAND2, NOR2, AOI21,
OAI21, AOI22, XOR2, INV, BUF) and 4 SDFH flops. The flops sit on existing
clock leaves and in existing scan chains, and every spare input is tied off.
The placement keeps that region below the bank's average density, so the
change has room beside the loop.

Number of hold queues
---------------------

``HOLD_QUEUES`` in the package may be 16, 32 or 64, so that every queue depth
(512 / ``HOLD_QUEUES``) is even. The value moves the queue state of a bank
(head, count, owner and two flags per queue):

============  =====  ========================  ===========
HOLD_QUEUES   Depth  Flops per queue           Queue state
============  =====  ========================  ===========
16            32     5 + 6 + 10 + 2 = 23       368 flops
32            16     4 + 5 + 10 + 2 = 21       672 flops
64            8      3 + 4 + 10 + 2 = 19       1,216 flops
============  =====  ========================  ===========

The first synthesis sets it. We keep the legal value whose bank comes nearest
20,000 cells, and add no logic to reach a size. It is 64, eight records deep:
synthesis at 16, 32 and 64 queues gave 13,077, 14,830 and 18,401 cells (run
006), and the bank synthesized to 19,001 cells in run 020.
