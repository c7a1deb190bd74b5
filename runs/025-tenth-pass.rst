Tenth pass: resizing on the route's extraction, the merger's final database
===========================================================================

This pass gives the routed-database ECO stage (``route_eco``) the route's
own extraction to repair from, closes the merger's setup with Vt swaps that
keep its route, takes the merger to its final database, views and sign-off
for the first time since run 020, and judges the top again against the
merger's final views and GDS. The merger and the top ran by hand in scratch
folders (``build/m023r``, ``build/t025e``), with the settings of the commit
named in each row.

Repair on the extraction
------------------------

Run 024 left the top with setup -47.2 ps and slew over the limit at four
pins, all on paths that cross the bank column. The placement estimate, which
the ECO stage repaired on, reads those nets far lighter than the
extraction. For the worst slew pin::

    estimate   u_ingress.head_record1[72]/D  slew 147 ps  wire 18.0 fF  driver place6198 BUFx2
    extraction u_ingress.head_record1[72]/D  slew 379 ps  wire 33.6 fF  driver place6198 BUFx2

An extraction in the ECO's own session had made the detailed router route
the whole top again (run 024), so a second session now does it
(``flow/scripts/route_sizing.tcl``). It extracts the routed database, reads
the SPEF at every corner, upsizes the driver of every pin over 80% of the
slew limit to the strongest size of its kind up to x12, and then runs the
resizer's setup repair with cell sizing and Vt swaps only, so that every net
keeps its extracted parasitics. The ECO stage applies the new masters before
its own repair on the estimate. Two faults of the tools were met on the way:

- ``repair_timing -sequence`` names its moves ``sizeup`` and ``vt_swap``,
  and stops the program on an unknown name (``Invalid move type: size_up``).
- Without the incremental global router open in the session, the resizer's
  first resize stops the program in the global router's callback (signal 11
  in ``GRouteDbCbk::instItermsDirty``). The session opens it and never
  closes it, and saves nothing.

On the top's route of run 023 H the second session reads::

    Setup WNS on the extraction (slow): -72.1 ps
    Setup TNS on the extraction (slow): -1085.0 ps
    Extracted slew over 80% of the limit at 56 drivers, 4 kept (u_bank3 u_merger {cfg_rdata\[39\]$_DFF_P_} {cfg_rdata\[5\]$_DFF_P_})
    Setup WNS after sizing on the extraction (slow): -21.3 ps
    Setup TNS after sizing on the extraction (slow): -21.3 ps
    Cells sized on the extraction: 150

A cell that takes another Vt keeps its outline, pins and routing
obstructions in the ASAP7 LEFs (only the Vt implant layers of its
obstructions differ), so the stage now compares cells by that footprint. A
Vt swap is listed apart and its nets keep their wires; a resize or a move
still routes its nets again.

The same session on the bank's routed database (run 023 B) moved setup only
from -39.7 to -39.6 ps (TNS -5,350 to -3,727 ps with 290 cells), since the
bank's worst path is its hazard loop, not a wire, so the bank keeps its
route stage.

Merger
------

The merger's route (run 024, ``build/m023r``) ended at 43 violations after
fourteen iterations. Its final stage on that route reads setup -79.5 ps at
SS against -9.2 ps at global route, on 156 endpoints.

The ECO stage first routed again the 133 nets named in the 43 violations.
Its detailed router assigned tracks to every net of the merger, exactly as
many wires as the full route's (165,669 vertical and 121,449 horizontal),
and its first iteration ended at 15,000 violations, against 43 before::

    [INFO DRT-0184] Done with 165669 vertical wires in 2 frboxes and 121449 horizontal wires in 9 frboxes.
    [INFO DRT-0199]   Number of violations = 15000.
    Metal Spacing    10910   2631      0    410      0     66      0     12

It was stopped after that iteration. The same happened with the double-spacing
rule taken off the 31 clock nets among the 133 (6,042 violations at 30% of the
first iteration, stopped). The top's ECO route shows the same track
assignment (104,800 vertical wires against the full route's 106,086), so
the stage's detailed route goes over the whole design; on the top, whose
route is easy, that converges to no violation in about eight iterations.

The merger therefore routes nothing again (``ROUTE_ECO_DRC_NETS = 0``) and
repairs setup by Vt swaps alone (``ROUTE_ECO_SIZING_MOVES = vt_swap``)::

    [INFO RSZ-0051] Resized 83 instances: 0 up, 0 up match, 0 down, 83 VT
    Setup WNS after sizing on the extraction (slow): 0.3 ps
    Cells added 0, changed 0, removed 0, swapped in place 83
    Nets routed again: 0
    Routing violations: 43 (the route's own)

The final stage then reads setup +0.3 ps, TNS 0, hold +3.7 ps at FF.

Of the router's 43 violations, 41 are spacings on M2 between a gated-clock
leaf net (``slot_clk_*``), which keeps the tree's double-spacing rule, and a
flop's pin. The sign-off command holds such nets to the LEF's spacing and
finds four items, all at one spot near (17, 120) um: two shorts on M2
(``_00582_`` to ``g_input[1].u_input.g_slot[1].slot_clk_12``, ``_17143_`` to
``net3908``) and two M3 spacings of ``net3913`` to VSS.

Sign-off of the merger (``build/signoff/merger-m025``), all checks::

    SIGNOFF FAIL merger ...
    PASS slack, drc, equiv, rtl, crossings, power, ir, bench, coverage, mutants, gatesim, sdc, grid, macros, placement
    OPEN routing (4 items above), lvs (the two shorts), electrical
    FAIL clocks: port_skew/func/SS/clk: 0.045303 ns (at most 0.04445), 3 of 1101 port registers over

The slack and DRC rows of the pending list go. Slew misses at 92 pins at SS
on four nets that the global route's estimate passed: three buffer nets of
62 to 75 loads (``place4251`` and ``place4369``, BUFx10; ``place4734``,
BUFx6f) and a clock gate enable of 16 loads from an AND2x2. A larger driver
changes the cell's footprint, so its nets would be routed again, which the
ECO stage cannot yet confine to them. Scan shift passes through both chains
(2,848 flops each).

Top
---

With the merger's final views, the top's hold at FF reads -10.4 ps from the
merger's configuration read data (``u_merger/cfg_rdata[3]``, 168 ps after
the merger's clock pin) to the register block. The top's tree stage had
repaired hold against the merger's global-route views. The ECO stage now
repairs hold on the estimate too (``ROUTE_ECO_HOLD_REPAIR``, top only).

The top's ECO stage ran on run 023 H's route (``build/t025d``). Of the
150 cells that the second session resized, three were among the wire
buffers that the reset cone's moves remove, and 147 were applied::

    Setup WNS on the extraction (slow): -72.1 ps
    Setup WNS after sizing on the extraction (slow): -21.3 ps
    Hold WNS after hold repair (fast, placement estimate): 10.0 ps
    Cells added 31, changed 92, removed 8, swapped in place 65
    Nets routed again: 220
    [INFO DRT-0199]   Number of violations = 2340.
    [INFO DRT-0199]   Number of violations = 0.
    Stage 8_route_eco took 1015 s

==================================  ========  ==========  ========  =====  ==========================================
Build                               Setup     TNS         Hold FF   Route  Note
==================================  ========  ==========  ========  =====  ==========================================
024 F (run 024)                     -47.4     -611.7      +1.2      0      merger's global-route views
025, final of 023 H's route         -72.1     -1,085.0    -10.0     0      merger's final views, no ECO
025 C, ECO without hold repair      -20.6     -34.3       -10.4     0      sizing on the extraction
025 D, ECO with hold repair at 10   -31.1     -95.6       +1.2      0      hold buffer on in1_data[86]
025 E, ECO with hold repair at 0    -20.6     -52.5       +1.2      0      as committed
==================================  ========  ==========  ========  =====  ==========================================

The hold repair works on the placement estimate. At the flow's 10 ps margin
(025 D) it added 13 hold buffers, one of them on ``in1_data[86]``, whose
path to the ingress head record then missed setup by 35.1 ps on the
extraction. That buffer served the input's two skid registers, which read
+9.6 and +9.7 ps on the estimate, while only three of the merger's
configuration read data bits missed (-15.1, -14.0 and -6.3 ps on the
estimate, -10.4 ps at worst on the extraction). The stage now repairs hold
at a margin of its own, 0 ps at the top (``ROUTE_ECO_HOLD_MARGIN``), which
adds three hold buffers and keeps the input path (025 E).

Sign-off of 025 D with every check (``build/signoff/release_unit-t025d``)
failed setup at -35.1 ps (``in1_data[86]``) and -16.6 ps at ``scan_out[6]``,
and passed everything else, among them DRC on the 215 windows of 1,071 that
the deck drew (186,012 markers in 18 rules that stock blocks break too) and
LVS, which traces every net to its pins and the partitions to their pins,
not inside. 025 D's DRC, LVS and electrical rows were then removed from the
pending list.

Sign-off of 025 E with every check (``build/signoff/release_unit-t025e``)::

    SIGNOFF OPEN release_unit (not signed off): 27 passed; open: slack, levels; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.008417 ns (at least 0), in1_data[87] to u_ingress.head_channel1[19]$_SDFF_PN0_/D; 9 of 10159 endpoints miss, by 0.05153 ns in all
    fail output_setup/func/SS: -0.017349 ns (at least 0), u_bank3/scan_out[0] to scan_out[6]; 2 of 307 endpoints miss, by 0.02293 ns in all

Routing, DRC, LVS, electrical, hold at SS and FF, clocks (port register
skew), IR, power, equivalence, RTL, crossings, SDC, bench, coverage, mutants
and gate-level simulation pass. Power in the workload run is 301.6 mW at TT.

The output miss is bank 3's chain output in functional mode, 534 ps after
the bank's clock pin, taken through five buffers to ``scan_out[6]``.

ECO revision
------------

The ECO top's sign-off on 025 D failed its RTL check on 115 registers of
the tracker and the register block, with 31 registers of the RTL and 37 of
the netlist left without a partner. The ECO revision reads a patched copy
of the sources (``build/eco/src``), which make rebuilds whenever a source
or patch changes, but the hand runs of this pass never asked make for it,
and the copy dated from before the register block change of commit c386aa3
and the two bench tests of run 024. ``make eco-sources`` rebuilt it (both
patches apply, with offsets). The ECO bank's synthesis from the new copy
differs from the old one only in a few buffers of ``borrow_propagate``, and
the ECO bank's equivalence against it passes
(``build/signoff/hazard_bank-eco-equiv025``). The ECO bank's full sign-off,
run again on the new copy (``build/signoff/hazard_bank-eco``), passes 28
checks, ``[frozen]`` among them, and reads setup -63.2 ps as in run 023. The
ECO top was judged again on 025 E.

Sign-off of the ECO top on 025 E (``build/signoff/release_unit-eco-t025e``),
with the rebuilt sources::

    SIGNOFF FAIL release_unit-eco (not signed off): 26 passed; failed: frozen, drc; open: slack, levels; ...
    error run: frozen.start is the final layout itself

Slack reads as the base top's. DRC passes and failed only on its pending
row, which goes. RTL now passes, and the mutant run kills survivor 100,
whose test the stale copy lacked; 93 and 102 survive as in the base.

The ``[frozen]`` check stops because the ECO top's database is the base
top's, which is the design's intent: the ECO changes only the bank's
database, and the top reads the ECO bank's views. Given a copy of that
database under the ECO top's own folder, the check stopped the same way, so
it compares content and not names. This stays open as a fault of the
command (``release_unit-eco:frozen``, reason starting ``tool:``). In its
place, the configuration names the base top's database itself as the ECO
top's, so nothing of the top can differ, and the ECO bank's own
``[frozen]`` check judges the change.

Flat checks
-----------

The flat script first stopped on the top's constraints: the core reset's
multicycle named each partition's ``rst_n`` pin, which is a hierarchical pin
and no endpoint in the flat netlist (``Warning 1551 ... 'u_bank0/rst_n' is
not a valid endpoint``), and a warning counts as a failure there. The pins
are now named only where the partition is a timing view; the flat netlist
reaches the partitions' registers through ``all_registers``.

Over the routed netlists of the four banks, the merger and the top (025 E)
with their extraction::

    flat_timing func slow setup -62.9 ps, TNS -16494.4 ps, 1006 endpoints failing, worst at scan_out[6]: FAIL
    flat_timing func slow hold 16.2 ps, TNS 0.0 ps, 0 endpoints failing: PASS
    flat_timing func fast hold -9.5 ps, TNS -270.8 ps, 94 endpoints failing, worst at u_ingress.g_skid[1].record1[87]$_DFF_P_/D: FAIL
    flat_timing shift slow setup 629.7 ps, TNS 0.0 ps, 0 endpoints failing: PASS
    flat_timing shift slow hold 21.4 ps, TNS 0.0 ps, 0 endpoints failing: PASS
    flat_timing shift fast hold -1.4 ps, TNS -1.4 ps, 1 endpoints failing, worst at u_ingress.skid_valid[0][0]$_SDFFCE_PN0P_/D: FAIL
    clock_tree slow clk insertion 456.8 to 645.2 ps, skew 188.4 ps over 23626 sinks: FAIL (limits 595.0 ps and 100.0 ps)
    clock_tree fast clk insertion 289.1 to 427.6 ps, skew 138.5 ps over 23626 sinks: FAIL

On 025 D the same script read -65.5 ps, -8.7 ps at FF on 110 endpoints and
the same clock figures. The flat hold misses at FF lie on the ingress registers. On 025 D the
worst came from ``in1_data[4]``, whose external delay counts from the mean clock
arrival over every sink of the flat netlist (312.4 ps at FF), while the
top's own timing, which passes hold, reads the partitions as views.

The project's other scripts on the same databases (top scan shift on 025 E)::

    utilization hazard_bank 52.2 % against 52 +/- 1 %: PASS
    utilization merger 56.3 % against 54 +/- 1 % (cells 4937.7 um2, macros 1123.6 um2, core 10764.4 um2): FAIL
    vt_share overall (4 x hazard_bank, 1 x merger) 6.4 % SLVT, limit 32 %: PASS
    scan shift release_unit: 12 chains, 0 failing
    scan shift merger: 2 chains, 0 failing
    scan shift hazard_bank: 2 chains, 0 failing (base and ECO revision)
    eco_count: 43 cells added or moved against at most 250: PASS
    four_state: 31 control outputs, 0 unknown after reset
    latency: at most 11 cycles over 48 uncontended records in 3 logs, limit 12

The merger's cells grew with closure (4,938 um2, where 55% of its core
leaves room for 4,797 um2 beside the macros), so its utilization misses while
its outline meets the area goal.

Not run or not judged
---------------------

- The merger's route and the top's ECO route ran by hand, outside make's
  stamps, and no level was built by one ``make signoff`` from a clean
  checkout. ``make handoff`` was not run.
- The bank was not built again; its figures are run 023's.
- The ECO stage's detailed route goes over the whole design, not only the
  touched nets (see Merger), which is why the merger cannot use it.
- The merger's slew misses and its two shorts stay, since resizing or
  routing there would route the whole merger again.
- One top trial was lost after its detailed route: the ECO script was edited
  while it ran, and the session stopped at the edited line
  (``invalid command name "b::dbNet_destroy"``).
- The hand-off views were assembled by hand from these databases with the
  copy steps of ``make handoff`` (``build/handoff``), after the top's
  abstract and timing views were written by the flow's abstract script, one
  corner per session.
