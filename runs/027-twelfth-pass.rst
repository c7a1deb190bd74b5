Twelfth pass: the bank's read clocks, release registers and queue index
=======================================================================

This pass takes the bank's open setup classes of run 023 to their causes
and builds the bank again from make. Run 023's sign-off listed them by
endpoint and startpoint (``build/signoff/hazard_bank/timing/func/SS/sta.tsv``
of that run)::

    194  -39.7  hazard SRAM read -> hazard SRAM wdata_in
     24  -34.5  u_release.rel_data[*] -> rel_data[*]
     12  -34.0  u_queues.pending_queue[5] -> u_pipeline.u_stage1_gate.u_icg_*/ENA
      4  -29.4  hazard SRAM read -> hazard SRAM wen_in
      4  -27.7  hazard SRAM read -> u_pipeline.credit_available[*]
      4  -20.2  u_queues.pending_queue[5] -> u_hold.engine_remaining[*]
      4  -18.5  u_queues.pending_queue[3] -> u_queues.free_queues[*]
     32  -10.7  in0_valid -> u_input_buffer.gen_entry[*].stored[*]

Causes and fixes
----------------

Hazard loop. The loop runs from the hazard SRAMs' read clock to their write
clock, and all eight clock pins stood at one arrival (257 ps). The read
address had 339 ps to spare, so the four read clocks now take their buffers
one tree stage further up than the four write clocks
(``SRAM_EARLY_PINS``). After the tree the read clocks stand at 180 to 190 ps
and the write clocks at 247 to 250 ps. No read sees a write that it must not
see: the next record still takes the one-cycle forward, and the one after
reads long after the write.

Release outputs. The release registers stood beside the release
multiplexer, three buffers from their pins, on a gated clock at 286 ps,
while their inputs had 534 ps to spare. Placement now puts each register of
``rel_data``, with the cells between it and its pin, beside its pin
(``OUTPUT_REGISTER_PORTS``)::

    Output registers moved beside their pins: 128

Queue index. The six flops of the B3 queue index fan out through the 64-way
decode that also enables every queue register, and from there through the
draining view and the drain selection to the stage 1 clock gates. A first
build (027 A) clocked those flops one stage early (161 to 169 ps after the
tree). That put them about 20 ps ahead of every other sink of the bank, and
the bank's own spread would then take most of the design's 100 ps skew
limit, so the build was stopped after its global route and the fix went
into the RTL: the drain view and the hold engine read a copy of the index
of their own (commit 07e0884). Synthesis merged the plain copy with the
index, since both held the same value (027 B, ``pending_queue`` gone from
the netlist and the tree stage at -50.5 ps), so the copy is held inverted
(commit 8915e3c). The tree stage then showed the free queue count at -14.4
ps through the same decode (027 C); that count now reads the stored flags,
one cycle later, which STATUS allows (the interface specification gives the
delay).

Scan outputs. Run 025's top missed -17.3 ps at ``scan_out[6]`` in func mode,
534 ps after bank 3's clock pin, because the chain ended on a flop far from
its output. Each chain now ends on its flop nearest its output::

    Scan chain 0 ends on u_input_buffer.gen_entry\[0\].stored\[127\]$_DFF_P_, 2.3 um from its output
    Scan chain 1 ends on u_registers.request_write$_DFF_P_, 3.3 um from its output

Router faults on the way
------------------------

027 D stopped in the global route stage's design repair on the global
route's parasitics::

    [ERROR GRT-0183] Net net7116: heap underflow during 3D maze routing.

The net was made by that repair: two buffers at the same height on either
side of a hold SRAM (``wire7115`` at x = 49.3 um, ``wire7116`` at x = 68.7
um, y = 16.2 um), which only a detour around the SRAM can join, since no
horizontal layer crosses a macro inside the bank. A maximum wire length on
that repair did not change it. The repair is off for the bank now, and its
routed slew goes to the routed-database ECO stage, which the bank takes from
this run on, as the merger does.

That stage's detailed route then stopped on an untouched flop's pin::

    [ERROR DRT-1231] Pin u_queues.draining_stored\[7\]$_SDFFE_PN0P_/SE does not have access point

It did so with 22 cells resized, with 6 resized and 6 added (drivers over
95% of the slew limit only, ``ROUTE_ECO_SLEW_MARGIN``), with the wires of
every net beside the changed cells taken off, and in the statistics-record
ECO on this bank. The pin has a preferred access point in the database, and
the stop came in the first routing iteration, not in pin access. With every
net's wires taken off and their guides kept, the route passed pin access
but ended with 2 shorts (027 P, on seven threads) or 0 (027 E4, with two
split nets) at hazard SRAM 2's write data pins. The bank's ECO stage
therefore routes nothing: setup takes Vt swaps on the route's extraction as
before, and the driver of every pin over 95% of the slew limit takes the
SLVT cell of its own size (``ROUTE_ECO_SLEW_MOVES = vt``), which keeps its
outline::

    Setup WNS on the extraction (slow): -14.1 ps
    Slew drivers that take SLVT: 7
    Setup WNS after sizing on the extraction (slow): 0.0 ps
    Cells added 0, changed 0, removed 0, swapped in place 34
    Routing violations: 0 (the route's own)

On the route's extraction an AO21x1 at the end of a long net of one load
read 336 ps of slew against 320 ps, and 297 ps as SLVT. The statistics-record
ECO routes its nets with the flop's three nets as well (the flop's nets
lost their wires in a trial, ``build/b027x1``, and its route ended with no
violation).

Builds
------

=====================================  ========  ========  ========  =================================================
Build (commit)                         Tree      Global    Final     Note
                                                 route
=====================================  ========  ========  ========  =================================================
023 B (9bc79cc), run 023               -26.8     -48.4     -39.7     sign-off -39.7 ps, TNS -5,350 ps
027 A (a3598eb)                        -0.7      -25.0     -         early index; stopped for the bank's skew
027 B (07e0884)                        -50.5     -         -         copy merged with the index by synthesis
027 C (8915e3c, before the count)      -14.4     -         -         free queue count through the index decode
027 D (8915e3c)                        -0.2      stopped   -         GRT-0183 in the routed design repair
027 E (251c258)                        -0.2      -17.2     -         ECO stage stopped on DRT-1231
027 I (99b2839)                        -0.2      -17.2     +0.0      make, from synthesis; sign-off -10.4 ps
=====================================  ========  ========  ========  =================================================

Figures are the flow's own at SS (placement parasitics at the tree, the
global route's at global route, the extraction at the final stage). 027 E
and 027 I share every stage up to the route (the same iteration counts),
which make ran again only because the settings file changed. The trials of
the ECO stage (027 E1 to E4, P, Z) ran by hand on 027 E's and 027 H's routes
in scratch folders.

Sign-off of the bank
--------------------

``build/signoff/hazard_bank`` (with ``--record``), on 027 I::

    OPEN  slack        41 of 42 items passed
          fail setup/func/SS: -0.010363 ns (at least 0), in0_valid to u_input_buffer.gen_entry[7].stored[35]$_DFF_P_/D; 158 of 8118 endpoints miss, by 0.6255 ns in all
    FAIL  clocks       9 of 10 items passed
          fail port_skew/func/SS/clk: 0.045609 ns (at most 0.04445), u_input_buffer.write_pointer[3]$_SDFF_PN0_/CLK at 0.156, mean 0.2017; 1 of 1211 port registers over
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    figures: ... power_mw=60.207 setup_slack_ns=-0.010363 hold_slack_ns=0.002474 ...
    SIGNOFF FAIL hazard_bank (not signed off): 26 passed; failed: clocks; open: slack
                                                  (before the skew's pending row; OPEN after it)

=====================================  ================  ================
Item                                   Run 023           Run 027
=====================================  ================  ================
Setup, worst                           -39.7 ps          -10.4 ps
Setup, endpoints missing               287               158
Setup, total                           -5,350 ps         -626 ps
Hazard loop (SRAM write pins)          -39.7 ps          passes
Release outputs                        -34.5 ps          passes
Stage 1 gates, hold engine, count      -34.0 ps          passes
Input buffer from ``in0_valid``        -10.7 ps          -10.4 ps
Hold at FF                             +5.3 ps           +2.5 ps
Port register skew                     39.5 ps           45.6 ps (fails)
Slew                                   passes            passes
Utilization                            52.2%             52.3%
Power (TT, workload)                   60.0 mW           60.2 mW
=====================================  ================  ================

Every setup miss left starts at ``in0_valid``, which selects between the two
streams at every input buffer entry (a multiplexer select for each of the
128 bits of eight entries) against the 60% input budget. The port register
skew is one register, the input buffer's write pointer, clocked 45.6 ps
before the mean of the 1,211 port registers, where 44.45 ps is allowed.
Neither was taken further in this pass: the first needs the input select
registered at the pin or a faster fan-out tree, the second a slower leaf
buffer, which the ECO stage can give as a Vt swap.

Statistics-record ECO on the bank
---------------------------------

``make hazard_bank_eco-final`` applied the ECO to the bank of 027 I (commit
21f8b48). Its first run stopped on the same flop's pin as the bank's ECO
stage (DRT-1231); with that flop's three nets routed again too it routed
clean::

    Patch cells: 0 spares used, 45 cells added
    Patch cells: 2 unused (eco_statistics_cell_64_, eco_statistics_cell_63_)
    Nets of u_queues.draining_stored\[7\]$_SDFFE_PN0P_ routed again too
    Nets routed again: 106
    Routing violations: 0
    Setup WNS (slow): -38.8 ps                        (final stage)
    Hold WNS (fast): 2.6 ps
    eco_count: 43 cells added or moved against at most 250: PASS

The base cell that the patch leaves without loads is ``_31409_`` in this
netlist (``_30512_`` in run 023's), and the ECO revision's ``[frozen]``
table names it. The worst path now runs from ``lookup_queue_b2`` through the
patch to ``credit_available`` (-38.8 ps, against -63.2 ps at sign-off in
run 025), and the hazard loop through the patch reads -29.6 ps. The patch
cells are placed at the mean of their nets and keep the sizes and Vt that
their synthesis gave.

Sign-off of the ECO revision (``build/signoff/hazard_bank-eco``)::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  slack        41 of 42 items passed
          fail setup/func/SS: -0.03877 ns (at least 0), u_pipeline.lookup_queue_b2[4]$_DFF_P_/QN to u_pipeline.credit_available[0]$_SDFF_PN0_/D; 217 of 8118 endpoints miss
    FAIL  clocks       9 of 10 items passed
          fail port_skew/func/SS/clk: 0.045624 ns (at most 0.04445), u_input_buffer.write_pointer[3]$_SDFF_PN0_/CLK at 0.156, mean 0.2016
    SIGNOFF FAIL hazard_bank-eco (not signed off): 27 passed; failed: clocks; open: slack

Once the port register skew stood in the pending list, the bank, its ECO
revision and the merger were judged again in their own folders::

    SIGNOFF OPEN hazard_bank (not signed off): 26 passed; open: slack, clocks
    SIGNOFF OPEN hazard_bank-eco (not signed off): 27 passed; open: slack, clocks
    SIGNOFF PASS merger: 29 passed

The patch's gate on ``rel_data[2]``, whose flop now stands at the east
edge, passes the slew limit (electrical passes).

Top and levels
--------------

The top's GDS was streamed again with the bank of this run, and the top
(run 025 E's database) was judged again against the bank's views
(``build/signoff/release_unit-t027``)::

    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.008417 ns (at least 0), in1_data[87] to u_ingress.head_channel1[19]$_SDFF_PN0_/D; 9 of 10159 endpoints miss
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF OPEN release_unit (not signed off): 27 passed; open: slack, levels

``scan_out[6]`` (-17.3 ps in run 026) no longer misses. Changing the bank's
RTL also changed the merger's sign-off inputs (its bench runs the whole
unit), so the levels check found the merger's report out of date; the
merger and both banks were judged again with the pending list of this run,
and the levels checks were run again once those reports stood
(``build/signoff/release_unit-t027-levels`` and
``build/signoff/release_unit-eco-t027-levels``)::

    OPEN  levels       1 of 2 items passed
          fail hazard_bank: build/signoff/hazard_bank/report.json says OPEN
    OPEN  levels       1 of 2 items passed
          fail hazard_bank: build/signoff/hazard_bank-eco/report.json says OPEN

The ECO revision's top, judged with the ECO bank of this run
(``build/signoff/release_unit-eco-t027``), gives SIGNOFF OPEN with 28
passed, ``[frozen]`` among them, and slack and levels open as in the base.
The top's timing views were written again on the new bank's views, and
the hand-off folder was filled again by the copy steps of ``make handoff``.

Flat checks
-----------

Over the routed netlists of the four banks of this run, the merger of run
026 and the top of run 025 E, with their extraction (``make`` targets of
the project's scripts, ``build/flat_checks``)::

    flat_timing func slow setup 0.4 ps, TNS 0.0 ps, 0 endpoints failing: PASS
    flat_timing func fast hold -18.6 ps, TNS -1810.2 ps, 265 endpoints failing, worst at u_ingress.g_skid[1].record1[87]$_DFF_P_/D: FAIL
    flat_timing shift fast hold -9.5 ps, TNS -19.5 ps, 4 endpoints failing, worst at u_ingress.skid_valid[0][0]$_SDFFCE_PN0P_/D: FAIL
    clock_tree slow clk insertion 443.8 to 633.2 ps, skew 189.4 ps over 23654 sinks: FAIL
    clock_tree fast clk insertion 268.8 to 419.8 ps, skew 151.0 ps over 23654 sinks: FAIL

Flat setup passes at SS (-60.9 ps in run 026): the banks' hazard loops and
``scan_out[6]`` were its misses. Flat hold at FF is worse (-18.6 ps at 265
endpoints against -10.7 ps at 125). The misses are the top's ingress
registers from its inputs, whose external delay counts from a mean clock
arrival of the flat netlist. The banks' earliest flops arrive about 36 ps
sooner than in run 026; how far that moved the mean was not read. The bank's utilization is 52.3%, its
SLVT share 3.9% (2.9% overall), scan shift passes through both chains of
the bank and of its ECO revision and through the flat unit's 12 chains, and
the four-state reset simulation leaves none of 31 control outputs unknown.

What was not run
----------------

The bank's gate-level simulation, coverage and mutants ran inside its
sign-off. Sign-off was not run on the trials (027 A to E and the ECO stage
trials); their figures are the flow's own.
