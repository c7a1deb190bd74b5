Release unit verification
=========================

The release unit is verified at its top level by one self-checking testbench,
``release_unit_tb``, written from the Release unit interface specification.
It drives both ingress streams, the DMA side of the egress and the APB, and
sees the design only at its ports. Every record that leaves is checked
against a transaction-level reference model, and at the end of every test the
counters and status bits read over APB are compared with the model. The
bench sets no parameter, reaches into no instance, uses no DPI and writes no
file.

Testbench
---------

The bench consists of three files:

- ``tb/release_unit_tb_pkg.sv`` holds the register map, the record fields and
  the serial-number compare.
- ``tb/release_unit_ref.sv`` holds the reference model.
- ``tb/release_unit_tb.sv`` holds the top module, the drivers and monitors,
  and the tests. The tests are methods of a class declared in the module,
  because Verilator expands module tasks into their callers and would turn
  the whole sequence into one very large process.

``clk`` runs at the period given by ``+period_ns``. ``pclk`` runs at 10 ns, and
its phase against ``clk`` is set for each run by ``+pclk_phase_ps``. The
value ``random`` draws the phase from the seed, and the random-start run then
also shifts ``pclk`` by a random amount before each iteration. ``scan_en`` is
held at 0, and ``test_mode`` is 0 except in ``test_mode_reset_bypass``.

Inputs are driven at the falling edge of their clock and outputs are sampled
at the rising edge. A pair offered on ``in0_*`` and ``in1_*`` is held until it
is accepted, like the parser does. Data on a stream whose valid is low is
random, so that nothing can depend on it. Each run starts with both resets
asserted, and no output is judged before ``rst_n`` and ``presetn`` have been
released once, so a gate-level run may start from any state.

Reference model
---------------

The model follows the accepted records in acceptance order, stream 0 before
stream 1. It clears status bits 3:0, runs the channel tracker and decides each
record against its instrument's hazard entry as the decision table of the
specification gives it. Each released record is appended to an expected list
for its instrument, with its status bits and its acceptance cycle. The model
also keeps every bank counter, the free queues of each bank, the top counters
and sticky bits, and the merger's RECORDS, BEATS and STALLED.

A drain is applied at once, when the snapshot or gap-fill that starts it is
decided. This is exact for the outcome, because no live record of a draining
instrument is decided before its drain ends, and a replay is judged against
the current ``L`` only. The bank frees the queue some cycles later than the
model, which matters only when a gap needs one of the last free queues in
those cycles. The model reports such an allocation as an error of the test
scenario, and the random traffic sends a record that would take a queue as a
snapshot instead once a bank is down to eight free queues.

A re-baseline is applied to the model when its APB write completes, because
the write completes after B2 has executed the command. Tests issue a
re-baseline only for an instrument with no record in flight, except
``rebaseline_during_drain``, which handles both possible outcomes itself.

A core reset empties the model. Every record in flight or held is lost, so
only records accepted after the reset are expected.

Checks in every run
-------------------

These checks run in every cycle of every run:

- A record on ``out_data`` must be the oldest expected record of its
  instrument, all 128 bits equal. A record that matches a younger expected
  record is reported as out of order, and a record that matches none as
  unexpected. Records of different instruments may leave in any order.
- Every expected record must leave. Each test ends by waiting, with
  ``out_ready`` high, until nothing is expected, and lists what never left.
- ``out_keep`` is ``01`` or ``11`` when ``out_valid`` is high, and the upper
  half of a one-record beat is 0. A beat does not change while ``out_valid``
  is high and ``out_ready`` is low.
- ``in0_ready`` equals ``in1_ready``.
- From the second rising edge of ``clk`` with ``rst_n`` low, ready and
  ``out_valid`` are low. After ``rst_n`` rises, ready stays low for at least
  128 cycles, the clear of the hazard SRAMs.
- From the second rising edge of ``pclk`` with ``presetn`` low, and for two
  ``pclk`` cycles after it rises, ``pready`` is low. ``prdata`` is 0 in every
  cycle except the completing cycle of a read.
- Every APB access completes within 2,000 ``pclk`` cycles.
- A watchdog ends the run with ``BENCH FAIL`` after 100,000 ``clk`` cycles.

At the end of each run, ``end_of_run_registers`` reads every register of the
top, the four banks and the merger and compares it with the model. BYPASSED
depends on timing and is only checked not to exceed RECORDS. Bank STATUS
compares the clear-done bit, the drain-active bit (0 when idle) and the
number of free queues, so a leaked queue is seen.

Latency
-------

Edge 1 is the edge that accepts the record. A record of a non-suspect
instrument must be transferred at edge 13 at the latest with ``out_ready``
high, which is a latency of 12 in the ``FIGURE latency_cycles_max`` line
(the planned pipeline gives 10, the RTL measures 11). The check applies in every run to every
record that meets this rule for no contention:

- it is a live release, or a statistics record released unchecked, of an
  instrument that is not valid or normal,
- no other record was accepted from 16 cycles before it to 12 cycles after it,
- nothing was expected at the egress when it was accepted,
- no drain started, no APB command was in flight and no reset was asserted
  from 128 cycles before it to 12 cycles after it,
- ``out_ready`` was high from edge 2 to edge 13.

Records that meet the rule come from ``latency_low_load``, which sends one
record every 32 to 40 cycles and fails if fewer than 16 records qualify. It
runs in the ``gaps``, ``core_reset`` (after the resets) and ``models`` runs.

``scripts/latency.py`` checks the same limit from outside the bench. It reads
the ``FIGURE latency_cycles_max`` line and the spread line of each log that it
is given, or with ``--run`` it builds the bench with Verilator and runs
``gaps``, ``core_reset`` and ``models`` first. It fails when the highest
latency exceeds 12, and when a log has no figure or counted no record, so a
log of the wrong run cannot pass.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Input
     - Result
   * - ``--run`` (``gaps``, ``core_reset``, ``models``)
     - at most 11 cycles over 48 records, exit 0
   * - ``tests/cases/latency/latency_13.log``
     - 13 cycles over the limit of 12, exit 1
   * - ``tests/cases/latency/no_figure.log`` (a ``workload`` log)
     - no latency figure, exit 1

Throughput
----------

The ``workload`` run offers a pair in every cycle, both records on uniform
random instruments of all 4,096, with contiguous sequences, 1% snapshots and
1% statistics records, and random channels in order. ``out_ready`` is always
high. After 500 cycles of warm-up, records accepted at the ingress are counted
over a window of 3,000 cycles and printed as ``FIGURE records_per_cycle``.
The test fails below 1.99 records per cycle. The run also prints the cycles of
the window in which ready was low while a pair was offered.

Runs
----

Each run is one plusargs entry. The signoff bench appends ``+period_ns``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Plusargs
     - Tests
   * - ``+test=workload +seed=1 +pclk_phase_ps=0``
     - ``dr9_workload_throughput``
   * - ``+test=gaps +seed=2 +pclk_phase_ps=1234``
     - ``latency_low_load``, ``gap_snapshot_drain``, ``gap_fill_drain``,
       ``dr2_gap_fill_with_live_traffic``,
       ``dr3_two_holes_back_to_back_gap_fills``, ``dr3_snapshot_during_drain``,
       ``refused_live_not_overtaken``, ``dr4_gap_burst_one_bank``,
       ``next_drain_behind_append``
   * - ``+test=queues +seed=3 +pclk_phase_ps=2718``
     - ``no_free_queue``, ``suspect_without_queue_snapshot``,
       ``dr6_fill_queue_to_depth``, ``moved_heads_full_drains``,
       ``owner_lookup_behind_allocation``, ``stale_and_duplicate``,
       ``statistics_unchecked``, ``reserved_types_as_updates``,
       ``back_to_back_gaps_below_held_queues``
   * - ``+test=backpressure +seed=4 +pclk_phase_ps=3141``
     - ``dr1_lockstep_backpressure``, ``dr9_long_backpressure``,
       ``merger_status_half_full``, ``merger_beat_every_cycle_after_stall``,
       ``merger_bypass_behind_last_read``
   * - ``+test=rebaseline +seed=5 +pclk_phase_ps=4669``
     - ``rebaseline_command``, ``rebaseline_suspect_frees_queue``,
       ``dr5_sequence_wrap``, ``dr5_sequence_wrap_with_loss``
   * - ``+test=channels +seed=6 +pclk_phase_ps=5772``
     - ``channel_gaps``, ``channel_duplicate_no_false_gap``,
       ``channel_same_cycle_both_streams``, ``channel_invalid_data_ignored``,
       ``gap_sticky_w1c``, ``apb_register_map``, ``apb_unmapped_pslverr``,
       ``counter_write_same_cycle_count``
   * - ``+test=core_reset +seed=7 +pclk_phase_ps=6180``
     - ``dr7_reset_no_false_gaps``, ``core_reset_first_access``,
       ``apb_during_core_reset_pslverr``, ``core_reset_minimum_length``,
       ``test_mode_reset_bypass``, ``latency_low_load``
   * - ``+test=apb_reset +seed=8 +pclk_phase_ps=7071``
     - ``apb_reset_mid_traffic``, ``apb_reset_first_access``,
       ``apb_reset_minimum_length``, ``both_resets_minimum_length``,
       ``apb_reset_during_stalled_command``
   * - ``+test=core_reset_sweep +seed=9 +pclk_phase_ps=8414``
     - ``core_reset_sweep_apb_handshake``
   * - ``+test=apb_reset_sweep +seed=10 +pclk_phase_ps=9265``
     - ``apb_reset_sweep_apb_handshake``
   * - ``+test=random_reset +seed=11 +pclk_phase_ps=random``
     - ``random_start_core_reset``, ``random_start_apb_reset``,
       ``random_start_both_resets``
   * - ``+test=models +seed=12 +pclk_phase_ps=3333``
     - the 14 tests of the protocol model counterexamples (below), then
       ``latency_low_load``

One more run, ``+test=counters +seed=13 +pclk_phase_ps=4242``, holds
``merger_stalled_bit_20`` and ``bank_counters_above_20_bits``. It takes
2,283,683 cycles and passes (run 028, with assertions). That is far beyond
the sign-off's time for a run, so it is not in the sign-off's list. It runs
by hand, on the bench built as the sign-off builds it from
``designs/release_unit.json``, with these plusargs and ``+period_ns=0.889``.

Every run ends with ``end_of_run_registers``. Each test prints ``TEST name``
as it starts and ``TEST_END name PASS`` or ``FAIL`` with its error count and
cycles. The run prints one ``RESULT`` line for each test, then ``BENCH PASS``
or ``BENCH FAIL``.

Tests
-----

Scripted tests take instruments with local indices 0 to 511, random traffic
uses 512 to 1,022, and local index 1,023 only receives re-baseline commands,
which change nothing there. Queue lengths in the tests follow
``QUEUE_DEPTH`` and ``HOLD_QUEUES`` from the package.

Gaps, drains and queues:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Test
     - What it checks
   * - ``gap_snapshot_drain``
     - A gap holds the next records, and a snapshot releases itself, drops
       the held records it supersedes and drains the rest with status bit 1.
       A snapshot beyond every held record empties the queue.
   * - ``gap_fill_drain``
     - A gap-fill drains the queue. With two holes the drain stops at the
       second, and a second gap-fill finishes it.
   * - ``dr2_gap_fill_with_live_traffic``
     - A gap-fill with live records of the same instrument in the same cycle
       and 1 to 5 cycles behind it. Every record leaves once, in order.
   * - ``dr3_two_holes_back_to_back_gap_fills``
     - Two holes and both gap-fills in one cycle, in consecutive cycles, and
       the later fill first (held, then cleared by a snapshot).
   * - ``dr3_snapshot_during_drain``
     - A snapshot in the cycle of the gap-fill or right behind it: newer than
       the drained records, superseding them, and older than them (stale,
       with ``L`` not moved back).
   * - ``refused_live_not_overtaken``
     - Live records of a draining instrument in the same cycle and behind the
       gap-fill, mixed with another instrument of the bank, also behind a
       queue of ``QUEUE_DEPTH - 2`` records. All leave in order.
   * - ``dr4_gap_burst_one_bank``
     - 24 instruments of one bank open gaps on both streams in 12 cycles and
       add a second held record each. Free queues are read, then every
       instrument is drained.
   * - ``no_free_queue``
     - ``HOLD_QUEUES`` gaps take every queue of a bank, and the next gap is
       dropped and counted in NO_QUEUE with the instrument suspect without a
       queue.
   * - ``suspect_without_queue_snapshot``
     - Such an instrument drops updates and stale records, releases
       statistics, and recovers only with a newer snapshot, even after queues
       have been freed.
   * - ``dr6_fill_queue_to_depth``
     - A queue filled to exactly ``QUEUE_DEPTH``, further records dropped as
       FULL, the full queue drained. Repeated with the head moved, so that the
       slots wrap in both hold SRAMs.
   * - ``moved_heads_full_drains``
     - ``HOLD_QUEUES`` instruments on each bank take every queue. A first
       gap-fill on each pops 1 to 4 records and stops at a second hole, which
       leaves the heads at different slots. Appends then fill every queue to
       ``QUEUE_DEPTH``, and the second gap-fills follow back to back, so that
       all but the first queue of a bank wait for the drain engine with a
       full count. Every record leaves in order and the bank registers match.
   * - ``owner_lookup_behind_allocation``
     - Every queue of every bank is allocated by a gap, and each bank decides
       gap, gap, next, next back to back, so that each next record finds its
       owner two places behind the allocation, through the bypass of the new
       queue state. Each instrument holds two records and no queue is free,
       then gap-fills drain everything in order.
   * - ``stale_and_duplicate``
     - Duplicates, older records, stale snapshots and gap-fills, both edges of
       the serial compare (``d = 2^23`` stale, ``d = 2^23 - 1`` a gap), and
       duplicates held while suspect and dropped by the drain.
   * - ``statistics_unchecked``
     - Statistics records of not-valid, normal and suspect instruments leave
       at once with status bit 2 and change no entry. One also carries a
       channel gap.
   * - ``reserved_types_as_updates``
     - Types 4 to 7 are released, held and appended like updates.

Ordering under back-pressure and throughput:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Test
     - What it checks
   * - ``dr1_lockstep_backpressure``
     - One instrument on both streams, in one cycle and across consecutive
       cycles on alternate streams, among records for its own congested bank,
       for another congested bank, and with the egress stopped for 600
       cycles. No record is held or reordered.
   * - ``dr9_long_backpressure``
     - Full load over 384 instruments with gaps, gap-fills, snapshots,
       duplicates, statistics, reserved types and channel gaps, for 7,000
       cycles, with ``out_ready`` low for 150 to 900 cycles at a time. Nothing
       is lost or duplicated, and STALLED matches.
   * - ``dr9_workload_throughput``
     - The throughput figure, at least 1.99 records per cycle.
   * - ``merger_status_half_full``
     - With ``out_ready`` low, 112 statistics records are sent and then 32
       more one at a time, with merger STATUS read after each. Bit 0 must
       read 0 every time. The egress register and its slots hold at most
       six records, so one of the reads sees exactly 128 records in the
       lanes. Bit 0 reads 1 once the egress has drained.
   * - ``latency_low_load``
     - At least 16 records meet the latency rule, and none is later than 12.

Re-baseline and sequence wrap:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Test
     - What it checks
   * - ``rebaseline_command``
     - After an exchange's sequence reset, records are stale until the
       re-baseline, then released as a new baseline. A suspect instrument
       loses its held records into DISCARDED and its queue. A command among
       live records of the bank.
   * - ``rebaseline_suspect_frees_queue``
     - ``HOLD_QUEUES + 8`` re-baselines of suspect instruments on one bank,
       then ``HOLD_QUEUES`` new gaps are all held and drained.
   * - ``dr5_sequence_wrap``
     - Instrument sequences and channel sequences across 2^24 without a loss,
       and a snapshot across the wrap.
   * - ``dr5_sequence_wrap_with_loss``
     - A lost record at the wrap is held for and filled. A snapshot across
       the wrap drains the queue. A record from before the wrap is stale. A
       channel gap across the wrap is flagged and the late record is not.

Channel tracker and registers:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Test
     - What it checks
   * - ``channel_gaps``
     - Channel gaps set status bit 0, GAP_STICKY and GAP_COUNT.
   * - ``channel_duplicate_no_false_gap``
     - A duplicate or late channel sequence raises no gap and leaves the
       expected value alone. A retransmitted gap-fill with its original
       channel sequence neither, and its held record keeps bit 0 when drained.
   * - ``channel_same_cycle_both_streams``
     - One channel on both streams in one cycle: in order, stream 1 a gap,
       stream 0 a gap, stream 0 older, both equal, stream 1 older.
   * - ``channel_invalid_data_ignored``
     - Random data on a stream with valid low flags nothing.
   * - ``gap_sticky_w1c``
     - Writing 0 changes nothing, writing 1 clears the bit, and any write
       clears GAP_COUNT and ACCEPTED.
   * - ``apb_register_map``
     - ID, with ``paddr[1:0]`` ignored, read-only registers unchanged by
       writes, unlisted bank and merger offsets read 0 and ignore writes, any
       write clears a counter, unlisted top offsets complete without
       ``pslverr``.
   * - ``apb_unmapped_pslverr``
     - Reads and writes from 0x600 to 0xFFF complete with ``pslverr`` after at
       most one wait cycle and change no register. The bench leaves one idle
       cycle between accesses, so none of them waits two cycles behind a
       mapped access.
   * - ``counter_write_same_cycle_count``
     - ACCEPTED, GAP_COUNT, a bank's RELEASED and STALLED are cleared while they
       count in every cycle. The value read afterwards must lie between the
       counts since the completion and since the setup phase of the write
       (plus the counter's own lag of 1 to 12 cycles).

Resets:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Test
     - What it checks
   * - ``dr7_reset_no_false_gaps``
     - ``rst_n`` alone for 4 cycles in mid-traffic, at a random point of the
       cycle. GAP_COUNT and GAP_STICKY read 0 before and after, and the
       channels continue at sequences that the unit has not seen since reset
       without a gap. All counters match the model after more traffic.
   * - ``core_reset_first_access``
     - Records are offered through the reset and are taken when ready rises.
       An APB read in the first ``pclk`` cycle after ``rst_n`` rises ends with
       ``pslverr`` (the banks are clearing).
   * - ``apb_during_core_reset_pslverr``
     - Reads and writes of top, bank, merger and unmapped addresses while
       ``rst_n`` is low, and a read during the clear, end with ``pslverr``.
   * - ``core_reset_minimum_length``
     - ``rst_n`` for exactly 4 cycles with records held in queues. Nothing from
       before the reset leaves, and the unit restarts from not-valid entries.
   * - ``test_mode_reset_bypass``
     - ``rst_n`` for 4 cycles in functional mode, then in test mode.
       ``in0_ready`` first rises at edge 146 after the release, and at edge 141
       in test mode, where the synchronizers and the reset copies are
       bypassed. A hold and drain then runs through every bank in test mode.
   * - ``apb_reset_mid_traffic``
     - ``presetn`` alone for 4 ``pclk`` cycles with traffic, random
       back-pressure and background APB reads. No record is lost, and a read
       in the first ``pclk`` cycle after the reset returns the ID.
   * - ``apb_reset_first_access``
     - A write in the first ``pclk`` cycle after ``presetn`` takes effect.
   * - ``apb_reset_minimum_length``
     - ``presetn`` for 4 ``pclk`` cycles in the middle of a slow bank read or a
       command. The first access after it returns its own data, not the
       discarded answer.
   * - ``both_resets_minimum_length``
     - Both resets asserted together at their minimum lengths in mid-traffic.
   * - ``apb_reset_during_stalled_command``
     - ``presetn`` withdraws a request while the core waits on a bank command
       that a stopped egress has stalled. The withdrawn access is not
       acknowledged, and the next access returns its own data.
       The first access after ``presetn`` ends with ``pslverr``, and the DR-7
       checks hold.
   * - ``core_reset_sweep_apb_handshake``
     - An APB read or write is started, and ``rst_n`` (4 cycles) is asserted
       at each ``clk`` cycle from the setup phase to 2 cycles past the end of
       an undisturbed access (67 cycles). The access completes, a read
       without ``pslverr`` returns the ID, and records flow after the clear.
   * - ``apb_reset_sweep_apb_handshake``
     - The same sweep with ``presetn`` (4 ``pclk`` cycles) over a bank read or
       a command, with light traffic running. The read in the first cycle
       after each reset returns the ID without ``pslverr``, and no record is
       lost.
   * - ``random_start_core_reset``, ``random_start_apb_reset``,
       ``random_start_both_resets``
     - Three iterations each from random traffic, random back-pressure, a
       random background APB access and a random ``pclk`` phase, then the
       reset at its minimum length at a random point of the cycle, the first
       access, more traffic and a check of the registers.

Review findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Finding
     - Tests
   * - DR-1
     - ``dr1_lockstep_backpressure``, ``stream_reorder_false_gap``
   * - DR-2
     - ``dr2_gap_fill_with_live_traffic``, ``live_append_during_drain``,
       ``drain_command_after_rebaseline``
   * - DR-3
     - ``dr3_two_holes_back_to_back_gap_fills``, ``dr3_snapshot_during_drain``,
       ``two_holes_back_to_back_gap_fills``, ``snapshot_during_engine_drain``
   * - DR-4
     - ``dr4_gap_burst_one_bank``, ``gaps_on_two_instruments_back_to_back``,
       ``free_then_two_allocations``
   * - DR-5
     - ``dr5_sequence_wrap``, ``dr5_sequence_wrap_with_loss``,
       ``rebaseline_command``
   * - DR-6
     - ``dr6_fill_queue_to_depth``
   * - DR-7
     - ``dr7_reset_no_false_gaps``, ``both_resets_minimum_length``
   * - DR-9
     - ``dr9_workload_throughput``, ``dr9_long_backpressure``

Protocol model counterexamples
------------------------------

Each counterexample listed in Protocol models, section Counterexamples, is a
test of the same name in the ``models`` run. It sends the trace at the ports
with the cycle spacing of the trace and checks the expected outcome given
there. Most also sweep the spacing of the critical records over a few cycles.

- ``free_then_two_allocations`` runs first, on a bank with every queue free,
  then repeats with the gap-fill 0 to 11 cycles ahead of two allocations.
- ``rebaseline_with_queue`` repeats the case on ``HOLD_QUEUES`` instruments
  of one bank and then checks that as many new gaps are held.
- ``rebaseline_during_drain`` moves the gap-fill across the command in steps
  of 3 ``clk`` cycles over 72 cycles, because the command cannot be placed on
  a bank cycle from the ports. For each step it accepts either
  outcome that the specification allows, held record drained or discarded
  and counted, never both, and fails if the sweep does not reach both.
- ``back_to_back_same_instrument`` adds the second pair that the trace
  reasons about, at 0 to 3 cycles behind the first.

The other tests are ``stream_reorder_false_gap``,
``drain_command_after_rebaseline``, ``live_append_during_drain`` (both
traces), ``two_holes_back_to_back_gap_fills``,
``snapshot_during_engine_drain``, ``gaps_on_two_instruments_back_to_back``,
``refused_record_overtaken``, ``drain_stop_keeps_flag``,
``stale_replay_behind_stop`` and ``gap_fill_for_later_hole_first``.

Results
-------

Measured with Verilator 5.046 on the RTL with ``HOLD_QUEUES`` = 64 in the
package, and repeated with 32, and with four other seeds for every run. Every
run passes.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Run
     - Cycles
     - Seconds
     - Figures
   * - ``workload``
     - 7,863
     - 0.50
     - 1.998 records per cycle
   * - ``gaps``
     - 11,666
     - 0.71
     - latency 11 on 16 records
   * - ``queues``
     - 18,912
     - 1.25
     -
   * - ``backpressure``
     - 17,146
     - 1.09
     -
   * - ``rebaseline``
     - 15,528
     - 1.06
     -
   * - ``channels``
     - 18,578
     - 1.22
     -
   * - ``core_reset``
     - 21,604
     - 1.42
     - latency 11 on 16 records
   * - ``apb_reset``
     - 19,232
     - 1.17
     -
   * - ``core_reset_sweep``
     - 28,457
     - 1.84
     -
   * - ``apb_reset_sweep``
     - 20,314
     - 1.24
     -
   * - ``random_reset``
     - 26,350
     - 1.50
     -
   * - ``models``
     - 26,967
     - 1.26
     - latency 11 on 16 records
   * - all
     - 232,617
     - 14.0
     -

The cycles in the table were measured before ``owner_lookup_behind_allocation``
and ``test_mode_reset_bypass`` were added. In the sign-off bench run with both
tests (run 024), ``queues`` took 24,266 cycles and ``core_reset`` 26,497, and
every run passed at 1.998 records per cycle and a latency of at most 11.
With the tests for the survivors below (run 028), ``gaps`` takes 16,672
cycles, ``queues`` 28,361 and ``backpressure`` 19,981, and the other runs keep
their counts.

Coverage
--------

The sign-off ``coverage`` check merges all twelve runs and asks for 90% of
the RTL's lines and branches at each level. The partitions are measured where
they stand in the top's bench (``dut.u_bank0`` to ``u_bank3`` and
``dut.u_merger``), and the four banks count as one module. CI runs it with
the other function checks at every level, with
``--only lock,design,bench,coverage,mutants``. The top gives the same figures
with the partition views and with ``-D partitions=rtl``. With four threads,
lock, design, bench and coverage take 84 to 89 seconds of wall time a level,
with bench and coverage running side by side. The twelve runs themselves take
14 seconds.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Lines
     - Branches
     - Missed
   * - ``release_unit``
     - 99.8% (841 of 843)
     - 99.5% (378 of 380)
     - 2 lines, 2 branches
   * - ``hazard_bank``
     - 100% (342 of 342)
     - 99.4% (153 of 154)
     - 1 branch
   * - ``merger``
     - 100% (203 of 203)
     - 99.0% (97 of 98)
     - 1 branch

Without ``apb_reset_during_stalled_command`` the top also missed the request
withdrawn in the ``WAIT`` state of ``release_unit_registers`` (four lines and
two branches). No exclusion is written. What is still missed cannot be
reached in functional operation:

- ``reset_sync``, the ``test_mode`` arm of the bypass. ``test_mode`` is 0
  except in scan shift. It is the one branch missed in each partition.
- ``release_unit_registers``, a request withdrawn in the ``ACCESS`` state.
  That state lasts one ``clk`` cycle, and a request seen by the core lasts at
  least one ``pclk`` period (11 ``clk`` cycles). The core leaves ``IDLE`` in
  the first cycle with the request high and ``alive``. After a core reset
  the APB side drops its request at least 70 ns before the clear ends, so
  the request cannot fall in that one cycle.

``apb_reset_during_stalled_command`` was added to the ``apb_reset`` run for the
withdrawn access in ``WAIT``. With ``out_ready`` held low, 320 statistics
records to bank 0 fill the merger until bank 0 stops in B1 and ingress ready
falls. A re-baseline write to bank 0 then waits in the core, and ``presetn`` is
asserted for 4 ``pclk`` cycles. The test checks that the access is cut by the
reset, that the first access after it (a read of ID) completes only after
the egress restarts and returns the ID, and that the command took effect (an
older sequence is then released as a new baseline). The test takes 2,430
cycles, and the run grows from 16,656 to 19,232 cycles. A copy of
``release_unit_registers`` that acknowledges the withdrawn access fails this
test and passes every other test of the run.

Four-state reset simulation
---------------------------

``scripts/four_state_reset.py`` simulates the top with the partitions as RTL
in Icarus (``iverilog -g2012``). It checks that no control output of the top,
of the four banks or of the merger is unknown once reset has acted. Icarus 13
reads the RTL as it is with ``-gsupported-assertions``, which leaves out the
concurrent assertions, so no netlist conversion is needed. The two ASAP7
cells are modelled from their Liberty functions in ``tests/four_state/cells.v``.
The SRAM models are ``rtl/models``, with unknown contents until written.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Level
     - Control outputs
   * - ``release_unit``
     - ``in0_ready``, ``in1_ready``, ``out_valid``, ``out_keep``, ``pready``,
       ``pslverr``, ``scan_out``
   * - ``hazard_bank`` (each of four)
     - ``in_credit``, ``rel_valid``, ``cfg_ack``, ``scan_out``
   * - ``merger``
     - ``rel0_credit`` to ``rel3_credit``, ``out_valid``, ``out_keep``,
       ``cfg_ack``, ``scan_out``

The testbench ``tests/four_state/release_unit_reset_tb.sv`` works as follows:

- Both resets are held for 60 ns with both clocks running, and ``scan_en``
  and ``test_mode`` are 0.
- Checking starts 160 ``clk`` cycles after ``rst_n`` rises, past the
  synchronizer and the 128-cycle clear. Every output above is then sampled at
  every falling edge of ``clk`` until the end.
- 400 idle cycles follow, with both valids and ``psel`` low and all ingress
  and APB data unknown.
- Then 798 records are offered with a random ``out_ready``. They include
  pairs, statistics records, and a gap on one instrument that is held and
  then filled. Eight APB accesses run at the same time. They read ID,
  ACCEPTED, a bank counter, merger STATUS and an unmapped address, and write
  GAP_STICKY, a bank counter and a re-baseline command.
- The run fails if any control output is unknown in any sample, if any
  record offered does not leave or if an APB access does not complete.

The script prints ``four_state: 31 control outputs, 0 unknown after reset``
on the current RTL. Passing ``--case tests/cases/four_state/release_unit_apb.sv``
replaces the APB slave with a copy whose ``pready`` is left out of reset.
The run then reports ``release_unit.pready`` unknown from the first checked
cycle and ends with ``four_state: 31 control outputs, 1 unknown after
reset``, exit 1.

The idle half of a one-record offer carries random data, as in the sign-off
bench. The tracker decodes the bank of each record as
``{3'b000, valid} << bank``, and a shift by an unknown amount gives an unknown
result in simulation even when the shifted valid is 0. With ``--unknown-data``
that half is unknown as well. The outputs stay known, but the crossbar credit
counts become unknown and only 2 of the 798 records leave, so that run fails.
A silicon shift of 0 is 0, so this is a simulation artifact. It is kept as an
option, because it shows where an unknown on an unused stream reaches control
state.

Note that an RTL simulation is optimistic at an unknown ``if`` or ``case``
condition, which takes one arm. This run therefore finds control flops that
are left out of reset, not every path by which an unknown could reach
control.

Not tested
----------

- The credit protocol between the crossbar and the banks, and between the
  banks and the merger, is inside the design, so the bench cannot see a
  record sent without a credit. Such a record would show as a lost or
  duplicated record.
- ``counter_write_same_cycle_count`` cannot see the exact core cycle of an
  APB write from the ports, so it bounds the result. It catches a write that
  loses against a count, but not a count lost in the cycle of the write (one
  less). The same holds for a GAP_STICKY set meeting its write.
- BYPASSED is checked only against RECORDS.
- ``pclk`` runs at 100 MHz and is never stopped for longer than 10 ns, so
  the specified range down to 25 MHz and a ``pclk`` stopped during a core
  reset are not simulated.
- The value of unlisted top offsets is not specified and not checked.
- Only the package's own ``HOLD_QUEUES`` is simulated, because the bench
  sets no parameter.
- ``scan_en`` stays 0, and ``test_mode`` is raised only in
  ``test_mode_reset_bypass``, with the chains idle. Scan shift is covered by
  its own script.
- After an APB reset that meets a write, the bench does not check whether
  the write took effect, because the specification leaves it to the timing.
  Only the case of a command stalled in the core is checked
  (``apb_reset_during_stalled_command``).
  The interrupted writes are commands on local index 1,023, which change
  nothing.
- The order of a channel's records at the egress is free across instruments
  and is not checked.

Mutant survivors
----------------

The sign-off's mutant run of run 023 left four survivors, numbers 24, 93, 100 and 102 of
its ``mutants.csv``. Two of them change what the ports show, and new tests now
catch them. We conclude that the other two change nothing at the ports.

Bank 3's reset copy with ``test_mode`` stuck at 0 in ``copy_n | test_mode``
(mutant 24, ``release_unit_reset_copy.sv`` line 21). In test mode the copy
should be bypassed, so that ``rst_n`` reaches the bank's pin directly. With the
mutant the copy still holds that pin for one more edge after ``rst_n`` rises.
Bank 3 then clears its hazard SRAMs one cycle after the other banks, and
``in0_ready`` first rises one edge late. Every run of the earlier bench held
``test_mode`` at 0, where the mutant changes nothing.

``test_mode_reset_bypass`` in the ``core_reset`` run catches it. The test
releases ``rst_n`` after 4 cycles in functional mode and checks that
``in0_ready`` is first high at edge 146, as the Resets section of the
specification gives it. It then raises ``test_mode`` while ``rst_n`` is high
and repeats the reset. In test mode the two synchronizer stages at the top,
the region copy and the two stages in each partition are all bypassed, so the
partitions are last reset five edges earlier and ``in0_ready`` must first be
high at edge 141. A gap, two held records and the gap-fill then pass through
each bank in test mode, and all registers are compared with the model. At the
end ``test_mode`` falls while ``rst_n`` is low, and the run goes on in
functional mode. This is the one test that raises ``test_mode``. It takes
4,792 cycles, and the ``core_reset`` run grows from 21,526 to 26,317 cycles.

Bank 2's owner compare ``pending_owner == lookup_index`` inverted for queue
20 (mutant 100, ``hazard_bank_queues.sv`` line 108). The compare is used in
the cycle after B2 allocates the queue, while the new owner is still in the B3
register and reaches the lookup of the record in B1 through the bypass. With
the compare inverted the owner's own record misses its queue and is appended
to another one, and a record of any other instrument that looks up in that
cycle matches queue 20. The mutant survived because no run placed the owner's
next record exactly two places behind the gap that took queue 20 of bank 2. A
record right behind the gap takes its queue from the one-cycle forward, and a
record further behind reads the stored owner.

``owner_lookup_behind_allocation`` in the ``queues`` run catches it. A pair
carries the gaps of two instruments of one bank, and the next pair carries
the next record of each. The bank thus decides gap, gap, next, next back to
back, and each next record is two places behind its own gap. This is done for
every queue of every bank. The test checks that each instrument holds two
records and that no queue is left free. The gap-fills then drain every queue,
every record must leave in order, and the bank registers are compared with
the model. It takes 5,355 cycles, and the ``queues`` run grows from 18,912 to
24,266 cycles.

We ran both tests on the design first, in the twelve runs and in five more
runs of ``core_reset`` and ``queues`` with other seeds and ``pclk`` phases,
and all passed. We then applied each mutant by hand to a copy of the RTL, in the
instance that the draw names, and ran the bench on it with assertions left
out, as the mutant check does. Each new test fails there, and the tests ahead
of it in its run pass. The logs read as follows.

::

  ERROR test_mode_reset_bypass cycle 16869: in test mode in0_ready first high at edge 142 after rst_n, not 141
  ERROR owner_lookup_behind_allocation cycle 34853: 128 predicted records never left

The owner test also fails with the inverted compare moved to queue 63 of bank
0, to queue 0 of bank 3 and to queue 37 of bank 1. The sign-off's mutant check
was then run again on the same draw. It reports 30 of 30 caught over all
modules and 18 of 20 in control logic, with mutants 24 and 100 caught in the
``core_reset`` and ``queues`` runs by the two lines above. The sign-off bench
check passes with all twelve runs. The gate-level check was not run again
with the new tests.

We conclude that mutants 93 and 102 change nothing at the ports. This is our
reasoning from the RTL, not a proof.

The channel tracker's reset copy with ``copy_n`` stuck at 1 (mutant 93,
``release_unit_reset_copy.sv`` line 13). The tracker's reset then is the core
synchronizer's output itself. It asserts at once as in the design, and it is
released at the edge where the synchronizer releases, one edge before the
other regions. At that edge the tracker was reset at the edge before. The
ingress was reset there too and is still held by its own copy, so
``head_full`` and ``head_valid`` are 0. The tracker therefore takes no pair, writes no expected value or valid bit,
sends no gap pulse and keeps ``pair_full`` at 0, and the crossbar sees
nothing. After that edge the tracker holds its reset state, as in the design.
In test mode every copy is bypassed, and the mutant is the design. A copy of
the RTL with this mutant passes all twelve runs.

The load condition of ``cfg_write`` stuck at 1 (mutant 102,
``release_unit_registers.sv`` line 143). The register then loads ``write`` in
every cycle and not only in the access state. ``write`` is loaded when the
block takes a request, and the access state follows at the next edge, where
the design loads ``cfg_write`` with the same value. A partition reads
``cfg_write`` only together with its ``cfg_req`` pulse, which the access state
raises at the same edge, and both pass the same bus stage. The two versions
can differ only between accesses, for instance when a core reset meets the
edge that takes a request and the access state never follows. No partition
reads ``cfg_write`` then, and the top's own writes use ``write``.

An earlier draw left seven survivors on the bench of that time.
Four of them change port behaviour and are now caught. They were missed
because the scripted drains used only a few queues of one bank each, while
these mutants act on one queue or one bank:

- ``u_bank0.u_queues`` head register of queue 3 loaded on the wrong
  condition, ``u_bank3.u_queues`` head register of queue 17 held in reset,
  and bit 3 of the stored drain count of queue 61 in ``u_bank2``. All three
  are caught by ``moved_heads_full_drains``, which gives every queue of every
  bank a moved head and a drain that starts from the stored count.
- Bit 7 of the lane count in the merger's buffer-empty flag. The flag reads
  empty with exactly 128 records stored. It is caught by
  ``merger_status_half_full``.

With these tests the mutant run catches 28 of the 30 mutants drawn over all
modules and 19 of the 20 in control logic. On the RTL of run 020 the draw
changed with the design, and the run catches 29 of 30 and 18 of 20.

We concluded that the other three survivors of that draw change nothing at
the ports. One of them, the load condition of ``cfg_write``, is drawn again
in run 023 and is covered above. This is our reasoning from the RTL, not a
proof.

``merger_egress.sv``, ``available[0]`` stuck at 1 in ``load_data``.
``load_data`` only enables the clock gates of the egress data register. The
mutant differs from the design only when the egress register is loaded with
nothing to present (``load`` high and ``available`` 0). In that cycle
``out_valid`` becomes 0 in both, and the mutant also loads ``out_data`` with
the lane read data in the lower half and 0 in the upper half. The next beat
loads the data register again in both. So the change is only seen on
``out_data`` while ``out_valid`` is low, where the specification defines no
value. We do not check ``out_data`` in those cycles, because a check there
would test a property that the specification does not give.

``hazard_bank_queues.sv``, ``pending_valid`` stuck at 1 in ``pending_here``
of bank 2. The B3 register loads in every cycle, also when B2 changes no
queue. In such a cycle it holds the state of the queue that B2 selected, as
B2 read it through the view one cycle earlier. No queue changes in that
cycle, because B2 is the only writer of queue state, so the register holds
that queue's current state. Treating it as valid writes the same values back
and presents the same values through the view. ``pending_allocate`` is 0 in
such a cycle, so no owner changes. After reset the register holds the reset
state of queue 0, which is what queue 0 holds.

Survivors of the bank's draw (run 028)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check of the ``hazard_bank`` level left five survivors, numbers 24,
25, 27, 100 and 102 of its ``mutants.csv``. The check compiles the mutated
netlist as the module ``hazard_bank`` in place of the RTL, so each mutant acts
in all four banks of the top bench at once. Two of the five change what the
ports show, and new tests catch them. The other three are judged to change
nothing at the ports. This is reasoning from the RTL, not a proof.

Every run below used Verilator 5.046 with the bench's own options and the
seeds and ``pclk`` phases of the sign-off runs, with
``+verilator+rand+reset+1`` as in the mutant check. On the unchanged RTL, with
assertions in, all twelve runs pass with the new tests. The ``queues`` run
grows from 24,266 to 28,361 cycles, and the other eleven keep their counts.
Each mutant was then applied by hand to a copy of the RTL, with the bank's
assertions left out as the mutant check does. The check's own netlist was
also compiled with the new bench and run with ``+signoff_mutant=N``, and it
gives the same lines as the hand copy.

Bit 2 of the second allocation candidate stuck at 1 (mutant 24,
``hazard_bank_queues.sv`` line 226, at the term of queue 61). The candidate
then always names the second free queue with 4 added to its number when bit 2
is clear. B2 takes this candidate only when it allocates in the cycle after
another allocation. With queues 0 and 1 free and queues 2 to 7 held, the
second of two gaps decided back to back takes queue 5, which is still held.
The owner, head and count of queue 5 are overwritten, STATUS shows 57 free
queues where 56 are expected, and held records never leave.
Earlier tests allocated back to back only where the free queues were
contiguous, so the queue 4 places higher was free as well and nothing could be
seen at the ports.

``back_to_back_gaps_below_held_queues`` in the ``queues`` run catches it. In
every bank eight instruments take queues 0 to 7 with one gap each, spaced so
that each allocation takes the first candidate. Gap-fills then drain queues 0
and 1. Two more instruments of the bank send their gaps in one pair, so that
B2 allocates for both in consecutive cycles, and STATUS must show 56 free
queues. Gap-fills then drain every queue, and all bank registers are compared
with the model. The test takes 4,094 cycles. It fails with the mutant in
any one bank as well as in all four.

::

  ERROR back_to_back_gaps_below_held_queues cycle 19047: register 0x100 reads 0x00003901, expected 0x00003801 (mask 0x00007f03)
  ERROR back_to_back_gaps_below_held_queues cycle 39300: 44 predicted records never left

Bit 20 of ``cfg_rdata`` stuck at 0 (mutant 27, ``hazard_bank_registers.sv``
line 140). STATUS uses bits 14:0 only, so the mutant can be seen only in a
counter that holds 2^20 or more. Every counter but DISCARDED counts at most
one a cycle, and DISCARDED grows only through APB commands, so a bank needs
more than a million cycles of traffic before the read differs. No test of
the twelve runs comes near that.

``bank_counters_above_20_bits`` catches it, in the ``counters`` run after
``merger_stalled_bit_20``. Random updates of local indices 512 to 1022 are sent to banks 0 and 2
only, so that each bank decides close to one record a cycle. When the model
has counted more than 2^20 + 4096 released records in both banks, the traffic
stops, the bench waits for every record to leave, and the registers of banks 0
and 2 are compared with the model. Alone in a run (seed 13, ``pclk`` phase
1618) the test took 1,229,572 cycles (63 s on the RTL, 115 s of CPU on the
check's netlist), and 1,230,596 in the ``counters`` run. This is far beyond
the 17 s of CPU that the mutant check allows a run, so the run is not one of
the twelve, and the check will still report mutant 27 until
its run list and limit change. Banks 1 and 3 do not reach bit 20 in this run.

::

  ERROR bank_counters_above_20_bits cycle 1228303: register 0x104 reads 0x000012be, expected 0x001012be (mask 0xffffffff)
  ERROR bank_counters_above_20_bits cycle 1229169: register 0x304 reads 0x00001434, expected 0x00101434 (mask 0xffffffff)

The reset value of the count of queue 60 inverted in bit 0 (mutant 25). After
a reset the count of queue 60 is 1 while the queue is free. A count is read
in three places. The owner lookup reads it only for a queue that is not free.
The drain selection reads it only for a draining queue, and only a queue that
is not free can be draining. B2 reads it for the lookup or forward queue, and
uses it only when the record has a queue, which again means the queue is not
free. An allocation writes a count of 1 without reading the old one, and the
free queue count in STATUS counts the free flags only. The wrong value is
therefore overwritten before anything reads it. A copy with this mutant
passes all twelve runs and the new ``queues`` test.

``pending_allocate`` stuck at 1 (mutant 100, ``hazard_bank_queues.sv`` line
303) and the same stuck value in the owner clock enable of queue 32 (mutant
102, line 353). With either mutant every update that B3 holds for the queue
also loads the queue's owner from ``pending_owner``, and with mutant 100 the
owner lookup for that queue also compares against ``pending_owner``.
``pending_owner`` is the local index of the item that B2 decided in the
previous cycle. Every queue update other than an allocation comes from an item
of the queue's own instrument. Appends and the draining flag come from live
records whose lookup found that queue. Pops, stops and frees after a replay
need the replay's lookup to find the queue under the replay's instrument, and
a re-baseline frees the queue of its own local index. So ``pending_owner``
already equals the stored owner whenever B3 holds an update, and loading or
comparing it changes nothing. A monitor added to a copy of the RTL compared
``pending_owner`` with the stored owner of the B3 queue in every cycle with an
update other than an allocation. It found no difference in the twelve runs.
Copies with mutant 100 or 102 pass all twelve runs and the new ``queues``
test.

Survivors of the merger's and the top's draws (run 028)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merger's mutant run left six survivors (3, 4, 11, 19, 99 and 108 of its
``mutants.csv``), and the top's run left mutant 104 besides 93 and 102, which
are covered above. Four of the seven change what the ports show and are caught
by new tests, three of them in sign-off runs and mutant 3 in a long run of its
own. Mutant 19 also changes the ports, but only after 2^25 counted
events, and no test for it was run. Mutants 4 and 108 are judged to change
nothing at the ports.

Every run below used the sign-off bench's Verilator options, with assertions
left out as in the mutant check, and the plusargs
``+verilator+seed+1 +test=RUN +seed=N +pclk_phase_ps=P +period_ns=0.889``.
Each mutant was applied by hand to a copy of the RTL, in the instance that
the draw names and in the form that the tool's netlist gives it. The twelve
sign-off runs all pass on the design with the new tests. Only ``gaps``
(11,666 to 16,672 cycles) and ``backpressure`` (16,876 to 19,981 cycles)
changed. Both runs also passed with two more seeds and ``pclk`` phases each
(``gaps`` 21/777 and 22/9001, ``backpressure`` 41/555 and 42/8123).

Bank 3's drain selection with ``pending_queue_drain_n == ~drain_queue`` stuck
at 1 (mutant 104, ``hazard_bank_queues.sv`` line 382). The engine then takes
the head and count of the B3 queue whenever B3 holds any queue update, and
not only when that queue is the one to be drained. This matters when the
engine turns to a waiting drain in the cycle where B3 holds another queue,
which happens when a live record of a third suspect instrument is appended
right after the last pop of the first drain. The second drain then replays the
third queue's count of records and stops with the rest held. No earlier test
had a drain waiting behind another together with a live append at the switch.
``dr4_gap_burst_one_bank`` meets the switch in bank 2, but with equal counts
and heads, so the mutant changes nothing there.

``next_drain_behind_append`` in the ``gaps`` run catches it. In each bank, two
instruments hold 6 and 8 records, and a third holds one. Both gap-fills are
sent in one pair and two updates of the third follow 1 to 4 cycles later. They
wait in the input buffer behind the replays, so the first is appended in the
cycle after the last pop. Every record must leave in order, and the bank
registers are compared with the model. The test takes 5,006 cycles. With the
mutant it fails as follows, and the tests ahead of it pass.

::

  ERROR next_drain_behind_append cycle 31766: 6 predicted records never left
  ERROR next_drain_behind_append cycle 51857: register 0x400 reads 0x00003e03, expected 0x00004001 (mask 0x00007f03)

The merger's tail toggle with ``beat_valid[tail]`` stuck at 0 in
``!beat_valid[tail]`` (mutant 99, ``merger_egress.sv`` line 138). Yosys reads
the other use of ``refill``, in ``taken``, from ``beat_valid[tail]`` directly,
so the mutant reaches only the tail pointer. The tail then turns over in every
cycle with records available, even while the register at the tail is full,
which happens only while the egress is stopped with both beat registers full.
When ``out_ready`` rises after an even number of such cycles, the stage skips
one refill and ``out_valid`` is low for one cycle while records wait. No record
is lost or reordered. The specification says that the stage passes one beat a
cycle, but no earlier test checked the egress for gaps.

``merger_beat_every_cycle_after_stall`` in the ``backpressure`` run catches it.
The egress is stopped with 24 records in the merger for 64 to 71 cycles, and
once ``out_ready`` rises, ``out_valid`` must stay high until the last record
has left. The test takes 875 cycles. With the mutant the four even stalls fail.

::

  ERROR merger_beat_every_cycle_after_stall cycle 13145: after a stall of 64 cycles out_valid is low in 1 cycles with records in the merger

Slot 1's case match for position 0 stuck at 1 (mutant 11,
``merger_egress.sv`` line 114). In the tool's netlist the arms of positions 1
and 2 come first, so the mutant changes only position 3. Slot 1 is at position
3 when the slot tail is 2, and that position is written only when four records
enter the slots in one cycle. That needs the last two records read from the
lanes to land with the slots empty while a pair bypasses. Slot 1 then takes the
first landing record again in place of the younger record of the pair. No
earlier test placed a pair in exactly that cycle.

``merger_bypass_behind_last_read`` in the ``backpressure`` run catches it. The
egress is stopped with 12 records in the merger, and a pair is sent 3 to 7
cycles before ``out_ready`` rises. One extra record ahead of each try moves the
slot tail by three between the hits, so the four records meet every slot
position over four rounds. The test takes 2,232 cycles, and it was checked on
the design with a trace of the egress that the four-record case occurs with
each tail value. With the mutant the record leaves twice and the younger one
is lost.

::

  ERROR MODEL unexpected record at cycle 15130: inst=574 seq=10 chan=30 cseq=6641659 type=3 status=0100
  ERROR merger_bypass_behind_last_read cycle 35124: 1 predicted records never left

With both tests the ``backpressure`` run grows from 16,876 to 19,981 cycles.

Bit 20 of the merger's read data register stuck at 0 (mutant 3,
``merger_registers.sv`` line 87) and bit 25 of ``read_value`` stuck at 0
(mutant 19, line 81). Both bits are 0 in every merger read until a counter
passes 2^20 or 2^25. The counters only count up from reset or a clearing
write, and at most two a cycle, so bit 20 needs at least 524,288 cycles of
traffic or 1,048,576 stalled cycles. No sign-off run comes near that. Both
mutants change what an APB read returns, so they are visible at the ports.

``merger_stalled_bit_20`` catches mutant 3. It holds one beat with
``out_ready`` low for 2^20 + 64 cycles and then compares STALLED with the
model. It is the first test of the ``counters`` run (``+test=counters
+seed=13 +pclk_phase_ps=4242``), where it takes 1,048,796 cycles, and alone
it took 1,053,087 cycles and 34 s. That is far beyond the other runs, so the run is not added to the sign-off bench's list.
The mutant check will therefore still report mutant 3 as a survivor. With the
mutant the run fails as follows.

::

  ERROR merger_stalled_bit_20 cycle 1049026: register 0x510 reads 0x00000035, expected 0x00100035 (mask 0xffffffff)

Bit 25 would need 2^25 stalled cycles, about 20 minutes at the 27,000 cycles a
second of that run. No test was written or run for mutant 19.

Mutants 4 and 108 are judged to change nothing at the ports. This is
reasoning from the RTL, not a proof. Copies of the RTL with each of them pass
all twelve runs, with the same cycle counts as the design.

The pin register clock gate of bank 2's merger input with its enable stuck at
1 (mutant 4, ``clock_gate.sv`` line 9). The pin register then loads
``rel2_data`` at every edge, not only with ``rel2_valid``. Its value is read
only while the pin holds a valid record. That record is either the one that
arrived at the last edge, which both versions load, or one held because the
FIFO behind it is full. A held pin means that all eight credits of the input
are taken, so the bank has none and cannot move a record from B1 into B2.
``rel_data`` loads only for a B2 record, so it still holds the record that the
pin holds, and reloading it changes nothing.

The merger's reset synchronizer with ``~stage1_n`` stuck at 0 (mutant 108,
``reset_sync.sv`` line 28). Assertion is asynchronous and unchanged, and the
merger leaves reset one edge earlier than the banks. In test mode the
synchronizer is bypassed and the mutant is the design. The only early activity
is the first of the eight credit pulses to each bank. It is sampled one edge
later by the bank's credit pin register, at the first edge where the bank is
out of reset, so no credit is lost. Every credit arrives during the bank's
128-cycle clear, and the bank counts credits while it clears. No record,
request or counted event reaches the merger in that edge, so its state then
matches the design. A trace of the credit pulses at the banks' pins over the
``core_reset`` and ``random_reset`` runs reads the same for the mutant and the
design.
