Fourteenth pass: the partitions from make on a clean checkout
=============================================================

``make signoff`` from a clean checkout of commit 0dda393 stopped in the
bank's route stage::

    Routing violations: 3
    [ERROR FLW-0182] 3 routing violations are left
    Error: route.tcl, 35 FLW-0182
    make: *** [flow/flow.mk:115: hazard_bank-route] Error 1

None of the levels of run 028 had been built by make: the bank was run 027
I's route taken through later stages by hand, the merger run 024's route
through the ECO stage of run 026, and the top run 025 E's route. This pass
builds the bank, its ECO revision and the merger with make on a machine
with an empty build folder, on eight threads (``THREADS=8``, the
Makefile's default), mends what stopped them, and judges each with the
sign-off command. The top and the ECO revision's top were not built to
their end (see the last section).

The bank's route
----------------

Make with the route stage of commit 52b6545, whose route is that of commit
0dda393, gave the same three violations after 64 iterations (36 minutes), M4 shorts of 39 by 24 nm at the east edge of
two hazard SRAMs, where the wire ends reach 0.1 um into the edge strip that
the SRAM's M4 obstruction leaves free::

    violation type: Short
        srcs: inst:u_entries.gen_ram\[2\].u_hazard_ram.u_macro net:net3306
        bbox = (9.3010, 96.8160) - (9.3400, 96.8400) on Layer M4

``net3306`` and ``net3346`` each feed two write data pins of one SRAM
(``wdata_in[0]`` and ``wdata_in[32]``, the two entries of a word). The
count stood between 3 and 7 through the later iterations.

Every level has a routed-database ECO stage, and that stage already routes
again the nets named in the route's violations (``ROUTE_ECO_DRC_NETS``)
and stops on any violation that it leaves (FLW-403). The route stage now
leaves its violations to that stage where one follows
(``ROUTE_ECO_FOLLOWS``, set by make for every level that has the stage); a
level without it would still stop there.
The bank's ECO stage routed the SRAMs' 240 nets again, with every other net
keeping its wires, and ended with no violation::

    Nets named by the route's violations: 240
    Routing violations: 0

The bank's setup
----------------

The ECO stage's Vt swaps and the capturing register's SLVT cell left the
bank at -0.3 ps on its extraction (final stage: -0.26 ps), behind an
``OA211x2`` that has no stronger size and drove 20 fF around a hold SRAM
(230 ps for one load 24 um away)::

    229.90  950.34 v _20892_/Y (OA211x2_ASAP7_75t_SL)
     55.24 1005.58 ^ _20893_/Y (NOR2x1_ASAP7_75t_SL)

Where both swaps leave setup short, the sizing session now lets the
resizer give cells of the failing paths a stronger size, before the stage's
route only, since a new outline sends the cell's nets to the router::

    Setup WNS on the extraction (slow): -21.6 ps
    Failing endpoints' registers that take SLVT: 1
    Resized 150 instances: 2 up, 0 up match, 0 down, 148 VT
    Setup WNS after stronger sizes on the extraction (slow): 0.2 ps
    Cells added 0, changed 2, removed 0, swapped in place 264

The merger
----------

The merger's route stage took fourteen iterations and 2 h 43 min to stand
at 43 violations in runs 023 and 024, 41 of them at flop pins of gated-clock
leaves, held to the tree's double-spacing rule, which its ECO stage then
took off before routing the whole level again (run 026). Its global route
stage now takes the rule off those leaves (``CLOCK_NDR = branches``), as
the bank's and the top's take it off every clock net. The route ended with
no violation after its iterations in 36 minutes.

The ECO stage's detailed route then stopped in its first iteration on the
scan enable pins of two untouched flops whose nets kept their wires::

    [ERROR DRT-1231] Pin g_input\[2\].u_input.g_slot\[4\].slot_record\[71\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin g_input\[2\].u_input.g_slot\[3\].slot_record\[73\]$_DFF_P_/SE does not have access point

A standalone ``pin_access`` on the database saved before one of these
routes found a preferred access point on every pin, these two among them.
Two trials did not change the stop: taking the wires off the nets of
every cell within two sites of a new or changed cell and of every cell on a
new net (1,149 nets), and padding the legalized cells by one site. A second detailed route in the
same session after the stop, with the two flops' nets freed, stopped on a
third flop, and a third then ran on a broken state (464 violations after
its fourth iteration that no later iteration worked on, each in no time).
The bank's ECO of run 027 had routed once the stopping flop's nets had lost
their wires too. So a stop of this kind now names the flop in
``8_route_eco_free.txt`` and ends the stage (FLW-414), make runs the stage
again from its start, up to six times, and each flop named there has its
nets routed again::

    merger-route_eco: run 1 stopped on pin access, run again
    merger-route_eco: run 2 stopped on pin access, run again
    Cells named by earlier stops on pin access: 3, their nets added: 15
    [INFO DRT-0199]   Number of violations = 0.

The cause of the stop was not found.

The merger's hold
-----------------

The first complete ECO stage on the merger read hold at FF -0.9 ps on the
route's extraction and -1.9 ps at its final stage, where the placement
estimate, which the stage's hold repair reads, gave +10.2 ps. Sign-off
failed hold in both modes on that database::

    fail hold/func/FF: -0.001868 ns (at least 0), g_input[1].u_input.g_slot[3].slot_record[52]$_DFF_P_/QN
         to g_input[1].u_input.g_slot[5].slot_record[82]$_DFF_P_/SI; 2 of 12416 endpoints miss

Both misses are scan inputs fed from the flop before them in the chain
(the second through a hold cell of the tree stage already); at the first
the capturing flop is clocked 33 ps after the launching one at FF. The sizing session now names
every endpoint under 5 ps of hold slack at FF on the extraction that has at
least 100 ps of setup slack at SS, and the stage puts the smallest hold cell
in front of each before its route. 49 endpoints of that database read under
10 ps, all with 155 ps or more of setup slack::

    Endpoints under 5 ps of hold slack on the extraction (fast) that take a hold cell: 14 of 14
    Hold cells on the extraction: 14
    Cells added 24, changed 21, removed 0, swapped in place 172

The bank's extraction read +7.3 ps, so it took none, and make gave it the
same final database as before.

Builds
------

======================  ========================================================  ==========  ==========  =========
Build                   What ran                                                  Setup (ps)  Hold (ps)   Violations
======================  ========================================================  ==========  ==========  =========
029 B1 (52b6545)        bank, make from synthesis                                 -           -           3
029 B2 (f09d7f7)        bank, route of B1, ECO stage with stronger sizes          +0.1        +7.3        0
029 M1 (52b6545)        merger, make from synthesis, leaves without the rule      -           -           DRT-1231
029 M2 (f09d7f7)        merger, ECO stage run again on pin access stops           +0.1        -1.9        0
029 M3 (312788b)        merger, ECO stage with hold cells, three runs             +0.1        +5.0        0
029 E (312788b)         ECO revision on 029 B2, make                              +0.1        +7.3        0
======================  ========================================================  ==========  ==========  =========

Figures are the flow's own at its final stage (SS setup and FF hold on the
extraction, with the SDC read after it). The merger's global route read
-12.4 ps and -2.3 ps at FF, its route's extraction -100.6 ps (against
-79.5 ps in run 025), and Vt swaps, five SLVT registers and stronger sizes
took that to -2.6 ps before the stage's route. The ECO revision added 43
cells and removed one (limit 250), and its route of 106 nets ended with no
violation.

Sign-off
--------

Each was judged by the sign-off command with all its checks and
``--record``, which wrote its figures to ``runs/signoff.csv``.

``build/signoff/hazard_bank`` (029 B2)::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
          port_skew/func/SS/clk: 0.038594 ns (at most 0.04445)
    PASS  mutants      2 of 2 items passed      (93.3%, control 90%; survivors 25, 27, 100, 102)
    figures: setup_slack_ns=8.7e-05 hold_slack_ns=0.007318 power_mw=60.237 ir_drop_pct=0.186
    SIGNOFF PASS hazard_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Make at commit 312788b ran the bank's ECO, final, abstract and GDS stages
again, since their scripts changed, and wrote a final database and
netlist byte-identical to the judged ones (the GDS was streamed again).

``build/signoff/hazard_bank-eco`` (029 E). Its first run failed on files
that no target of ``make signoff`` made (``build/eco/src``, the patched
sources, and the ECO revision's netlist); ``handoff-eco`` now makes them::

    FAIL  design       2 of 4 items passed
          fail files: 4 named files do not exist: build/eco/src/rtl/release_pkg.sv, ...
    (after make hazard_bank_eco-synth)
    PASS  frozen       7 of 7 items passed
    PASS  slack        42 of 42 items passed
    figures: cells_added=43 cells_removed=1 cells_resized=46 cells_moved=0 nets_rerouted=103 setup_slack_ns=7.3e-05 hold_slack_ns=0.007318
    SIGNOFF PASS hazard_bank-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``build/signoff/merger`` (029 M3)::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
          port_skew/func/SS/clk: 0.042713 ns (at most 0.04445)
    PASS  mutants      2 of 2 items passed      (90%, control 95%; survivors 3, 4, 19, 108)
    figures: setup_slack_ns=0.000128 hold_slack_ns=0.004996 power_mw=45.735 ir_drop_pct=0.639
    SIGNOFF PASS merger: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks that need no top ran on these databases: scan shift
passes through both chains of the bank, of the ECO revision and of the
merger; the ECO count is 43 added, none moved, 1 removed (limit 250);
utilization reads the bank at 52.3% (passes) and the merger at 56.3%
(fails, the open row); the SLVT share reads the bank at 5.0% and the merger
at 0.8%, and the script fails for want of the top's database.

=====================================  ================  ================
Item                                   Run 028           Run 029 (make)
=====================================  ================  ================
Bank setup, worst (sign-off)           +0.5 ps           +0.09 ps
Bank hold at FF                        +2.5 ps           +7.3 ps
Bank port register skew (func, SS)     44.2 ps           38.6 ps
ECO bank setup, worst                  +0.5 ps           +0.07 ps
Merger setup, worst                    +0.4 ps (026)     +0.13 ps
Merger hold at FF                      +4.0 ps (026)     +5.0 ps
Merger port register skew              -                 42.7 ps
Bank power (TT, workload)              60.3 mW           60.2 mW
Merger power (TT, workload)            45.8 mW (026)     45.7 mW
Merger utilization                     56.4%             56.3%
=====================================  ================  ================

Run times on eight threads, from make's own lines: the bank 64 minutes from
synthesis to its views (route 36 minutes, ECO stage 14), the merger 113
(route 36 minutes, ECO stage 61 in three runs), the ECO revision 16 for its
route stage.

Not run or not closed
---------------------

- The top and the ECO revision's top: not built to their end by make, so
  ``make signoff`` from a clean checkout has still not run to its end. A
  make of the top on run 029's partitions started late in this pass and
  was in its detailed route when the pass ended. Its global route read
  -84.2 ps of setup at SS (TNS -993.4 ps), -2.0 ps of hold at FF and 3
  overflowing edges, against -23.4 ps, -1.3 ps and 2 for run 023 H; these
  are the flow's own figures and were not read further. The top's figures in ``runs/signoff.csv`` and in the README
  are those of run 028, on run 028's partitions, and no database of them
  is on this machine.
- The project's flat checks (flat timing, clock tree, the whole-design SLVT
  share) need the top, and were not run.
- The merger's utilization, 56.3% against 54% +/- 1 (open row).
- The cause of the ECO route's stops on pin access (DRT-1231).
- The layout pictures of the bank and the merger in ``runs/`` are of run
  029's final databases; the top's is of run 025 E.
