Fourth pass: every level rebuilt with the run 018 floorplan fixes
=================================================================

The databases of run 018 were not kept, so every level was
rebuilt from the committed files (RTL of 054037a) with three floorplan
changes that run 018 called for (commit ad81536):

- the bank's core grows from 147 to 152 um in height, for the 53.9% of the
  routed bank against 52% +/- 1;
- the top's 260 ingress pins are spread along the west edges of banks 1 and
  2 (every 25th track, 312 um) instead of 37 um at mid-height, with the two
  streams alternating bit by bit;
- the merger's egress pins take every eighth track (99.8 um) and the top's
  egress pins face them, since the top's egress strip overflowed too.

Synthesis to global route ran through make on seven threads a partition.
The bank and the merger were routed with the committed settings (the bank
to the end, the merger for its first iteration only). The top's stages ran
one by one outside make's stamps, on three to six threads, with partition
views written from the partitions' global-route databases; its final stage
read the views of the routed partitions.

Partitions
----------

The bank routed clean in 90 minutes on six threads::

    iteration   0       1      2      3    4   5  6  7
    violations  10,099  2,158  1,743  107  11  5  5  0

==========================  =========================  =========================
Figure                      run 018                    run 019
==========================  =========================  =========================
bank core (um)              92 x 147                   92 x 152
bank utilization (routed)   53.9%                      52.3%
bank setup, sign-off SS     -86.7 ps                   -72.7 ps
bank hold, sign-off         +4.8 ps (FF)               +8.3 ps
bank slew over 320 ps (SS)  44 pins                    45 pins
bank port register skew     56.2 ps at 45 registers    54.5 ps at 42 registers
bank static IR              0.15%                      0.14%
merger first iteration      16,965 violations          17,265 violations
merger setup, sign-off SS   -67.7 ps                   -27.2 ps (out_ready)
merger hold                 passes                     +1.4 ps
merger utilization          53.5%                      53.0%
==========================  =========================  =========================

Sign-off of both partitions (all checks, both modes, ``--record``) ended
``SIGNOFF OPEN``, every miss covered by a pending row. The bank passes 24
checks, among them routing, DRC, LVS (metal traced to pins), power
(60.1 mW) and IR, and stays open on setup, slew and port register skew. The
merger passes 21 and stays open on routing, DRC, LVS (847 shorts), setup,
port register skew (72.9 ps at SS, 107 of 841 registers) and slew. The
egress pin spread did not lower the merger's first-iteration count, so the
merger's outline remains the open question for its route.

The bank's worst path is still the hazard loop::

    u_entries.gen_ram[1] rdata_out[33] to u_entries.gen_ram[0] wmask_in[31]   -72.7 ps

Top global route
----------------

The spread pins cut the top's congestion to a third, but the middle of the
west strip still overflows, where the tracker, the crossbar and bank 2's
and bank 3's pin bands meet::

    Global route overflow before repair: 3867 edges      (run 018: 10,806)
    Global route overflow: 3895 edges                    (run 018: 11,298)

=====================  =====================  =====================
x (um)                 y (um)                 overflow (edges)
=====================  =====================  =====================
0 to 20                300 to 400             2,719 + 2,308 + 407
0 to 20                450 to 550             735 + 356
0 to 20                400 to 450             108
elsewhere                                     under 40
=====================  =====================  =====================

The egress strip, which overflowed 1,061 tracks in run 018, no longer shows.

The spread cost the ingress enables. ``in0_valid`` reaches the clock gate of
every ingress bit, and those gates now stand along the 312 um of pins::

    in0_valid to u_ingress.g_skid[0].u_skid_gate.u_icg_11/ENA    -332.1 ps (tree), -962.2 ps (global route)

A trial with the pins on every 12th track (150 um) and the valid and ready
pins in the middle of the row placed worse (-260.1 ps against -195.2 ps at
placement, TNS -192 ns against -140 ns) and was stopped at its tree stage.
The tracker's compare into its expected values stays the worst path at
placement in both (-195.2 ps), because its 768 state flops spread over
246 um of the 10 um strip. Neither floorplan closes the top: the ingress
valid must be registered before it fans out, or the pins kept within reach
of the gates.

Top detailed route and final
----------------------------

One detailed-route iteration (iteration 0) took 23 minutes on six threads
and left 14,675 violations (run 018: 20,383). The final stage read
-967.2 ps of setup (TNS -513 ns) and -157.0 ps of hold at FF. The top's
GDS was merged with the partitions' GDS of this run.

Clock insertion
---------------

The tree stage balanced the five partition pins to within 13 ps (316.0 to
328.8 ps) and held the top's flops to the partitions' flops (median 621.8
against 630.7 ps), so every level sits above the 595 ps limit by design.
The bank's own tree is the larger part. At global route the bank's free
flops arrive 233 to 240 ps after its clock pin at five buffer levels, while
the gated ones, behind a clock gate and two more buffer levels, arrive 320
to 346 ps after it::

    233.1  u_queues.last[57]                       BUFx12 x 5
    344.3  u_input_buffer.gen_entry[5].stored[30]  BUFx12 x 5, ICGx3, BUFx12 x 2

Sign-off and the project's scripts
----------------------------------

Sign-off judged both partitions first and then the top (both modes, every
check, ``--record``), each in about 20 minutes for a partition and
49 minutes for the top, whose DRC ran on 225 of the die's 1,122 windows::

    SIGNOFF OPEN hazard_bank (not signed off): 24 passed; open: slack, clocks, electrical
    SIGNOFF OPEN merger (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks, electrical
    SIGNOFF FAIL release_unit (not signed off): 19 passed; failed: record; open: routing,
      power, ir, drc, lvs, parasitics, slack, clocks, electrical, levels

The top failed only on its pending row for the record, which had nothing
left to fail once the run wrote its figures, and the row was removed. Its
passing checks are lock, placement, size, structure, design, equivalence,
crossings, corners, grid, constraints, bench, exceptions, SDC, macros,
gate-level simulation, coverage, RTL, mutants and goals.

=========================  ==========================================================
Top check                  run 019
=========================  ==========================================================
setup (SS)                 -853.0 ps, in0_valid to the ingress clock gates, 1,709 of
                           7,775 endpoints
hold                       -111.0 ps at SS (in1_data[87] to the ingress register),
                           -157.0 ps overall (u_bank2 cfg_ack to u_registers)
recovery (SS)              -396.7 ps, rst_n to the core reset synchronizer
port register skew (SS)    139.0 ps at 431 of 823 port registers
slew (SS)                  265 pins over 320 ps, worst 959 ps
routing and LVS            router rules on M2 to M6 and V2 to V6, 472 shorts
DRC (sampled windows)      M4.S.2 214, M4.AUX.3 122, M5.S.2 98, M4.S.1 72 and more
power (TT, workload)       299.1 mW with the partitions' own runs
=========================  ==========================================================

The top's power and IR runs stopped on the names of its input port buffers,
which the power grid stage gave the port's bit in brackets
(``port_buffer_in1_data[104]``, net ``port_buffer_in1_data[104]130``), and
its parasitics missed 592 nets for the same reason::

    error run: the parasitics do not fit the layout (net port_buffer_in1_data\[104\]130 not found)

The power grid stage now names them without brackets, and the final stage
renames those of older databases (``port_buffer_in1_data_104_130``, commit
cdf1ba0). Run 019 B reran the top's final stage with that change on the same
routed database (setup, hold and GDS unchanged) and sign-off's parasitics,
power, IR, slack, electrical and clock checks on it: parasitics and power
now pass, and the others give the figures above.

The IR check then read a drop far beyond the flow's own estimate::

    fail drop/VDD: 64.88 % (at most 2), 454 mV at u_merger (139.248, 325.752)
    fail drop/VSS: 60.683 % (at most 2), 425 mV at u_merger (139.056, 325.745)

Its voltage file holds one node for each partition, at the centre of one of
its supply straps (banks 0.32 to 0.50 V, the merger 0.25 V on a 0.7 V
supply), so each partition's whole current enters there and runs along one
M5 strap. The flow's own analysis met the same limit at the grid stage and
cuts the straps into 10 um pieces, and read 0.46% on VDD and 0.53% on VSS.
The partition abstracts now write their straps as such pieces (commit
3a0bb1c). Sign-off compares the top's database with the LEF that it was
built with, and a merger LEF with pieces written after the run failed that
comparison (run 019 C), so the change waits for the top's next floorplan.

The IR check was also fed at the top's own supply pins, which stand at both
ends of each M9 strap, 650 um apart, and not at the bumps. Its sources are
now the bump map of the grid stage, one point on each M9 strap under a bump's
pad (``scripts/bump_sources.tcl``, which writes
``signoff/release_unit-bumps.toml``). Runs 019 D to F are sign-off's IR check
alone on the routed top of 019 B; D and F read a trial copy of its database
in which the partition masters' straps were cut into pieces, as the flow's
analysis does, and the database was restored after each:

=====  ===================  ===========  ============  ==============================
Run    Feed                 Strap cuts   Drop VDD/VSS  Worst node
=====  ===================  ===========  ============  ==============================
019 B  top's pins (ends)    none         64.9 / 60.7%  u_merger, one strap centre
019 D  top's pins (ends)    10 um        26.3 / 24.2%  u_merger, one piece centre
019 E  bumps                none         11.5 / 12.0%  u_merger, one strap centre
019 F  bumps                10 um        2.66 / 3.24%  top cells in the west strip
                                                       beside bank 1 (7.6, 213.6)
=====  ===================  ===========  ============  ==============================

With both, the partitions read 0.689 to 0.691 V and the top's west strip is
the worst, above the top's 2% share. Its cells are fed by rails and M5 straps
inside the 10 um strip, and the nearest bump column stands 24 um east of it.
The top's IR figure stays open until the top is built with the new
abstracts and its west strip gets a denser feed.

The project's scripts on the routed databases of this run:

=====================  ====================================================  =======
Script                 Result                                                Verdict
=====================  ====================================================  =======
flat timing            func setup -1,397.4 ps at SS (u_bank3 input           FAIL
                       buffer), hold -200.0 ps at SS and -188.9 ps at FF
                       (u_ingress.g_skid[1].record1[87]); shift setup
                       +625.5 ps, hold -182.5 ps at SS and -165.1 ps at FF
flat clock tree        clk 502.4 to 981.1 ps at SS, skew 478.7 ps; 304.5     FAIL
                       to 706.8 ps at FF, skew 402.3 ps
utilization            bank 52.3% against 52% +/- 1, merger 53.0% against    PASS
                       54% +/- 1
SLVT share             9.4%, 0.2%, 8.2% a level, 7.1% overall                PASS
scan shift             bank, merger and flat unit, every chain               PASS
four-state reset       31 control outputs, none unknown                      PASS
latency                11 cycles on 48 uncontended records                   PASS
=====================  ====================================================  =======

The flat clock's latest sink at SS is the top's ingress register
(``u_ingress.g_skid[1].record1[126]``) and its earliest a flop of bank 0.

Bank clock gates
----------------

The bank's tree stage logged 621 warnings of this kind while it removed the
buffers below its clock gates::

    [WARNING STA-0349] instance 'clkbuf_1_1__f_u_input_buffer.gen_entry\\[7\\].u_clock_gate.gated_clk_16' not found.
    [INFO RSZ-0026] Removed 240 buffers.
    Gated groups: 861 buffers and 65 dummy loads removed

``remove_buffers`` read the bracketed names of gates in generate loops as
patterns, so 621 buffers stayed and their flops were clocked two buffer
levels late. The tree stage now gives each buffer a plain name first and
stops if one is left (commit de14c48). On the placed bank of this run, the
tree stage alone (not routed):

==========================  =============  =============
Figure (SS, at the tree)    run 019        with de14c48
==========================  =============  =============
buffers removed             240 of 861     861 of 861
latest flop after clk pin   346.1 ps       312.5 ps
spread of the bank's flops  113.0 ps       79.4 ps
cell area with macros       7,260 um2      7,094 um2
setup / hold (FF)           -64.3 / +10.0  -64.3 / +9.8
==========================  =============  =============

That bank went on through global route and detailed route in a scratch
folder, on six threads beside the sign-off runs. Global route had no
overflow, setup -85.0 ps and hold +10.1 ps at FF, at 51% (7,125 um2 with
the macros). Its detailed route had not ended after 2 h 10 min, with 25
violations left in its stubborn-tile iterations::

    iteration   0       1      2      3    4   5   6   7
    violations  12,987  3,010  2,656  263  70  26  25  25

so this pass keeps the bank of run 019, and the tree stage's fix is
carried through routing in the next pass.

Not done in this pass: an RTL register for the ingress valid ahead of its
clock gates, a tree whose insertion fits 595 ps (the partitions' flops sit
at about 630 ps by balance), the merger's outline, and the top's IR on
abstracts with pin pieces.
