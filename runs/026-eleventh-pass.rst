Eleventh pass: the merger's route relieved of its leaf spacing rule
===================================================================

This pass takes the merger's routed-database ECO stage (``route_eco``) from
run 024's route to a route with no violation, splits its resistive nets,
sizes the leaf buffers of its earliest port registers, and gives the ECO
revision's top a database of its own, so that its ``[frozen]`` check can
run. The merger ran by hand in a scratch folder (``build/m026e``) with the
scripts and settings of commit e9ec4bb (026 A) and then 3e3d839 (026 B),
from run 024's route
(``build/m023r/8_route.odb``), on twelve threads. The bank and the top keep
their databases of runs 023 and 025 E.

Confined route, tried and dropped
---------------------------------

Run 025 found that the ECO stage's detailed router assigns tracks to every
net of the level. The database keeps every net's guides from the route
stage (32,767 nets with guides on load), and the router routes every net
that has guides. A probe (``build/m026p``) cleared the guides of every net
but four (the two shorts and a spacing of run 024's route), so that the
router would keep the others' wires::

    Nets with guides after the incremental global route: 32767, cleared on 32763
    [INFO DRT-0184] Done with 96 vertical wires in 2 frboxes and 68 horizontal wires in 9 frboxes.
    [INFO DRT-0199]   Number of violations = 14012.
    Metal Spacing    11429   2465      0     24      0      1      0

Its first iteration took 29 minutes on eight threads, and at a fifth of the
second none of the 14,012 had gone. Most are M1 spacings, which no route of
the level had shown before, so the router seems to read the kept wires
without the pin access that it would give them, and not to route nets
without guides; this was not examined further. The probe was stopped, and
the stage routes the whole level.

The leaf spacing rule
---------------------

41 of the 43 violations of run 024's route were spacings of gated-clock
leaf nets at flop pins, held by the router to the clock tree's
double-spacing rule. The merger's settings keep that rule on every clock
net (``CLOCK_NDR`` unset), where the top uses none. The ECO stage now takes
the rule off the leaf nets where the level asks (``ROUTE_ECO_CLOCK_NDR =
branches``, the same test as the global route stage's), so 703 leaf nets
lose it. The whole merger then routed to no violation in seven iterations
and 8 minutes (026 A; 026 B alike, 5,398 after its first iteration),
against 2 h 43 min and 43 violations with the rule::

    Clock leaf nets that lose the double-spacing rule: 703
    Nets routed again: 867
    [INFO DRT-0184] Done with 165762 vertical wires in 2 frboxes and 121552 horizontal wires in 9 frboxes.
    [INFO DRT-0199]   Number of violations = 5420.     (first iteration)
    [INFO DRT-0199]   Number of violations = 175.
    [INFO DRT-0199]   Number of violations = 80.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    Routing violations: 0

The leaf nets are short, and their wires now keep the LEF's spacing, which
is what sign-off holds them to.

Slew: split nets
----------------

Run 025 left slew over 320 ps at 92 pins on four nets. On the route's
extraction a stronger driver does not mend the three buffer nets, whose far
pins are behind long resistive wires (``build/lead/merger_slew_probe.tcl``
on run 025's final database)::

    place4251 BUFx10 worst slew 393.4   BUFx12f 390.0   BUFx16f 385.9   BUFx24 383.4
    place4734 BUFx6f worst slew 366.3   BUFx12f 354.2   BUFx16f 350.7   BUFx24 348.6
    place4369 BUFx10 worst slew 349.7   BUFx12f 346.2   BUFx16f 342.0   BUFx24 339.4
    _52541_   AND2x2 worst slew 338.0   AND2x6  228.0

The second session now names every net that still reads over 90% of the
limit after its drivers were upsized, and the stage cuts its loads in two
along the longer side of their box, each half behind a new BUFx12f at its
centre (one buffer halfway for a net of one load)::

    Extracted slew over 80% of the limit at 28 drivers, 10 kept (...)
    Nets over 90% of the slew limit at the stronger size: 8 (net4251 net4734 net4369 net4646 _06013_ net4355 net4666 net4290)
    Nets split on the extraction: 8
    Cells added 15, changed 21, removed 0, swapped in place 68

The buffer insertion needed the parasitics estimated after the resizes
(``EST-0104 inconsistent parasitics state``) and names of its own (without
them the program stopped with signal 11 in ``makeNewInstName``).

Port register skew: leaf buffers
--------------------------------

Three merger port registers arrived 45.3 ps before the mean of the port
registers (limit 44.45 ps), on a leaf that also feeds clock gates and is
early for their sake. Every leaf that clocks a port register more than a
target before the mean now takes the strongest smaller buffer that brings
it within the target, with the slew at its pins within 60 ps at SS (the
clock limit is 60 ps at TT).

The first version walked the netlist from the data ports to the first
registers and counted 1,346 port registers, whose mean stood 7 ps from
sign-off's, and sized three leaves. Its route then moved the leaf wires, and
sign-off found another register over (44.5 ps at
``u_egress.g_head[0].head_copy``, ``build/signoff/merger-m026a``). The stage
now takes the ends and starts of timed paths at the data ports in the func
mode, clock gates aside, which gives 1,099 registers against sign-off's
1,101 and reads within 1.5 ps of sign-off, and it sizes the leaves again on
its own route. With a target of 41 ps::

    Port registers: 1099, mean clock arrival (slow) 235.7 ps, 5 leaf buffers clock some earlier than 194.7 ps
    Leaf clkbuf_leaf_63_clk: BUFx8_ASAP7_75t_L, earliest port register 37.0 ps before the mean, slew 52.9 ps
    Leaf clkbuf_leaf_40_clk: BUFx8_ASAP7_75t_L, earliest port register 39.2 ps before the mean, slew 50.2 ps
    Leaf clkbuf_leaf_39_clk: BUFx8_ASAP7_75t_L, earliest port register 38.5 ps before the mean, slew 55.2 ps
    Leaf clkbuf_leaf_76_clk: BUFx8_ASAP7_75t_L, earliest port register 36.9 ps before the mean, slew 54.6 ps
    Leaf clkbuf_leaf_28_clk: BUFx8_ASAP7_75t_L, earliest port register 35.6 ps before the mean, slew 56.5 ps
    ...                                   (after the stage's route)
    Leaf clkbuf_leaf_62_clk: BUFx8_ASAP7_75t_L, earliest port register 37.1 ps before the mean, slew 48.2 ps
    Leaf buffers sized again on the new route's extraction: 1
    Nets routed again: 2

The path search frees the paths of the one before it, so each search's
paths are read first (signal 11 in ``Path::vertex`` otherwise).

Sizing on the new route
-----------------------

A route of the whole level changes the extraction that the sizing was done
on: the first version of the stage read -12.2 ps at the final stage, and
sign-off read -6.6 ps at two endpoints (``build/signoff/merger-m026a-slack``,
from ``head_valid`` on a late leaf to a clock gate enable). Where the level
asks (``ROUTE_ECO_RESIZE_AFTER_ROUTE = 1``), the stage extracts its own
route in the second session again, sizes the leaves of early port registers
and routes their nets again, and then applies Vt swaps only, which keep
every wire. The second route in the same session is incremental: it routed
the 2 nets of the resized leaf, with 73 violations after its first
iteration and none after its third, in a minute::

    Routing violations: 0                              (whole level)
    Setup WNS on the extraction (slow): -7.9 ps
    Leaf buffers sized again on the new route's extraction: 1
    Nets routed again: 2
    Routing violations: 0                              (the leaf's nets)
    Setup WNS after sizing on the extraction (slow): 0.6 ps
    Setup WNS (slow): 0.6 ps                           (final stage)
    Hold WNS (fast): 4.0 ps
    Design area 6066 um^2 56% utilization.

The whole stage, from run 024's route to the final stage's figures, took
21 minutes on twelve threads: 15 cells added, 23 changed (18 drivers and 5
leaf buffers), 87 Vt swaps, 869 nets routed again and then 2.

Sign-off of the merger
----------------------

``build/signoff/merger-m026`` (with ``--record``), and again in the
merger's own folder ``build/signoff/merger``, where the top's levels check
looks for it (29 passed), with the pending rows of the merger's routing,
LVS, electrical and clocks removed, since nothing fails under them::

    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    figures: ... power_mw=45.776 period_ns=0.889 setup_slack_ns=0.000624 hold_slack_ns=0.004014 ...
    SIGNOFF PASS merger: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against run 025: routing 4 items and LVS 2 shorts -> pass, slew over the
limit at 92 pins -> pass, port register skew 45.3 ps -> within 44.45 ps,
setup +0.3 -> +0.6 ps, hold +3.7 -> +4.0 ps at FF. Utilization, which the
project's script judges, is 56.4% against 54% +/- 1 (cells 4,942 um2,
macros 1,124 um2, core 10,764 um2), at an outline that meets the area goal.
Scan shift passes through both chains (2,848 flops each), and the SLVT
share is 0.7%.

Top of the ECO revision
-----------------------

The ECO revision's ``[frozen]`` check stopped with "frozen.start is the
final layout itself", because its configuration named the base top's
database as both its start and its layout. The ECO top now has a database
of its own, the base top's DEF read with the ECO bank's abstract in all
four places (``eco/top_database.tcl``, ``make release_unit_eco-odb``). The
check then compares it with the base top's database::

    PASS  frozen       7 of 7 items passed, 107 s

so its ``tool:`` row goes.

Top and ECO top judged again
----------------------------

Both read the merger's views and GDS of this pass; their GDS were streamed
again with it, the ECO top's database read again with its abstract, and
the top's timing views written again::

    release_unit      SIGNOFF OPEN (not signed off): 27 passed; open: slack, levels
                      setup -8.4 ps (in1_data[87] to u_ingress.head_channel1[19], 9 endpoints),
                      output -17.3 ps (u_bank3/scan_out[0] to scan_out[6]); DRC on 215 of 1,071 windows and LVS pass
    release_unit-eco  SIGNOFF OPEN (not signed off): 28 passed; open: slack, levels; frozen 7 of 7
    levels (again, build/signoff/release_unit-t026-levels): 1 of 2 items passed
        fail hazard_bank: build/signoff/hazard_bank/report.json says FAIL

Top: a repeater on long wires, tried and dropped
------------------------------------------------

The top's worst path in func runs from bank 3's chain output to
``scan_out[6]`` through five repeaters, of which one wire took 93.6 ps with
its next buffer. A trial version of the ECO stage (not kept) named every
net on a failing path whose wire took over 40 ps on the extraction and put
one buffer halfway to its loads, and also swapped Vt on its own route.
On run 023 H's routed top (``build/t026t``, twelve threads) it found one
net (``net8437``, 53.1 ps of wire); the new buffer and the buffer after it
took 98.8 ps where the wire and that buffer had taken 93.6 ps, and the
final stage read -24.9 ps against -20.6 ps for run 025 E. The wire is not
resistive enough for a repeater to pay, so the trial was dropped and the
top keeps run 025 E. The path's cause stays at the bank: its last chain
flop is not beside its ``scan_out`` pin (534 ps after the bank's clock pin).

Not done
--------

- The merger's own global route stage still keeps the double-spacing rule
  on its leaves (``CLOCK_NDR`` unset), so that the committed settings
  describe how this database was made: run 024's route with the rule, then
  this stage without it. A merger built again from synthesis would route
  faster with ``CLOCK_NDR = branches`` at the global route; that was not
  run.
- The top and the bank were not run again. The top reads the merger's new
  views and GDS in its sign-off of this pass (``build/signoff/release_unit-t026``),
  and its timing views were written again on them; its slack stays at
  -8.4 ps (``in1_data[87]``) and -17.3 ps (``scan_out[6]``).
- The flat checks were run again on the merger of 026 B: func setup -60.9 ps
  at SS (1,006 endpoints), func hold -10.7 ps at FF (125 ingress
  registers), shift hold -1.4 ps; clock insertion 456.8 to 645.2 ps at SS
  (skew 188.4 ps), 289.1 to 427.6 ps at FF (138.5 ps).
