Release unit design review
==========================

Before design work began, the plan of the release unit was worked through
with concrete cases: records in ordinary operation, limits, errors and mode
changes, and the area, pin, timing, clock and power budgets. Every fault below
was shown by a case, and the plan was changed for each. The last column names
the test or run that must show the fix. Bench tests belong to the top-level
testbench, and the Murphi models run with ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A bank ahead of stream 1 is back-pressured while stream 1 holds a
       record Y of instrument I (sequence n). Stream 0 keeps moving, and its
       later record X of I (n + 1) reaches the bank before Y. I turns suspect
       without a real gap and is held until a snapshot. The channel tracker
       sees the same swap.
     - One ready for both streams. Ingress, channel tracker and crossbar
       advance the two streams together, so the records of one acceptance
       cycle stay together in order.
     - ``dr1_lockstep_backpressure``, Murphi message model
   * - DR-2
     - high
     - Queue q holds 102 and L = 100. Gap-fill 101 starts a drain, and live
       record 103 is appended in B2 one cycle before the drain's entry update
       frees q. Record 103 is lost, or leaves later as a record of the next
       owner of q.
     - Drained records are replayed through B1 and B2. B2 is the only writer
       of entries and queue state. It pops a slot only when it releases or
       drops the record, and frees the queue when it pops the last one.
     - ``dr2_gap_fill_with_live_traffic``, Murphi pipeline model
   * - DR-3
     - high
     - Queue q holds 102 and 104 and L = 100, and gap-fills 101 and 103
       arrive back to back. 103 is judged against L = 101 and appended behind
       104, the drain stops at 104 and 103 never leaves. In the same way, a
       snapshot that arrives during a drain leaves ahead of records that it
       supersedes, and the drain's update then moves L back.
     - A gap-fill or snapshot that starts a drain sets the draining flag of
       its queue. No live record of the instrument is decided until B2 clears
       the flag, and replays are judged against the current L.
     - ``dr3_two_holes_back_to_back_gap_fills``,
       ``dr3_snapshot_during_drain`` (counterexamples of the Murphi pipeline
       model)
   * - DR-4
     - high
     - Two instruments of one bank turn suspect in consecutive cycles. The
       free queue computed one cycle ahead is queue 7 for both, and their
       records interleave in queue 7.
     - The two lowest free queues are precomputed, and the second is taken
       after an allocation. R2-1 below refines this rule.
     - ``dr4_gap_burst_one_bank``, Murphi pipeline model with two
       instruments and two queues
   * - DR-5
     - medium
     - L = 0xFFFFFE, record 0xFFFFFF is lost and S = 0 arrives. A plain
       compare finds S older than L, so every later record and snapshot of
       the instrument is dropped for about 16.7 million records.
     - Serial-number compare modulo 2^24, and an APB command that
       re-baselines an instrument after an exchange's sequence reset.
     - ``dr5_sequence_wrap`` (with and without a loss),
       ``rebaseline_command``
   * - DR-6
     - medium
     - With 24 queues the depth is 21. Slot 20 of queue 0 and slot 0 of
       queue 1 then both map to word 10 of hold SRAM 0. With 16 queues the
       depth is 32, and the count needs 6 bits where 5 were planned.
     - ``HOLD_QUEUES`` is 16, 32 or 64, so every depth is even, and the
       count has log2(depth) + 1 bits.
     - Elaboration check on ``HOLD_QUEUES`` in the package,
       ``dr6_fill_queue_to_depth``
   * - DR-7
     - low
     - After any reset, the first record of every channel is compared with
       the reset value of the expected sequence, and 32 false gaps are
       counted.
     - A valid bit for each channel. The first record after reset only loads
       the expected value.
     - ``dr7_reset_no_false_gaps``
   * - DR-8
     - high
     - At 54% the merger is about 25 by 245 um. Stretched along the 555 um
       bank column it would be 11 um wide, narrower than one SRAM with its
       halos. The east side above and below it is then about 40 um wide,
       against the limit of 10 um on top channels.
     - The east areas are top logic, not channels: the APB slave, the
       register block and bank 3's repeaters in the north-east, bank 0's
       repeaters and the tracker's state in the south-east. Every channel
       between partitions, and
       between a partition and the die edge, stays at most 10 um, and the two
       areas are reported as wider than 10 um.
     - Run record "First placement of the top" (channels of 3 to 10 um, east
       areas about 40 by 89 um, reported as top logic), layout picture in
       runs/, bank floorplan check in CI. Run 020: the tracker state in a
       south-east region, top global route with 10 congested edges
   * - DR-9
     - high
     - A ready registered at the receiver and again at the sender's pin forms
       a loop of two flops. A merger input with one skid slot loses a record,
       and buffers deep enough to be safe at the planned sizes give only 1.92
       to 1.97 records a cycle.
     - Credits on every partition port, with bank input buffers of eight
       records. Merger inputs were planned at four records; the workload run
       gave 1.968 records a cycle with four, because a bank reserves its
       merger credit in B1, and 1.998 with eight, which the design now uses.
     - ``dr9_workload_throughput`` (``records_per_cycle`` at least 1.99),
       ``dr9_long_backpressure``
   * - DR-10
     - medium
     - The 567 ps planned for the hazard loop leaves out 40 ps of skew at the
       hazard SRAM clocks and about 45 ps of setup lost to hold buffers on
       the SRAM write pins at FF. About 480 ps remain for about 17 logic
       levels.
     - The eight hazard SRAM clock pins share one leaf. The candidate
       entries are formed for each sequence class before the compare ends,
       and the whole entry is written with a mask from the index, so the
       decision drives only the last select and the write enables. Each
       queue keeps a full flag, and SLVT goes on this loop first.
     - Runs 002 and 007: the loop was the worst path at -7.7 ps (002 B) and
       -48 ps (002 G); the bank placed at -29.1 ps (007). Run 009: the SRAM
       clock pins on their own buffers above a register leaf. Run 012: the
       routed bank reads -56.0 ps setup and +0.7 ps hold at FF in the flow's
       extraction, after 3,388 hold buffers; the sign-off slack is in run 012.
       Run 017: 656 hold cells with HB delay cells, the loop at -93.9 ps at
       global route, the SRAMs launching after their leaf. Run 018: routed
       clean, sign-off setup -86.7 ps at SS on the hazard SRAM read paths,
       hold +4.8 ps at FF (018 B). Run 019: routed clean at 52.3%, sign-off
       setup -72.7 ps at SS on the loop (SRAM read to SRAM write mask), hold
       +8.3 ps
   * - DR-11
     - medium
     - The four SRAMs of a hazard block put 12 mW into 29 by 67 um, about
       6 W/mm2 against a die average of 2 W/mm2. With bumps 50 um apart, the
       drop over the block exceeds the top's 2% share.
     - A VDD and VSS bump pair over each hazard block and over the merger's
       SRAMs, denser M8 and M9 straps there, and static IR from the first
       floorplan.
     - Static IR at the first floorplan and at placement in runs 002, 003
       and "First placement of the top" (top 1.63% VDD on the assumed bumps,
       bank 0.55%, merger 0.45%); run 018 B: the ``signoff`` IR check
       passes the routed bank at 0.15% and the merger; run 019: bank 0.14%,
       merger 0.29%; the top's is open, 11.5% fed at the bumps with each
       partition's current at one strap centre (019 E), 2.66% with the
       straps in pieces (019 F)
   * - DR-12
     - low
     - With the ingress pins on the west edge in the north half, facing the
       hazard block, 260 nets must turn south through the 8 um strip between
       the hazard block and the hold SRAMs.
     - Ingress pins and input buffer in the south-west, below the hazard
       block. The hold SRAMs face each other across one channel.
     - Run 002: with the hold SRAMs on the south edge the global route
       overflowed 1,972 times over them (002 A); lifted 5 um it had none
       (002 B to 007). Runs 018 and 019: the bank routed with no violations

The same check found these parts of the plan sound: the one-cycle forward for
back-to-back records of one instrument, the 10-cycle latency count (11 since the tracker was split), the pin
counts at every edge, a clock insertion of about 550 ps against 595 ps, freedom
from deadlock under long DMA back-pressure, and the alternation of hold SRAM
slots.

Second review of the plan
-------------------------

The corrected plan was checked again in the same way. The fixes below are
part of the Release unit interface specification and of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 28 16 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test
     - Status
   * - R2-1
     - high
     - Queues 7 and 9 are free, queue 5 is freed, and two allocations follow
       in the next two cycles. The first takes 7. The candidates of the
       second already include 5 but not the allocation of 7, so they are 5
       and 7, and the rule "take the second after an allocation" hands out 7
       again. Two instruments then share queue 7.
     - B2 takes the lower precomputed candidate that is not the queue
       allocated in the previous cycle.
     - ``free_then_two_allocations``
     - passes (signoff bench, commit 9c3ee4e)
   * - R2-2
     - medium
     - A re-baseline of a suspect instrument with a queue only set its entry
       to not valid. The queue stayed allocated, with its records, count and
       flags, until the next reset, so each such command lost one queue of
       the bank.
     - The command also frees the queue in B2, clears its count and flags,
       and adds the records it held to the discarded counter.
     - ``rebaseline_suspect_frees_queue``
     - passes (signoff bench, commit 9c3ee4e)
   * - R2-3
     - high
     - Record X of instrument I is refused in B2 because I's queue is
       draining. The drain ends in that cycle, and the younger record Y of I,
       already sent to B1 behind X, is decided in the next cycle, before X
       comes back from the input buffer. I's records leave out of order.
     - A refusal in B2 cancels every younger live record already sent into
       the pipeline, and the input buffer restarts in order from the refused
       record.
     - ``refused_live_not_overtaken``
     - passes (signoff bench, commit 9c3ee4e)
   * - R2-4
     - medium
     - Channel c expects 101 when a duplicate of 95 arrives. It is flagged as
       a gap and sets the expected value back to 96, so the next record, 101,
       is flagged as well. Both are false gaps.
     - Serial compare against the expected value. An older record neither
       flags nor updates it. Stream 1 in the same cycle follows the same rule
       against stream 0's result.
     - ``channel_duplicate_no_false_gap``
     - passes (signoff bench, commit 9c3ee4e)
   * - R2-5
     - high
     - The top balances the five partition clock pins, but a bank and the
       merger have different insertion delays inside, and the difference
       changes with corner. Their flops and SRAMs are then not balanced, and
       the skew across the design can pass 100 ps although every pin meets
       its own budget.
     - One target insertion delay, with a tolerance, for every partition at
       each corner, or trunk taps offset by each partition's extracted
       insertion delay. The arrival at every flop and SRAM is held within
       595 ps and the skew within 100 ps.
     - ``scripts/clock_tree.tcl``, flat over all five netlists; the top's
       trunk of run 013 (each partition pin on its own repeater chain, held
       to the latest pin, the top's tree delayed to the partitions' inner
       insertion)
     - built, and missed: insertion 651.4 to 1,035.2 ps and skew 383.8 ps
       at SS (run 013); trunk on M6 and M7 in run 015, partition pins at
       347 to 360 ps and flops about 690 ps in the flow's estimate. Run
       018, flat over the routed levels: 531.0 to 1,021.9 ps and skew
       490.9 ps at SS, missed. Run 019: partition pins within 13 ps of each
       other (316.0 to 328.8 ps), flat 502.4 to 981.1 ps and skew 478.7 ps
       at SS, missed; the bank's gated flops stood two buffer levels behind
       the others, fixed in the tree stage after the run

Sizes, outlines and clocks after run 020
----------------------------------------

The sizes, outlines and clock arrivals measured in run 020 were set against
the plan and the README in the same way. Each point below is answered in the
document or by the run named.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R3-1
     - low
     - The README's table of targets had no row for the size of each level
       against its plan and none for the outline each level must meet. A
       merger at 1.6 times its planned cells and outlines above their goals
       did not show there.
     - The README gives the synthesized cells of every level against the
       plan, and the die area of every level against its goal (bank at most
       14,300 um2, merger 11,450 um2, top 112,650 um2).
     - Answered by the README, section Targets and results, with the sizes
       of run 020
   * - R3-2
     - medium
     - The plan gave the merger 18,000 cells, and run 020 synthesized 28,607.
       Its outline had been sized from the smaller figure.
     - The plan gives the merger 28,600 cells and the cause. Each of the four
       inputs holds eight records, which 1.99 records a cycle needs (four
       gave 1.968), and 128-bit multiplexers select over them. The outline
       follows from run 020's cell and macro area at 54%.
     - Run 020 (synthesis); run 021 (core 44.0 x 245.0 um, die 46.16 x
       247.16 um, 11,409 um2)
   * - R3-3
     - medium
     - The east areas above and below the merger are 63.8 um wide in run
       020 (about 59 um on the outlines of run 021), against 10 um for a top
       channel. A taller and narrower merger would make them smaller.
     - The east areas stay top logic areas, reported as wider than 10 um
       (DR-8). A merger strip of the same area with a 32.6 x 325 um core was
       judged at placement: 348,640 um of wire against 288,099 um (21% more)
       and 24 edges of overflow on M3 and M5 of the congestion map (M3 at
       67% against 54%), where the 44 um strip had none. The 44 um strip is
       kept, and the taller one would still leave areas about 48 um wide.
     - Run 021, placement of both merger strips
   * - R3-4
     - medium
     - SRAM clock buffers two stages above the leaf clocked the bank's
       hazard SRAMs at about 173 ps, 88 ps ahead of the flops that feed
       their write data, and the worst path after the bank's tree read
       -159.6 ps. The plan gave the offset no figure.
     - SRAM clock buffers one stage above the leaf. The hazard SRAMs are
       clocked at about 304 ps and the worst path, now into the credit
       counter, reads -103.8 ps. A stage is worth about 130 ps of SRAM clock
       arrival, and the plan's clock budget has a part for the SRAM clock
       pins.
     - Run 021, bank after its tree

Bank clocks and placement of run 027
------------------------------------

Run 027 changed the bank's clock structure and placement: the hazard SRAMs'
read clocks stand one tree stage ahead of their write clocks, the release
registers stand beside their pins, and each scan chain ends beside its
output. A first build (027 A) also clocked the B3 queue index one stage
early. The change was worked through again with concrete cases, from the
requirements, the plan and the RTL. Each finding is answered below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R4-1
     - high
     - With the read clocks at about 185 ps and the B3 queue index one
       stage early (about 166 ps), the bank's own arrivals spread from
       about 166 ps to its latest gated flops at about 291 ps (run 026, by
       difference), over the 100 ps skew limit of the whole design, and
       every bank is a copy of that spread.
     - The early clock of the queue index is dropped. The drain view and
       the hold engine read an inverted copy of the index, and the free
       queue count reads the stored flags. The read clocks stay one stage
       ahead, which puts them near the bank's earliest flops. The skew
       limit itself is still missed by the trunk (pending list).
     - Run 027 A (tree: index 161 to 169 ps, other flops from 194 ps);
       flat clock script on run 027
   * - R4-2
     - medium
     - The ECO revision's status gate drives the D pin of ``rel_data[2]``,
       whose flop now stands at the east edge, from the mean place of its
       nets, up to about 60 um away. The ECO stage runs no design repair,
       and an X1 gate on 40 um missed the slew limit in run 023.
     - None needed: the ECO revision's electrical check passes on run
       027, the gate's pin included.
     - ECO sign-off, run 027
   * - R4-3
     - low
     - The SRAM clock groups took their leaf from the nearest flop of the
       SRAM's clock net. A queue index flop moved up the tree would have
       been taken for a leaf, and the stages counted from it.
     - Only flops on a leaf count, and the early index is gone.
     - Run 027 I, tree stage log (read clocks two stages and write clocks
       one stage above the leaf)
   * - R4-4
     - low
     - The plan and the bank's settings still said that all eight hazard
       SRAM clock pins share one leaf with no skew between read and write.
     - Both describe the offset now, with its figure as an estimate.
     - This plan
   * - R4-5
     - none
     - A record that writes instrument I, followed by two more on I: the
       next record reads before the write and takes the forward, the one
       after reads about 820 ps after the write. Hold on the read pins only
       grows, the write pins keep their clock, and read data reaches the
       write pins at least 196 ps after the read clock.
     - No fault found.
     - Reasoning only

Port budgets, clock gates and Vt passes of run 028
--------------------------------------------------

Run 028 changed the bank's input budget for its two valids, gave the clock
gates of late port registers SLVT, and added Vt passes on the extraction of
the ECO revision and of the top. The changes were worked through again with
concrete cases, from the requirements, the plan and the sign-off reports.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R5-1
     - medium
     - ``in0_valid`` at 55% outside: the bank keeps 400 ps, and the
       crossbar's valid register must reach the bank pin within 489 ps of
       the mean arrival. A bank 280 um up the column with a slow trunk tap
       could leave the top side short.
     - None needed: the top's sign-off times the full path through the
       bank's Liberty view, and the flat check times it across the
       hierarchy. Both pass.
     - Top sign-off and flat valid check, run 028
   * - R5-2
     - medium
     - The 105 gates of the input buffer and the release registers take
       SLVT, so the 1,152 gated port registers are clocked about 3 ps
       earlier. A record written on
       ``in0_data`` with the minimum input delay of 0 must still meet hold at
       the entry, and each entry's issue path to B1 launches earlier.
     - None needed: the input delays count from the port registers' mean,
       which moves with them, and the bank's hold at FF stays +2.5 ps.
     - Bank sign-off, run 028
   * - R5-3
     - low
     - The ECO revision's capture flops of failing endpoints take SLVT, with
       a shorter setup time but a changed hold time, on a frozen tree.
     - None needed: two flops changed, hold at FF +2.6 ps in the flow, and
       the ECO's ``[frozen]`` clock tree check passes, since only their Vt
       changed.
     - ECO sign-off, run 028
   * - R5-4
     - low
     - The port register list of the Vt pass first held the APB registers
       and the partitions' clock pins at the top, read one 354 ps from the
       mean and swapped 125 of the top's gates.
     - The list holds only standard-cell registers of ``clk`` (821 at the
       top, 30.9 ps at most from the mean), and that top was discarded.
     - Run 028 T, sizing log
