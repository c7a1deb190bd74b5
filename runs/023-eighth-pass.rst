Eighth pass: slew at the bank, the top's repairs on routed parasitics, the merger routed
========================================================================================

This pass takes the bank's slew misses and spare flop clock to their causes,
repairs the top on its global route's parasitics, gives the egress buffers
room beside their pins, fixes two top RTL structures that the run 022 sign-off
and this run's global route showed, and runs the merger's detailed route to
the end. The bank and its ECO revision ran from make. The merger and the top
ran by hand in scratch folders, with the settings of the commit named in each
row.

Bank
----

Run 022's bank missed the slew limit at 43 pins, all on one net: an INVx4
drove 44 loads over 27 um by 30 um, which design repair passed on placement
parasitics and which routed to 427 ps. Global routing now splits nets of more
than 32 loads first (``GRT_MAX_FANOUT``). That build (023 A) left two pins
over the limit, behind an AO21x1 that drove a 40 um net to 353 ps, and a
spare flop hung on a branch net of the tree read 61 ps of clock slew at TT
against 60 ps, so the clocks check failed::

    fail slew/func/TT: 61.031 ps (at most 60), spare_flop_1/CLK; 1 of 3471 pins over

In 023 B the spare flops leave the tree before it is built and each joins the
nearest leaf afterwards, and design repair runs again on the global route's
parasitics (``GRT_ROUTED_DESIGN_REPAIR``), before the design is routed again
from scratch. It found 37 slew misses and inserted 74 buffers, and the router
did not stop as in run 022 (GRT-0183), since no incremental route follows.

==================================  ========  ========  ===========  ==========  =======================================
Build (commit)                      Setup     Hold FF   Slew pins    Route       Note
==================================  ========  ========  ===========  ==========  =======================================
run 022 final (6b0620c)             -47.6     -6.9      43           0           sign-off -45.7 ps
023 A, global route (89b2fc0)       -72.2     +8.6      -            0 overflow  87 nets split by fanout
023 A, final                        -58.8     +2.5      2            0
023 B, global route (9bc79cc)       -48.4     +9.0      -            0 overflow  37 nets repaired on routed parasitics
023 B, final                        -39.7     +5.3      0            0           30 iterations
==================================  ========  ========  ===========  ==========  =======================================

Sign-off of 023 A: 25 checks pass; clocks fails on the spare flop, slack is
open at -58.8 ps (hazard loop, 530 of 8,104 endpoints) and -8.5 ps at
``rel_data[75]``, electrical at the two pins above.

Top
---

At run 022's global route the worst top path ran from
``u_tracker.read_full`` to the enables of the 82 copies of the tracker's read
gate, through one INVx4 stage of 249 ps across the tracker region. After the
tree it had read -20.8 ps on placement parasitics, and the top repaired only
slew, capacitance and hold at global route. Its long nets (the configuration
write data, which reached all five partitions over 530 um) missed the slew
limit at 119 pins after the route. The top now repairs design and setup on
the global route's parasitics too.

Trial 023 S (scratch ``build/t023s``) showed the next cause::

    -71.04 u_merger out_data[35]: 512.16 u_merger/out_data[35] (merger)
                                  145.98 output8135/Y (BUFx2_ASAP7_75t_L)
                                   84.56 out_data[35] (out)

The output buffer stood at x = 115 um, west of the merger, and the port at
x = 166.4 um. With a 3 um egress strip, less the core margin and the merger's
2 um halo, no row was left beside the pins, so all 260 egress buffers were
placed west of the merger. At 6 um all 260 stand east of it (trial 023 E),
and the global route had no overflow.

Trial 023 E then showed the register block's acknowledge path at -65.2 ps: the
address decode crossed the die to the partitions' acknowledge registers and
came back through an OA22 of 333 ps. The partition is now decoded as the
request is taken. The sign-off RTL check of run 022 had also found the top's
registers without partners: FSM extraction had encoded the crossbar's credit
counters afresh, and synthesis had merged the five configuration bus stages,
one for each partition, into one register driving all five (32 of 160
``partition_wdata`` flops were left). The top now synthesizes with
``-nofsm`` and keeps each stage.

========================================  ========  ========  ==========  ===================================================
Trial (folder, commit)                    Setup     Hold FF   Overflow    Worst path
========================================  ========  ========  ==========  ===================================================
run 022, global route (t022c, f343cf5)    -190.6    -5.2      73          ``read_full`` to the read gate copies
023 S, tree (t023s, 89b2fc0, 3 um)        -30.1     +9.8      -           ``in0_valid`` to ``accepted_records``
023 S, global route                       -71.0     -18.1     61          ``out_data[35]``, buffer west of the merger
023 E, global route (t023e, 6 um)         -65.2     -1.0      0           ``u_registers.address[8]`` to ``partition_ack``
023 F, tree (t023f, c386aa3)              -49.1     +9.7      -           ``in0_valid`` to ``accepted_records``
023 F, global route                       -50.5     -4.0      1           ``in0_data[87]`` to the ingress head registers
========================================  ========  ========  ==========  ===================================================

The remaining top paths at global route are the ingress inputs. Their
capture flops are clocked early: the external delay counts from the mean
arrival of the top's flops (561 ps), and ``u_ingress.accepted_records`` is
clocked at 421 ps. The top's own leaves after the tree of 023 F read 457 to
610 ps (median 567 ps, placement parasitics, 3,994 flops): 592 flops at 475 to
500 ps (the tracker's expected values and the register block), 249 at 600 ps
or later (the crossbar copies in the west strip).

The leaves were then balanced (trial 023 G, scratch ``build/t023g``, the
placement of 023 F): each leaf buffer whose flops, gated ones included,
arrive more than 30 ps ahead of the partitions' flops gets a buffer ahead of
it, in up to four rounds. 151 buffers went on 161 leaves, and the top's flops
read 510 to 596 ps after the tree, against 457 to 610 ps, with setup -21.8 ps
against -49.1 ps. Run 023 H carries it through.

========================================  ========  ========  ==========  ===================================================
Stage (folder, commit)                    Setup     Hold FF   Overflow    Note
========================================  ========  ========  ==========  ===================================================
023 F, detailed route (t023f, c386aa3)    -60.3     -5.1      1           no violation after 8 iterations; worst the core
                                                                          reset synchronizer to its regional copies
023 G, tree (t023g, trial script)         -21.8     +10.0     -           top flops 510 to 596 ps
023 H, tree (t023h, fb1ac47)              -21.8     +10.0     -           as 023 G
023 H, global route                       -23.4     -1.3      2
========================================  ========  ========  ==========  ===================================================

ECO on the routed bank
----------------------

``make hazard_bank_eco-count`` on bank 023 B: 43 cells added, none moved, one
removed, 101 nets routed again with no violation (PASS against 250). Setup
reads -63.2 ps against -39.7 ps for the base, into ``credit_available``
through the patch, and hold +5.3 ps at FF.

Top, run 023 H
--------------

The route of 023 H ended with no violation after eight iterations
(11,416, 2,628, 2,677, 347, 10, 4, 4, 0). The final stage read setup
-72.1 ps (TNS -1,085 ps) and hold +1.1 ps at FF. What is left in the flow
is the core reset synchronizer's second stage, in the south-west corner, to
its regional copies, through buffers along the west strip::

    -72.11 u_reset_core.u_stage2 u_reset_core_copy_bank0.copy_n$_DFF_P_
    -47.71 u_bank2 scan_out[4]
    -47.18 u_ingress.head_record1[77]$_DFF_P_ u_tracker.read_chain_in_order$_DFF_P_

Merger
------

The merger's detailed route of run 022 (its global route at -9.2 ps with no
overflow, scratch folder ``build/m022d``) was started again from that global
route on eight threads and read 31,726, 8,974, 8,257, 1,899, 787, 507, 336,
223, 162, 111, 72, 45, 43 and 43 violations after its first fourteen
iterations. The first three took about 40 minutes each, the later ones five
to twenty. It was still running at the landing, so the merger has no final
database of its own after run 020, and the top read its global-route views.

Sign-off
--------

===============  =======  ==============================================  ==========================================
Configuration    Passed   Failed or open                                  Worst figures
===============  =======  ==============================================  ==========================================
hazard_bank      26       slack                                           setup -39.7 ps (hazard loop, 287
(023 B)                                                                   endpoints), output -34.5 ps at
                                                                          ``rel_data[35]``; electrical and clocks
                                                                          pass
hazard_bank-eco  27       slack                                           setup -63.2 ps into ``credit_available``;
(023 B)                                                                   frozen, equivalence, clocks pass
release_unit     see      slack, electrical, ir                           setup -72.1 ps (reset copies), -43.7 ps
(023 H)          below                                                    at ``scan_out[4]``; slew at 4 pins, worst
                                                                          378.8 ps; VDD 2.65%; hold passes
===============  =======  ==============================================  ==========================================

In both bank runs ``electrical`` read as failed only because its pending row
named misses that no longer occur, so the rows went.

The top's run passed lock, placement, size, structure, design, equivalence,
grid, crossings, parasitics, corners, power, bench, macros, coverage,
exceptions, constrained, SDC, routing and RTL, and clocks, routing and RTL
read as failed only because their pending rows (port register skew, 2,249
route violations, 85 registers without a partner) had nothing left to
name. It was started together with the ECO top's sign-off, and the system
stopped both at its memory limit (a python3 of 34 GB, during LVS or DRC of
the 141 MB top GDS, beside the merger's route at 10 GB)::

    Out of memory: Killed process 21576 (python3) total-vm:39983616kB, anon-rss:34213372kB

So LVS, DRC, mutants, levels and the record were not read from that run.
The ECO top had passed 13 checks, routing and equivalence among them, with
slack and electrical failed as in the base (no pending rows of its own yet),
when it stopped too. Mutants and gate-level simulation of the top were run again alone
(``--only mutants,gatesim,antenna``) and passed; antenna has no rules in the
kit. The mutant run left four survivors. The one on the load condition of
``cfg_write`` is argued in the verification plan. The other three have no
better test yet and are listed here as a weakness of the bench: test mode
stuck at 0 in bank 0's reset copy (``release_unit_reset_copy.sv`` line 21,
the bench never runs in test mode), the tracker's reset copy stuck
deasserted (line 13, no bench run resets the core alone in mid-traffic and
then checks the tracker's channel state), and the owner compare of the B3
queue register inverted in ``hazard_bank_queues.sv`` line 108. The top's top-level sign-offs must run one at a time.

Not run
-------

The merger's final stage, views and sign-off, since its route was still
running at the landing (43 violations after fourteen iterations, the last two without change); the top's
LVS and DRC against the merger's final GDS; the ECO top's full sign-off; the
project's flat timing, flat clock, utilization, Vt share and the merger's and
the top's scan shift on this run's databases; ``make handoff``.
