Release unit timing constraints
===============================

The release unit runs on the core clock ``clk`` and, at the top only, on the
APB clock ``pclk``, which is asynchronous to it. Each level has one SDC file
for each mode, ``constraints/LEVEL/func.sdc`` and ``constraints/LEVEL/shift.sdc``.
Each file is complete in itself, because the flow copies the SDC that it is
given. The two files of a level differ only in the numbers at their top, the
case analysis and the input delay of the resets. Times are in ps and loads in
fF, the units of the ASAP7 Liberty files.

Every file has the same order: port budgets, clocks, clock crossings (top
only), mode, variation, port drivers and loads, then the port delays grouped
by interface, and the resets last.

Clocks
------

=====  ========  ==========  ===========  =====================  ===================
Clock  Port      ``func``    ``shift``    Uncertainty (setup)    Uncertainty (hold)
=====  ========  ==========  ===========  =====================  ===================
clk    ``clk``   889         5000         27                     8
pclk   ``pclk``  10000       5000         27                     8
=====  ========  ==========  ===========  =====================  ===================

``pclk`` exists at the top only. Both clock ports are driven by
BUFx4_ASAP7_75t_L like every other input.

The same file serves before and after the clock tree. Before the tree the
clocks are ideal and every port delay is counted from the clock edge. The flow
sets ``::clock_tree_built`` to 1 after clock tree synthesis and reads the SDC
again, and sign-off reads it that way from the start. The clocks are then
propagated, and ``at_mean_arrival`` from the sign-off package adds a reference
pin to each port delay, so that the budget counts from the mean clock arrival
at the registers (Release unit implementation plan, section Timing budgets).
The crossing exceptions at the top are set before ``at_mean_arrival`` runs its
timing update. Set after it, they left OpenSTA warning on every later report
that ``clk`` and ``pclk`` have no common period.

Variation
---------

We derate every cell and net delay by 5% each way
(``set_timing_derate -early 0.95 -late 1.05 -cell_delay -net_delay``). The
fake SRAMs (fakeregfile_128x64, fakeram_256x128) have a typical view only, so
their delays take 10% each way, and their setup and hold margins are raised by
10% as well (``-cell_check``, early and late 1.10). That reproduces the figures
of the hazard loop budget:

=============================  ============  =======
Quantity                       Typical       Timed
=============================  ============  =======
SRAM read, clock to data       218           240
SRAM input setup               50            55
SRAM input hold (with 8 ps)    58            63
=============================  ============  =======

At the top the SRAM derates apply only where the partitions are read as
netlists. Read as timing views, the partitions carry their own slow and fast
Liberty files, which are not typical-only.

Top port budgets
----------------

These are the specification's limits. "Outside" is the delay given to the
world outside the port, counted from the mean clock arrival. Every ``-min``
delay is 0.

==============================================================  =====  ===========  ===========  ======  ====================
Ports                                                           Clock  ``func``     ``shift``    Driver  Load
==============================================================  =====  ===========  ===========  ======  ====================
``in0_valid``, ``in0_data``, ``in1_valid``, ``in1_data``        clk    355          1500         BUFx4
``in0_ready``, ``in1_ready``                                    clk    355          1500                 5 (func), 10 (shift)
``out_valid``, ``out_data``, ``out_keep``                       clk    445          1500                 10
``out_ready``                                                   clk    445          1500         BUFx4
``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``        pclk   4500         1500         BUFx4
``prdata``, ``pready``, ``pslverr``                             pclk   4500         1500                 10
``scan_in[10:0]``                                               clk    266.7 (30%)  1500 (30%)   BUFx4
``scan_out[10:0]``                                              clk    266.7 (30%)  1500 (30%)           10
``scan_in[11]``                                                 pclk   3000 (30%)   1500 (30%)   BUFx4
``scan_out[11]``                                                pclk   3000 (30%)   1500 (30%)           10
``scan_en``, ``test_mode``, ``rst_n``                           clk    266.7 (30%)  1500 (30%)   BUFx4
``presetn``                                                     pclk   3000 (30%)   1500 (30%)   BUFx4
==============================================================  =====  ===========  ===========  ======  ====================

The ingress and egress figures come from the parser, which abuts the west
edge, and from the DMA across its channel. Chain 11 holds the top's ``pclk``
flops and chain 10 its ``clk`` flops (Release unit interface specification,
section Test control). Chains never mix clocks, so each scan port is timed
against the clock of its chain. The 5 fF load of the ingress ready outputs is
the specification's for ``func`` only, so ``shift`` gives them the common
10 fF.

Partition port budgets
----------------------

Every partition port is driven by a flop and captured by a flop beside its pin
(Release unit implementation plan, section Ports). Inputs get 60% of the period
outside and outputs 65%. The bank's two valid inputs are the exception: each
selects the stream for every bit of eight input buffer entries, so no flop
stands at its pin, and they get 55%. At the top, the crossbar's valid
registers reach those pins with 274 to 396 ps to spare (run 027).

=====================================================================  =========  ========  =========
Ports                                                                  Direction  ``func``  ``shift``
=====================================================================  =========  ========  =========
bank ``in0_valid``, ``in1_valid``                                      in         488.95    3000
bank ``in0_data``, ``in1_data``                                        in         533.4     3000
bank ``rel_credit``                                                    in         533.4     3000
bank ``in_credit``, ``rel_valid``, ``rel_data``                        out        577.85    3250
merger ``relK_valid``, ``relK_data``, ``out_ready``                    in         533.4     3000
merger ``relK_credit``, ``out_valid``, ``out_data``, ``out_keep``      out        577.85    3250
``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``                in         533.4     3000
``cfg_ack``, ``cfg_rdata``                                             out        577.85    3250
``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``                     in         266.7     1500
``scan_out``                                                           out        266.7     1500
=====================================================================  =========  ========  =========

Every input, ``clk`` included, is driven by BUFx4_ASAP7_75t_L, and every output
carries 10 fF.

The split follows from a flop-to-flop path across the top, with period T and
setup uncertainty u. The driving partition has T - 0.65T - u = 0.35T - u inside
(284 ps at 889 ps) and the receiving partition 0.4T - u (329 ps). What is left
for the top's wires and repeaters between the two pins is
T - u - (0.75T - 2u) = 0.25T + u, which is 249 ps. Flat timing must confirm it
on the longest runs:

- ``cfg_*`` from the register block in the north-east to bank 0 in the south,
  about 500 um. It missed by 628.5 ps in run 019, so the bus is now
  registered once more between the register block and each partition, in
  both directions, which costs two cycles of register access.
- ``rel_*`` from banks 0 and 3 to the merger, through the repeater stages in
  the south-east area.
- The egress path. The merger's ``out_*`` have 578 ps outside and the top's 445,
  so the top's buffers from the merger pin to the port get 133 ps. For
  ``out_ready`` the same sum leaves 533 - 445 = 88 ps from the port to the
  merger pin, which holds only because the merger stands beside the egress
  pins.

Modes
-----

In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by case analysis. No
shift path is timed, the clock gates follow their enables and the reset
synchronizers are in use. In ``shift`` both are held at 1: every flop takes its
scan input, every clock gate is held open (its ``SE`` pin is ``scan_en``), and
``test_mode`` bypasses the reset synchronizers, so ``rst_n`` and ``presetn``
reach the flops as ordinary inputs.

The flow may set ``SDC_SCAN_FREE=1`` to read the ``func`` file without that
case analysis. Both signals are then free, so repair also sees the shift paths
(hold above all, which does not depend on the period), the gated flops are
timed in every state of their gates, and the bypass paths of the resets are
timed at 889 ps. We recommend that setting for the flow's own timing and repair,
and sign-off then holds each mode by its case analysis. Without it the flow
repairs no shift path, and ``shift`` would first show its hold misses at
sign-off.

OpenSTA passes no rising edge through an ICG cell whose ``ENA`` or ``SE`` is
held at 1. In ``shift`` every clock gate has ``SE`` at 1, so an OpenSTA or
OpenROAD session of our own leaves the gated flops unclocked and their
endpoints unconstrained in that mode (128 endpoints on the bank, 2,048 on the
merger, 7,172 on the flat top). This is the tool's, not the SDC's: sign-off
times those flops, and its ``constrained`` check passes in ``shift``. A flow
check of unconstrained endpoints must therefore read the ``func`` file.

Resets
------

``rst_n`` and ``presetn`` assert asynchronously. Each is synchronized by a
``reset_sync`` wrapper, two DFFASRHQNx1_ASAP7_75t_L with the reset on their
asynchronous set, followed by the ``test_mode`` bypass. These are the only
flops with an asynchronous pin, so the SDC finds them by their cell
(``ref_name == DFFASRHQNx1_ASAP7_75t_L``). At the top a partition read as a
timing view keeps its synchronizer inside, and the reset ends at its ``rst_n``
pin, which the SDC then adds to the list.

Exceptions, in every file:

- ``set_max_delay`` of one period of the synchronizer's clock, with
  ``-ignore_clock_latency``, from the reset port to the synchronizer flops
  (``rst_n``: 889 ps in ``func``; ``presetn``: 10000 ps; both 5000 ps in
  ``shift``). The release counts from the clock edge and includes the 30%
  outside, so in ``func`` 622 ps are left for the wire from the port to the
  farthest synchronizer.
- ``set_false_path -hold`` on the same paths, which removes the removal check.

Reason: the two stages resolve a release that arrives in any phase of the
clock, so neither recovery nor removal at their pins decides anything. Only
the wire length is bounded, to keep the release of all synchronizers of one
reset within one cycle of each other. The proof is structural, and sign-off's
``crossings`` check (scheme ``reset``) confirms that the raw reset reaches
nothing but such chains. The testbench tests ``core_reset_minimum_length``,
``apb_reset_minimum_length``, ``both_resets_minimum_length``,
``dr7_core_reset_mid_traffic`` and ``apb_reset_mid_traffic`` assert the resets
at a random point of the period.

In ``func`` the reset input delay is given against the clock alone, without a
reference pin. Timed from the mean clock arrival, the tree's latency would
count into the bound, and at the top the latency of up to 595 ps would leave
the reset wire almost nothing. In ``shift`` the bypass makes each reset an
ordinary input, so it gets the usual budget from the mean arrival, and the
bound of 5000 ps covers the latency as well.

Clock crossings
---------------

At the top, ``pclk`` and ``clk`` meet only through the APB handshake. A request
and its held address and write data go to the core, and an acknowledge and its
held read data come back. The request and acknowledge each pass a two-flop
``sync_bit``, and so does the bank clear status (``banks_cleared`` into the
``pclk`` domain). Every held word is captured only under the synchronized
handshake and is held while that handshake is high.

Exceptions, in both modes:

- ``set_max_delay 889 -ignore_clock_latency`` from ``pclk`` to ``clk`` and from
  ``clk`` to ``pclk``, written with clock objects, because every path between
  the clocks is a crossing of this kind.
- ``set_false_path -hold`` between the clocks in both directions.

Reason: a word and its request leave the source registers on the same edge.
The request needs at least two ``clk`` edges in the synchronizer before the
core captures the word on a third, so the word has at least two periods to
settle, and the bound of one period leaves a whole ``clk`` period for the
difference of the two clock trees (at most 595 ps of insertion). In the other
direction the APB side waits two ``pclk`` periods (20 ns). Hold has no meaning
across asynchronous clocks. The bound is kept at the ``func`` period of ``clk``
in ``shift`` too, since the wires are the same. We never use
``set_clock_groups -asynchronous``, which would remove the bound.

Sign-off's ``crossings`` check (schemes ``synchroniser`` and ``qualified``)
stands for the structure once the crossings are listed in its configuration.
The testbench tests ``apb_register_map``, ``core_reset_sweep_apb_handshake``
and ``apb_reset_sweep_apb_handshake`` move data through the handshake in every
cycle of a transfer.

No multicycle path and no false path inside one clock is set anywhere.

Timing views of the partitions
------------------------------

With ``SDC_NO_CLOCK_DRIVER=1`` the partition files leave the driving cell off
``clk``. The timing views of a partition are written that way, because
``write_timing_model`` would otherwise count the clock driver into every arc
and make hold at the top look better than flat timing shows it.

Checks run
----------

We read every file in OpenSTA 3.1.0 and in OpenROAD (two corners, SS and FF,
LVT cells and the fake SRAMs), with ``::clock_tree_built`` unset and set to 1,
against these netlists: the flow's synthesis of ``hazard_bank``, and our own
Yosys synthesis of ``merger`` and of the top (flat, and with the partitions as
blocks read through timing views written from their netlists). No file gave a
warning while being read. ``check_setup`` was clean in ``func`` at every level,
except for the ten partition scan outputs of the top read through views, whose
chains are not stitched yet. In ``shift`` it listed only the endpoints behind
the clock gates described above. Slack was not judged, because no netlist was
buffered or placed.

``signoff run --early`` on those netlists:

=============  ===========================================================
Level          Result
=============  ===========================================================
hazard_bank    lock, constrained (19 items), exceptions pass. sdc fails only
               for want of ``[[timing.port]]`` entries with the partition
               budgets above. With those entries, all pass (SIGNOFF PARTIAL).
merger         the same as hazard_bank
release_unit   lock, constrained, exceptions and sdc (21 items) pass,
               SIGNOFF PARTIAL. The partitions had no Liberty views yet, so
               paths through them were not judged.
=============  ===========================================================

Not run: any check with a clock tree, parasitics or slack, and the whole
sign-off run, which alone judges the reference pins of the port delays.
