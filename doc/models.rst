Protocol models
===============

The ordering and replay rules of the hazard bank are checked in two Murphi
models before the bank RTL is written. The message model
(``model/messages.m``) takes one B2 decision at a time and covers the hazard
entry state machine, the hold queues, the drain and the re-baseline command.
The pipeline model (``model/bank_pipeline.m``) steps the bank one clock cycle
at a time from the input buffer to B3, with every table that B2 reads and
writes. Both are checked with Rumur, and ``make -C model`` builds and runs
them.

We write X and Y for two instruments of one bank, and a record as instrument,
type letter and sequence: ``X u3`` is an update of X with sequence 3, ``g`` a
gap-fill, ``s`` a snapshot and ``t`` a statistics record. Sequences are small
integers from 1. A bench may add any offset to them.

Message model
-------------

The feed sends the records of each instrument in sequence order. At each
step it may send the next update, lose it, send a gap-fill for the lowest
lost sequence, or send one snapshot carrying the last sequence it has sent.
Each instrument has a link for each stream. Because the ingress, tracker and
crossbar move both streams in lockstep, the feed uses the stream 0 link only
and B2 sees the records of an instrument in feed order. B2 decides the head
of a link with the decision table, judges the head of a draining queue
against the current L, or applies a re-baseline. Each of these steps counts
as one B2 cycle for the free-queue choice, and idle cycles may fall in
between.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Size
   * - Instruments
     - 2 (X sends sequences 1 to 5, Y sends 1 to 3)
   * - Hold queues
     - 2, of depth 3
   * - Links
     - 1 record for each instrument and stream
   * - Snapshots
     - 1 for each instrument
   * - Re-baseline commands
     - 1
   * - Statistics records
     - 1 of X, in the ECO run only

X needs five sequences for two holes with a held record behind each, and Y
needs three to own a queue. The queues are three deep because a gap-fill
appended behind two held records is the shortest form of the DR-3 case. A
statistics record touches no state in the base design, so only the ECO run
(``STATISTICS_HELD``) sends one.

A record that a state does not expect stops the run. These are a replay for
an entry that does not own the queue, a live record decided while its
instrument drains, and a contiguous update for an instrument with a queue.
The decision table keeps that last row (append), but with lockstep streams
and the draining flag only a live record overtaking its predecessor, or one
decided during a drain, can reach it.

Pipeline model
--------------

One rule is one clock cycle. The crossbar puts up to two records into the
input buffer (stream 0 older), one credit each, and the bank returns one
credit a cycle later for every record that B2 decides. The stages are the
following.

.. list-table:: Pipeline stages as modelled
   :header-rows: 1

   * - Stage
     - Contents in a cycle
   * - Input buffer
     - records in arrival order, each marked issued or not, freed only when
       B2 decides it
   * - B1
     - one replay, re-baseline command or live record, in that priority, and
       the hazard read of its entry
   * - B2
     - read data, the one-cycle forward from the previous B2 write of the
       same instrument, the decision, and the write of the entry and of the
       queue state
   * - B3
     - the hold SRAM write of an appended record
   * - Drain engine
     - latches the lowest flagged queue one cycle after its flag is set, then
       reads one head slot a cycle into B1

The tables are the two hazard entries of one 64-bit word, and for each queue
the head, count, owner, free bit, draining flag and full flag. The two
lowest free queues are taken from the free mask of the previous cycle. The
two hold SRAMs are single-port, slot k of every queue lies in SRAM k mod 2,
and a drain read that meets a B3 write on the same SRAM is retried in the
next cycle. The release register always accepts, so each release is checked
in B2 and the model keeps no release register.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Base run
     - Depth run
   * - Instruments
     - 2 in one hazard word (X to 5, Y to 3)
     - 2 in one hazard word (X to 6, Y to 3)
   * - Hold queues
     - 2, of depth 2
     - 2, of depth 4
   * - Input buffer
     - 3 records
     - 2 records
   * - Snapshots, re-baselines
     - 1 each instrument, 1
     - 1 each instrument, 1
   * - Settling bound
     - 24 cycles
     - 24 cycles

The depth run is the smallest size in which a drain stops with a replay
still behind it (``X u3 u5 u6`` held, hole at 4).

Properties
----------

Both models check the same four groups. The pipeline model evaluates them in
every cycle, on the queue contents seen through the pending B3 write.

.. list-table:: Properties
   :header-rows: 1

   * - Group
     - Property
   * - Ownership
     - A free queue is empty, not draining and has no owner. An owned queue
       belongs to an entry in the state suspect with queue that names it,
       and every such entry owns its queue, so a queue has at most one
       owner. Every held record belongs to the owner.
   * - Data
     - Every released record of an instrument has a sequence above the last
       released one, so no record is released twice and a queue releases in
       sequence order. The records of a queue are in sequence order. A drain
       reads only written slots, and a replay in B2 is the head of a draining
       queue of its own instrument. The hazard read with the forward equals
       the entry (pipeline). Credits, buffer and returns add up to the buffer
       size (pipeline).
   * - Order
     - A normal entry sees a gap only when the feed lost a record or the bank
       dropped one (message model). A live record is decided only when no
       older record of its instrument waits in the input buffer (pipeline).
       Once every hole of an instrument is filled and its records are
       decided, the instrument is normal again.
   * - Deadlock
     - No state without a successor (message model). From every state, every
       link empties and every drain ends, and a snapshot that is still to
       come recovers every suspect instrument (message model, Rumur
       liveness). From any cycle in which the feed stops, the bank settles
       within 24 cycles, with the buffer, B1 to B3, the engine and every
       draining flag empty (pipeline).

What the models leave out
-------------------------

- Sequences are plain integers without the modulo 2^24 compare, so the
  sequence wrap of DR-5 is left to the bench.
- Drop and discard counters are not state. Each drop is marked at the
  record, which is enough for the order checks.
- The channel tracker, the merger and the APB path are not modelled. A
  re-baseline arrives in a register and enters B1 behind replays and ahead
  of the input buffer.
- The release register always accepts. The B1 hold that output back-pressure
  causes is therefore not modelled (see the notes below).
- The pipeline model has no statistics records. The message model covers
  the ECO rules in its ECO run.
- The 128-cycle clear after reset and the resets themselves are not
  modelled. Both models start from cleared tables.
- Re-baselines are issued only while no record of that instrument is in
  flight, and the feed then starts a new sequence. The sequences continue
  upwards past one unused number, so that the order checks need no reset.
- The pipeline model checks 2 instruments, 2 queues and 2 or 4 slots. The
  design's 64 queues of 8 slots are not checked.

Decisions taken in the models
-----------------------------

The following rules were not stated in the plan and had to be chosen to
write the models. They belong in the Release unit specification, section
Hazard bank.

- B1 takes a replay first, then a pending re-baseline, then the oldest
  record of the input buffer that is not issued.
- A refusal in B2 clears the issued mark of every buffered record, cancels
  the live record in B1 and the issue of the same cycle, and issue restarts
  from the oldest record in the next cycle.
- The drain engine latches the lowest flagged queue one cycle after the
  flag is set and reads its head and count then. It reads one slot a cycle
  and never more slots than the count it latched.
- The engine returns to idle in the cycle in which B2 stops the drain, pops
  the last record, or frees the queue for a re-baseline. In that same cycle
  the replay in B1 and the read in progress are discarded.
- A re-baseline is never refused. On a draining queue it frees the queue,
  stops the engine and discards the replays in flight. Records of the
  instrument that B2 decides after the command are judged against not
  valid, so the first of them (even a late gap-fill) becomes the new
  baseline. Software must issue the command once the records of the old
  sequence have passed.
- A queue freed by B2 in cycle n can be chosen from cycle n+2. A gap in
  cycle n+1 that finds no other free queue is dropped, and the instrument
  turns suspect without queue.
- B2 frees and allocates a queue in different cycles, because it takes one
  record a cycle. So a queue freed in the cycle of an allocation cannot be
  handed out twice.
- Gap-fills of one instrument arrive lowest hole first. A gap-fill for a
  later hole is appended behind the held records and is released only by a
  snapshot (``gap_fill_for_later_hole_first``).
- ECO run: a statistics record of a draining instrument waits in the input
  buffer like any live record. The specification appends it when its
  instrument is suspect with queue, drops it when that queue is full or the
  instrument is suspect without queue (count NO_QUEUE), releases it
  unchecked otherwise, and releases it without compare when it reaches the
  head of a drain. The message model differs in one case: it releases the
  record of a suspect instrument without queue unchecked.

Notes for the specification
---------------------------

- The one-cycle forward is sufficient only because a record spends exactly
  one cycle in B1. The plan lets a record wait in B1 when B3 cannot take its
  result. Then the hazard read must be issued again in every cycle of the
  wait, or else the entry read in the first cycle misses the write of the
  record in B2 in that cycle. The models do not cover this stall.
- The fix listed for DR-4 (take the second precomputed queue after an
  allocation) gives two instruments one queue when a queue is freed one
  cycle before two back-to-back allocations. The rule kept is decision 1:
  take the lowest precomputed queue that is not the one allocated in the
  previous cycle.
- In the table, the row suspect with queue and contiguous update (append)
  cannot be reached while lockstep streams and the draining flag hold.

Results
-------

We ran ``make -C model all`` and ``make -C model counterexamples`` with
Rumur v2025.02.02 (Debian package ``rumur``). The verifiers are generated
with ``--threads 3 --pack-state off``, compiled with ``cc -O2 -mcx16`` and
stopped after 300 s. The message model uses Rumur's deadlock check in the
``stuck`` mode, and a final rule that is enabled only when the bank is quiet
keeps a finished run from being reported. The pipeline model always has an
idle cycle and relies on its settling check instead. Times are wall-clock
seconds on a build machine that other jobs were using.

.. list-table:: Checked runs (no error found)
   :header-rows: 1

   * - Run
     - Settings
     - States
     - Rules fired
     - Time (s)
   * - ``messages-base``
     - as in ``model/messages.m``
     - 2,561,884
     - 7,628,697
     - 44
   * - ``messages-eco``
     - ``STATISTICS_HELD``
     - 7,133,647
     - 22,101,083
     - 142
   * - ``bank_pipeline-base``
     - as in ``model/bank_pipeline.m``
     - 4,858,453
     - 8,970,983
     - 140
   * - ``bank_pipeline-depth4``
     - depth 4, X to 6, buffer 2
     - 6,368,640
     - 10,295,823
     - 174

The message runs include Rumur's liveness pass, which takes about half of
their time. A state takes 198 bits in the message model and 245 bits (277 at
depth 4) in the pipeline model.

.. list-table:: Counterexample runs (error required)
   :header-rows: 1

   * - Run
     - Rule switched off
     - States
     - Time (s)
     - Failed check
   * - ``messages-stream_reorder_false_gap``
     - lockstep streams (DR-1)
     - 315
     - 0
     - gap without a lost record
   * - ``messages-drain_command_after_rebaseline``
     - replay through B2 (DR-2)
     - 88,061
     - 1
     - a suspect entry owns its queue
   * - ``messages-live_append_during_drain``
     - replay through B2 and draining flag, X to 4, no snapshot or re-baseline
     - 13,276
     - 0
     - filled holes release the queue
   * - ``messages-two_holes_back_to_back_gap_fills``
     - draining flag (DR-3, decision 5)
     - 75,778
     - 0
     - held records in sequence order
   * - ``messages-snapshot_during_engine_drain``
     - replay through B2 and draining flag
     - 36,102
     - 0
     - released out of sequence order or twice
   * - ``messages-gaps_on_two_instruments_back_to_back``
     - one precomputed queue (DR-4)
     - 28,588
     - 0
     - a suspect entry owns its queue
   * - ``messages-free_then_two_allocations``
     - second queue after an allocation (decision 1)
     - 527,795
     - 5
     - a suspect entry owns its queue
   * - ``messages-drain_stop_keeps_flag``
     - stop clears the flag (decision 3)
     - 2,561,884
     - 46
     - liveness, every drain ends
   * - ``messages-rebaseline_with_queue``
     - re-baseline frees the queue (decision 4)
     - 1,445
     - 0
     - an owned queue belongs to a suspect entry
   * - ``messages-gap_fill_for_later_hole_first``
     - gap-fills lowest hole first (feed)
     - 14,559
     - 1
     - held records in sequence order
   * - ``bank_pipeline-gaps_on_two_instruments_back_to_back``
     - one precomputed queue (DR-4)
     - 54,435
     - 1
     - a suspect entry owns its queue
   * - ``bank_pipeline-free_then_two_allocations``
     - second queue after an allocation (decision 1)
     - 1,359,142
     - 26
     - a suspect entry owns its queue
   * - ``bank_pipeline-refused_record_overtaken``
     - refusal cancels younger issues (decision 2)
     - 606,926
     - 10
     - live record decided ahead of an older one
   * - ``bank_pipeline-drain_stop_keeps_flag``
     - stop clears the flag (decision 3)
     - 3,474,141
     - 85
     - bank settles within 24 cycles
   * - ``bank_pipeline-rebaseline_with_queue``
     - re-baseline frees the queue (decision 4)
     - 206,860
     - 4
     - an owned queue belongs to a suspect entry
   * - ``bank_pipeline-rebaseline_during_drain``
     - discard of replays in flight
     - 1,210,440
     - 22
     - replay of a queue that is not draining
   * - ``bank_pipeline-stale_replay_behind_stop``
     - discard of replays in flight, depth 4, X to 6, no re-baseline
     - 3,271,992
     - 77
     - replay of a queue that is not draining
   * - ``bank_pipeline-back_to_back_same_instrument``
     - one-cycle forward
     - 66
     - 0
     - hazard read misses a write

Every review finding on the protocol is caught in the message model once
its fix is removed:

- DR-1 by ``stream_reorder_false_gap``.
- DR-2 by ``drain_command_after_rebaseline``. With the draining flag kept,
  the separate update command goes wrong only against a re-baseline. The
  review's own case (``live_append_during_drain``) needs the flag removed as
  well, and the run is cut to four sequences without snapshots or
  re-baselines so that the longer DR-3 cases are out of reach. It reports
  either the review's case or the update command moving L back.
- DR-3 by ``two_holes_back_to_back_gap_fills`` and, for the snapshot case,
  ``snapshot_during_engine_drain``.
- DR-4 by ``gaps_on_two_instruments_back_to_back``, in both models. The fix
  listed for DR-4 in turn fails in ``free_then_two_allocations``.

``messages-drain_stop_keeps_flag`` reaches exactly the states of the base
run. Every state after a stop that keeps its flag is also reached before the
replay that stops, and the state a cleared flag gives is reached by a drain
that empties its queue and a later gap. Only the transitions differ, so only
the liveness check sees the error.

Counterexamples
---------------

Each counterexample run in the table above switches one rule off and must
end with an error, and ``make -C model counterexamples`` runs them. Each name
is the bench test that replays the case against the full design and checks
the outcome given.

Cycles are numbered at the bank. A record listed in cycle n is on ``in0``
(or ``in1``) in cycle n, is in B1 in cycle n+2 and in B2 in cycle n+3 when
nothing waits ahead of it. For the message model cases only the order in
which the bank receives the records matters. A bench drives the records at
the ports of the unit, where they arrive at the bank some fixed cycles
later, so the cycle differences at the bank are what it has to keep.

The search runs on three threads, so a repeated run can report another trace
of the same length. The traces below are those of the runs in the table. In
the message model traces the first record of X is sometimes a lone gap-fill
or a snapshot instead of an update. Each is released as the baseline from
not valid, and we write it as X u1.

``stream_reorder_false_gap``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: lockstep ingress, tracker and crossbar (DR-1). Message model.

The feed sends X u1 and X u3 on one stream and X u2 on the other. Without
lockstep, the first stream delivers u1 and then u3 while u2 still waits on
the other one. u3 meets L = 1 and X turns suspect although no record was
lost.

The bench sends one instrument alternately on ``in0`` and ``in1`` in
successive acceptance cycles (X u1 on ``in0``, X u2 on ``in1``, X u3 on
``in0``) while the credits of its bank run out and return. Every record must
be released in order, and none is held or dropped.

``drain_command_after_rebaseline``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: replays through B2, which is the only writer of entries and queue
state (DR-2), with decision 4. Message model, draining flag kept.

X u1, then X u4 (2 and 3 lost), then X g2. The drain releases nothing more
and stops at u4 because of hole 3. A re-baseline of X follows. In the old
design the engine's update command is decided after the re-baseline and
makes X suspect again with the queue that the re-baseline has freed.

Expected: X u1 and X g2 released, the drain stops at u4, and the re-baseline
frees the queue and counts one discarded record. The next record of X is
released as a new baseline.

``live_append_during_drain``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: replays through B2 (DR-2) together with the draining flag. Message
model, the review's own case.

The run reports one of two traces of the same length, and the bench runs
both.

- X u1, X u3 (2 lost), X g2 and X u4 right behind it. In the old design u4
  is decided during the drain and appended behind u3. The engine pops the
  one record it latched, and its update command frees the queue with u4
  still inside, so u4 is lost (check: queue freed while it holds records).
  Expected: X u1, X g2, X u3 and X u4 released in that order, and the queue
  freed when u3 leaves it.
- X u1, X u4 (2 and 3 lost), X g2 and X g3 right behind it. In the old
  design g3 is released during the drain (L = 3). The engine stops at u4
  and its update command writes back its own L = 2, so u4 waits for a hole
  that has been filled (check: filled holes release the queue). Expected:
  X u1, X g2, X g3 and X u4 released in that order.

``two_holes_back_to_back_gap_fills``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: the draining flag, so that live records of a draining instrument are
not decided (DR-3, decision 5). Message model.

X u1, X u3 (2 lost), X u5 (4 lost), then X g2 and X g4 back to back. Without
the flag, g4 is judged against L = 2 before the drain has replayed u3. It is
appended behind u5, the drain stops at u5, and g4 never leaves the queue.

Expected: X u1, X g2, X u3, X g4 and X u5 released in that order, and the
queue freed.

``snapshot_during_engine_drain``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: the draining flag and replays judged against the current L (DR-3,
snapshot case). Message model, old drain engine.

X u1, X u3 (2 lost), X g2 and X s3 right behind it. In the old design the
snapshot is released during the drain (L = 3). The engine then releases u3
against its own copy of L, after the snapshot that supersedes it.

Expected: X u1, X g2 and X u3 released, and X s3 dropped as stale and
counted.

``gaps_on_two_instruments_back_to_back``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: two precomputed free queues (DR-4). Both models, pipeline trace.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``in0``
     - In B2
   * - 1
     - X u1
     -
   * - 4
     - Y u1
     - X u1 released
   * - 5
     - X u3 (2 lost)
     -
   * - 6
     - Y u3 (2 lost)
     -
   * - 7
     -
     - Y u1 released
   * - 8
     -
     - X u3 opens a gap and takes queue 0
   * - 9
     -
     - Y u3 opens a gap. With one precomputed queue it takes queue 0 too.

Expected: X u1 and Y u1 released, X u3 and Y u3 held in two different
queues. Gap-fills X g2 and Y g2 then release X g2, X u3 and Y g2, Y u3, each
instrument in order.

``free_then_two_allocations``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: decision 1. B2 takes the lowest precomputed queue that is not the one
allocated in the previous cycle. Both models, pipeline trace.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``in0``
     - In B2
   * - 1
     - X u1
     -
   * - 2
     - X u3 (2 lost)
     -
   * - 3
     - X g2
     -
   * - 4
     -
     - X u1 released
   * - 5
     -
     - X u3 opens a gap and takes queue 0
   * - 6
     - Y u1
     - X g2 released, drain of queue 0 starts
   * - 8
     - X u5 (4 lost)
     -
   * - 9
     - Y u3 (2 lost)
     - Y u1 released
   * - 10
     -
     - replay of X u3 released, queue 0 freed, X normal
   * - 11
     -
     - X u5 opens a gap and takes queue 1, the only queue free in cycle 10
   * - 12
     -
     - Y u3 opens a gap. The pair precomputed from cycle 11 is queues 0 and
       1. "Second after an allocation" gives queue 1, which X owns.

Expected: X u1, X g2, X u3 and Y u1 released, then X u5 held in queue 1 and
Y u3 in queue 0. Gap-fills X g4 and Y g2 then release each instrument in
order. The bank has all 64 queues free at the start, and the case needs no
other traffic.

``refused_record_overtaken``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: decision 2. A refusal cancels the younger live records already issued
and issue restarts from the refused record. Pipeline model.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``in0`` / ``in1``
     - In B2
   * - 1
     - X u1
     -
   * - 2
     - X u3 (2 lost) / X s3
     -
   * - 4
     -
     - X u1 released
   * - 5
     -
     - X u3 opens a gap and takes queue 0
   * - 6
     - X u4
     - X s3 released (L = 3), drain of queue 0 starts
   * - 8
     - X u5
     - engine reads slot 0
   * - 9
     -
     - X u4 refused, the replay of u3 is in B1, X u5 is issued
   * - 10
     -
     - replay of u3 dropped as superseded, queue 0 freed, X normal
   * - 11
     -
     - without the rule, X u5 is decided while X u4 waits in the buffer

Expected: X u1, X s3, X u4 and X u5 released in that order, X u3 dropped
and counted, and no queue in use at the end.

``drain_stop_keeps_flag``
~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: decision 3. A drain that stops at a hole clears the draining flag.
Both models, pipeline trace (the Y records of the trace are left out).

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``in0`` / ``in1``
     - In B2
   * - 6
     - X u1
     -
   * - 12
     - X u3 (2 lost)
     -
   * - 13
     - X u5 (4 lost) / X g2
     -
   * - 15
     -
     - X u3 opens a gap and takes queue 0
   * - 16
     -
     - X u5 appended
   * - 17
     -
     - X g2 released, drain of queue 0 starts
   * - 21
     -
     - replay of u3 released
   * - 22
     -
     - replay of u5 stops at hole 4

Without the rule the flag stays set. The engine starts the same drain again
every four cycles and stops at u5 again, and any later record of X is
refused for ever.

Expected: X u1, X g2 and X u3 released and u5 held with no drain running.
A following X g4 releases g4 and u5 and frees the queue.

``rebaseline_with_queue``
~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: decision 4. A re-baseline of an instrument with a queue frees the
queue. Both models, pipeline trace.

X u1 in cycle 1 and X u3 (2 lost) in cycle 2. u3 takes queue 0 in cycle 5.
The re-baseline of X is written in cycle 6 and is in B2 in cycle 9. Without
the rule queue 0 stays owned by X, which is now not valid, and the queue
leaks.

Expected: X u1 released, X u3 discarded and counted, and queue 0 free. The
next record of X is released as a new baseline. Because a leaked queue is
invisible at the ports, the bench repeats the case on 32 instruments of one
bank and then checks that 32 new gaps are still held, not dropped.

``rebaseline_during_drain``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: a re-baseline that frees a draining queue discards the replays in
flight in the same cycle. Pipeline model.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``in0`` / ``in1``
     - In B2
   * - 1
     - X u1 / Y u1
     -
   * - 4
     -
     - X u1 released
   * - 5
     -
     - Y u1 released
   * - 6
     - X u3 (2 lost)
     -
   * - 7
     - X g2
     -
   * - 8
     - Y u3 (2 lost)
     -
   * - 9
     -
     - X u3 opens a gap and takes queue 0
   * - 10
     -
     - X g2 released, drain of queue 0 starts
   * - 11
     - re-baseline of X written
     - Y u3 opens a gap and takes queue 1, engine latches queue 0
   * - 12
     -
     - drain read of queue 0 slot 0 meets the write of Y u3 to queue 1 slot
       0 (both in hold SRAM 0), the write wins
   * - 14
     -
     - re-baseline of X frees queue 0 while the replay of X u3 is in B1
   * - 15
     -
     - without the discard, the replay reaches B2 for a freed queue

Expected: X u1, Y u1 and X g2 released, X u3 discarded and counted and never
released, and Y u3 held in queue 1. The trace also shows the hold SRAM
collision, so the same run checks it. An APB command cannot be placed on a
given cycle from the ports, so the bench repeats the case with the command
issued at each cycle of a window around the drain.

``stale_replay_behind_stop``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: a drain that stops discards the replays behind it. Pipeline model,
depth 4.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``in0``
     - In B2
   * - 1
     - X u1
     -
   * - 2
     - X u3 (2 lost)
     -
   * - 4
     -
     - X u1 released
   * - 5
     - X u5 (4 lost)
     - X u3 opens a gap and takes queue 0
   * - 6
     - X u6
     -
   * - 7
     - X g2
     -
   * - 8
     -
     - X u5 appended
   * - 9
     -
     - X u6 appended
   * - 10
     -
     - X g2 released, drain of queue 0 starts
   * - 14
     -
     - replay of u3 released
   * - 15
     -
     - replay of u5 stops at hole 4, the replay of u6 is in B1
   * - 16
     -
     - without the discard, the replay of u6 reaches B2 after the stop

Expected: X u1, X g2 and X u3 released, u5 and u6 held. A following X g4
releases g4, u5 and u6 in order.

``back_to_back_same_instrument``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: the one-cycle forward from the previous B2 write. Pipeline model.

X u1 on ``in0`` and X u2 on ``in1`` in cycle 1. X u1 is in B2 in cycle 4 and
makes X normal with L = 1. X u2 is in B2 in cycle 5, and without the forward
it reads X as not valid. The model stops on the stale read, but at the ports
this pair still gives the right result. So the bench follows it with X u3 on
``in0`` and X u4 on ``in1`` in one later cycle. Without the forward, u4 is
judged against L = 2 and held. That second pair is reasoned from the same
trace and was not run in the model.

Expected: X u1 to X u4 released in order and no queue taken.

``gap_fill_for_later_hole_first``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: gap-fills arrive lowest hole first (feed assumption). Message model.

X u1, X u4 (2 and 3 lost), then X g3 before X g2. g3 meets L = 1 and is
appended behind u4, out of sequence order. X g2 then releases g2, and the
drain stops at u4 because 3 is missing in front of it.

This is the specified outcome, not a fault of the design. Expected: X u1 and
X g2 released, g3 and u4 held. A following X s4 is released, and its drain
drops u4 and g3 as superseded and frees the queue.
