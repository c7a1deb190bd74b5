Thirteenth pass: port budgets against the extracted tree, the bank's valids, the ECO's Vt pass
===============================================================================================

This pass takes the last timing misses of the bank, its ECO revision and
the top of run 027 to their causes. Run 027's sign-off listed them as:

=====================  ===========  ====================================================
Level                  Worst        Where
=====================  ===========  ====================================================
Bank                   -10.4 ps     ``in0_valid`` to the input buffer entries (158)
Bank                   45.6 ps      port register skew at ``write_pointer[3]`` (44.45)
Bank, ECO revision     -38.8 ps     ``lookup_queue_b2`` through the patch (217)
Top                    -8.4 ps      ``in1_data[87]`` to ``head_channel1`` (9)
=====================  ===========  ====================================================

Causes and fixes
----------------

Port budgets against the wrong mean. Every SDC times its ports from the
mean clock arrival, which ``at_mean_arrival`` takes when the SDC is read.
The flow read the SDC before the route's extraction, so the routed-database
ECO stage and the final stage counted the ports from a mean without wires.
On run 027's bank the same database read::

    before spef: slow WNS 55.9
    spef, sdc read before: slow WNS 0.0
    spef, sdc read again: slow WNS -10.4 TNS -625.5      (sign-off: -10.4, -626)

Both stages now read the SDC again after the parasitics, and the ECO stage
once more after its clock changes, before it repairs setup.

The bank's valids. ``in0_valid`` and ``in1_valid`` select the stream for
every bit of eight input buffer entries, about 2,000 loads, and no flop
stands at their pins. On the right mean the worst path was 297 ps from the
pin through nine buffer levels, and Vt swaps alone took it from -24.5 ps to
-8.8 ps (028 A). The top's sign-off of run 027 showed the crossbar's valid
registers reaching the bank pins with 274 to 396 ps to spare, against the
bank's own Liberty view. The valids now take 55% of the period outside
(489 ps) and the bank keeps 400 ps. The plan, the bank's SDC and both bank
sign-off configurations carry the new budget, and the flat check below
confirms it.

Port register skew. The write pointer's bit 3 sat on a free leaf of eleven
counter flops and a load cell, 12 ps ahead of every other port register,
while 1,152 of the 1,210 port registers sit behind clock gates (1,024 input
buffer entries and 128 release registers). Where a port register lies further from the mean than 90% of
the 5% limit, the ECO stage now gives each clock gate of a late port
register the SLVT cell of its own size, which keeps its outline and pins::

    Port registers: 1210, furthest from the mean (slow) 44.1 ps, bound 40.0 ps
    Port register gates that take SLVT: 105, furthest from the mean (slow) 41.2 ps

The first version of the rule counted the APB registers and the partitions
at the top, found one 354 ps from the mean and swapped 125 of the top's
gates (discarded, 028 T1). The list now holds only standard-cell registers
of ``clk``, 821 at the top, within 30.9 ps.

Hold cells. In 028 A the setup swaps turned two ``HB4xp67`` hold cells into
``BUFx4`` cells, whose pins differ, so four nets were routed again, and the
router stopped once more on the flop that stops every incremental route of
this bank::

    [ERROR DRT-1231] Pin u_queues.draining_stored\[7\]$_SDFFE_PN0P_/SE does not have access point

Hold cells now keep their masters in that repair.

The ECO's patch. The patch cells came at their synthesized sizes and Vt,
and the ECO stage swapped nothing after its route. It now takes the route's
extraction in a session of its own, as the bank's ECO stage does, and
swaps Vt only, so no net is routed again. Where setup still failed after
the drivers' swaps, the register at each failing endpoint takes SLVT for
its shorter setup time (about 4 ps at SS for SDFHx1)::

    Setup WNS on the extraction (slow): -38.8 ps
    Setup WNS after sizing on the extraction (slow): -2.6 ps      (first run, drivers only)
    Failing endpoints' registers that take SLVT: 2
    Setup WNS after sizing on the extraction (slow): 0.5 ps
    Vt swaps on the ECO's extraction: 48

The top. Its ECO stage had sized on the old mean too. The top now swaps Vt
on the extraction of its own route as the merger does
(``ROUTE_ECO_RESIZE_AFTER_ROUTE``). For this run that pass ran by hand on
run 025 E's routed top, with the bank views of this run::

    Setup WNS on the extraction (slow): -10.7 ps
    Port registers: 821, furthest from the mean (slow) 30.9 ps, bound 40.0 ps
    Setup WNS after sizing on the extraction (slow): 1.2 ps
    Cells sized on the extraction: 19

The path through ``in1_data[87]`` ran through an INVx1 and an AND3x1 of 115
and 95 ps on long wires, both SLVT now.

Builds
------

===========================  ==================================================  =========  ============
Build                        What ran                                            Final      Note
===========================  ==================================================  =========  ============
028 A                        027 I's route, ECO stage with the SDC read again    -8.8       DRT-1231
028 M                        make from the floorplan with the 55% budget         -          7 shorts
028 R                        027 I's route, ECO and final stages of this run     +0.5       bank
028 E                        ECO on 028 R, by hand as eco/database.mk runs it    +0.5       ECO bank
028 T                        025 E's routed top, Vt pass by hand, final, GDS     +1.2       top
===========================  ==================================================  =========  ============

Figures are the flow's own at SS on the extraction. 028 M rebuilt the bank
from its floorplan, since the budget is in the SDC. Its global route read
-26.5 ps (``pending_queue_drain_n[2]`` to ``stage1_record[127]``) and its
detailed route held 7 to 8 M4 shorts from the ninth iteration to the 32nd,
so it was stopped. The bank of this run is therefore 027 I's routed
database (make at 99b2839, routed clean) taken through this run's ECO and
final stages by hand (028 R), and a make from a clean checkout would route
the bank again. The shorts were not located, since the route was stopped
before its report.

Sign-off
--------

Each level was judged by the sign-off command with all its checks and
``--record``, one top at a time.

``build/signoff/hazard_bank`` (028 R)::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
          port_skew/func/SS/clk: 0.04423 ns (at most 0.04445), u_input_buffer.write_pointer[3]$_SDFF_PN0_/CLK at 0.156, mean 0.2003
    figures: ... power_mw=60.253 setup_slack_ns=0.000505 hold_slack_ns=0.002474 ...
    SIGNOFF PASS hazard_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run of it failed only on the pending rows of the two items that now
pass, which then went.

``build/signoff/hazard_bank-eco`` (028 E)::

    PASS  frozen       7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    figures: cells_added=43 cells_removed=1 cells_resized=40 cells_moved=0 nets_rerouted=104 ... setup_slack_ns=0.000513 hold_slack_ns=0.002571
    SIGNOFF PASS hazard_bank-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``build/signoff/release_unit`` (028 T)::

    PASS  slack        36 of 36 items passed
          setup/func/SS: 0.00119 ns, u_registers.partition_select[0]$_DFFE_PP_/QN to u_registers.partition_data[1]$_DFF_P_/D
    PASS  clocks       16 of 16 items passed
          port_skew/func/SS/clk: 0.043027 ns (at most 0.04445), 822 port registers
    PASS  ir           drop/VSS 1.0914 % (at most 2)
    OPEN  levels       hazard_bank: no run of its own has judged this GDS
    SIGNOFF OPEN release_unit (not signed off): 28 passed; open: levels

This run started while the bank's own run stood with an empty folder, so
its levels check found no report of the bank. The levels check alone, run
afterwards (``build/signoff/release_unit-028-levels-a``), passes both
partitions. The same run recorded the top's power as 61.5 mW, since the
power check counts each bank with its own run's figure and found none; with
the banks' reports in place the power reads 302.5 mW, as in the ECO top's
run, and was recorded again (``--only power --record``). Its IR figure of
1.09% rests on the same 61.5 mW. At the full power the ECO top, on the same
grid, reads 1.95%. The repeated release run below passed its IR check at
the full power, and its figure was not copied into this record.

``build/signoff/release_unit-eco``::

    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  levels       2 of 2 items passed
          hazard_bank: build/signoff/hazard_bank-eco/report.json says PASS
    PASS  ir           drop 1.9476 % (at most 2)
    SIGNOFF PASS release_unit-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Release runs (``--release``, each in a folder of its own)::

    SIGNOFF PASS hazard_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS merger: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hazard_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL release_unit (not signed off): 29 passed; failed: record
          fail power_mw: 302.47, recorded as 61.458 (within 1.23)

The power was then recorded again, and the top's release run was repeated
on commit 5c7d54f, which adds the tests for the mutant survivors. Mutant
104 is caught there, and 93 and 102 survive as the verification plan
argues::

    SIGNOFF PASS release_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ECO top's release run passed::

    SIGNOFF PASS release_unit-eco: 31 passed; not applicable: antenna, rebuilt, faults

=====================================  ================  ================
Item                                   Run 027           Run 028
=====================================  ================  ================
Bank setup, worst                      -10.4 ps          +0.5 ps
Bank port register skew                45.6 ps (fails)   44.2 ps
Bank hold at FF                        +2.5 ps           +2.5 ps
ECO bank setup, worst                  -38.8 ps          +0.5 ps
ECO bank hold at FF                    +2.6 ps           +2.6 ps
Top setup, worst                       -8.4 ps           +1.2 ps
Top hold at FF                         +1.2 ps           +1.2 ps
Bank SLVT share                        3.9%              4.4%
Bank power (TT, workload)              60.2 mW           60.3 mW
=====================================  ================  ================

Project checks on these databases (the Makefile's project scripts, run one
by one, figures in the README): flat setup passes at SS (+0.4 ps) and fails hold at FF
(-19.9 ps, 214 endpoints at the ingress registers); through the bank valids
the flat setup slack is 221.0 to 388.5 ps, which confirms the 55% budget.
The flat clock reads as in run 027 (443.8 to 633.2 ps, skew 189.4 ps), with
each bank's gated flops about 3 ps earlier at the median. Utilization,
SLVT share, four-state reset, latency and scan shift through every chain
pass, and the merger's utilization fails as before. The first scan shift of
the bank and the top failed on chain order, because a make started for the
ECO revision ran the bank's stages from the floorplan into the bank's
folder and wrote a new chain report there before it was stopped. The
report of 027 I and that build's stage databases were put back from the
copy of 028 R, and both pass. The merger was not judged again in this run,
since neither its layout nor the RTL and bench changed (SIGNOFF PASS, run
026, judged again in run 027).


Not run or not closed
---------------------

- A make from a clean checkout: the bank is 027 I's route with this run's
  later stages, and the top is run 025 E's with this run's Vt pass, both by
  hand.
- 028 M's detailed route (7 shorts), whose cause was not read.
- The flat clock and the flat hold, which this pass did not change.
