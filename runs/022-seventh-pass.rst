Seventh pass: hazard loop reads, clock gates in place, merger tree, ECO placement
==================================================================================

This pass follows the next steps that run 021 named: the bank's 64-way queue
reads leave the hazard loop, the clock trees lose the gate moves that loaded
their upper nets, the merger is placed and routed on its run 021 placement
with that tree, the top is rebuilt on the new views, and the ECO's patch gates
are placed beside the cells they connect. The partition stages ran from make
unless this record says otherwise. The merger and the top ran by hand in
scratch folders, with the settings of the commit named in each row.

RTL changes
-----------

========================================  ========================================  ========================================
Report                                    Cause                                     Change
========================================  ========================================  ========================================
bank -100.6 ps (run 021 final),           the B2 candidate state came from a        B1 reads its lookup queue's state with
``lookup_queue_b2`` through the 64-way    64-way read behind a registered queue     the owner match and registers it; B2
queue read to the hazard SRAM data        index                                     takes the B3 register when the previous
                                                                                    item updated that queue
bank -57.8 ps (run 021 final),            the forwarded entry's queue index went    the forwarded queue is always the one
``forward_entry`` through the same read   through the same read                     that the previous item selected or
                                                                                    allocated, whose state B3 holds; an
                                                                                    assertion compares it with a full read
bank -49.2 and -57.3 ps after the tree    the refusal behind the reservation is     three sums formed early and a select in
(run 022), SRAM read to                   late too, and synthesis folded the        a kept module of its own
``credit_available``                      select into one adder                     (``hazard_bank_credit_select``)
========================================  ========================================  ========================================

The bench passes on every level after each change (1.998 records a cycle,
latency 11), and the ECO patches still apply. With the forwarded state taken
from the lookup register instead of B3, three bench runs stopped on the new
assertion, so the check is seen to fail on a wrong design.

Clock gates stay in place
-------------------------

One round of gate moves (run 021) hung the moved gates on upper nets of the
tree. Read on run 021's databases with the merger's and the top's settings:

========================  ==================================================  ==================================
Level                     With one round of moves (run 021)                   Without moves (run 022)
========================  ==================================================  ==================================
merger, after the tree    ``clkbuf_3_2_0_clk`` drives 129 loads at 248 ps     free flops 199 ps median, gated
                          of slew, flops at 204 to 545 ps                     216 to 259 ps
top, after the tree       flops at 800 to 1,600 ps behind a net of 76 loads   flops at 517 to 682 ps (M7 clock
                                                                              wire estimate), partition pins
                                                                              294 to 314 ps
========================  ==================================================  ==================================

Every level now keeps its gates where the tree builder put them
(``GATE_BALANCE_ROUNDS = 0`` in ``flow/common.mk``).

At the top we also tried a tree of its own for each group of the top's
clock sinks, split by location, each group fed by a repeater chain from the
port and delayed to the partitions' flops. With 16 groups the top's flops
read 523 to 718 ps against 517 to 682 ps for the single tree, because the
spread lies inside each group (gated against free flops), and the
21 chains loaded the port. The grouping was not kept.

Global route repair
-------------------

Design repair on global-route parasitics put a wire buffer on a hold SRAM of
the bank, and the incremental router stopped on that net::

    [ERROR GRT-0183] Net net7265: heap underflow during 3D maze routing.

A retry on a fresh global route then stopped on ``GRT-0172 Invalid index for
position (121, 27)``. Design repair at this stage now runs on placement
parasitics and is legalized before global routing, and timing and hold repair
follow on the routed parasitics. The first bank built that way failed
sign-off's slew check at 96 pins: one net of 55 loads
routed to 414 ps against 320 ps. The stage now keeps a slew margin of 40%
(``GRT_REPAIR_SLEW_MARGIN``).

Merger
------

==========================================  ==========  ========  ===========  ================================
Trial (commit of its settings)              Stage       Setup     Hold FF      Route
==========================================  ==========  ========  ===========  ================================
run 021 placement, tree with moves          grt         -51.6     -84.9        0 overflow (run 021)
same, detailed route to the end             iteration 0 -         -            33,888, stopped at iteration 1
one site of padding, tree without moves     grt         -103.1    not read     17 overflowing edges
run 021 placement, tree without moves       tree        +4.8      +9.6         -
same                                        grt         -9.2      +4.0         0 overflow
==========================================  ==========  ========  ===========  ================================

The last row is the merger of this pass (scratch folder ``build/m022d``).
Its detailed route, the first of the merger's to run past two iterations,
read 31,726, 8,974, 8,257, 1,899, 787, 507, 336, 223 and 162 violations after
its first nine iterations. The first three took about 40 minutes each on
eight threads (a stray second route of the same folder ran beside them until
it was stopped), the later ones about five. It was still running at the
landing, so the merger has no final database, views or sign-off in this
pass.
Padding spread the cells and lengthened the inputs' head pointers to the
egress (a 216 ps stage on one of them), so the merger keeps none.

Bank
----

==================================  ========  ========  ============  =========================================
Build                               Setup     Hold FF   Route         Note
==================================  ========  ========  ============  =========================================
run 021 final (flow)                -100.6    +7.1      0             B1 lookup queue through the 64-way read
run 022 first build, grt (flow)     -54.6     +0.2      0 overflow
run 022 first build, final (flow)   -45.4     -0.5      0             routed clean
run 022 first build, sign-off       -43.3     -0.5      0             26 checks pass; slew fails at 96 pins
==================================  ========  ========  ============  =========================================

Sign-off of the first build: setup -43.3 ps from ``in0_valid`` to the input
buffer (331 of 8,104 endpoints), output -26.2 ps at ``rel_data[58]`` (its
flop is gated and clocked at 319 ps, and sits four cells from its pin),
hold -0.5 ps at two hazard SRAM address pins at FF. The hazard loop itself
reads -43.0 ps in the flow (SRAM read, entry select, compare, decision,
write data), so it is now at the level of the input budget.

ECO on the routed bank
----------------------

The patch gates now go to the mean of the pins on their nets, and take a
spare only within 4 um of that place. On the first build none lay so near,
so ``make hazard_bank_eco-final`` added 43 cells (two of the 45 drive
nothing and were not kept), removed one dead cell (``_30512_``), routed 101
nets again with no violation, and read setup -66.3 ps against -45.4 ps for
the base (run 021: -432.1 ps against -100.6 ps with distant spares), hold
-0.5 ps at FF. ``make hazard_bank_eco-count``: 43 cells added or moved
against at most 250, passes.

Top
---

The top was rebuilt from its floorplan in ``build/t022c`` on the bank's
final views and the merger's global-route views of this pass.

================  ========  ========  ==============  =================================================
Stage             Setup     Hold FF   Route           Note
================  ========  ========  ==============  =================================================
tree              -20.8     +9.8      -               partition pins 295 to 316 ps, partitions' flops
                                                      about 550 to 571 ps, top's flops 555 ps median
global route      -190.6    -5.2      73 overflow     run 021: -382.7 ps, 431 edges
================  ========  ========  ==============  =================================================

The worst top path runs from ``u_tracker.read_full`` to the enables of the
82 copies of the tracker's read gate, across the tracker region (a 249 ps
stage on one inverter). The overflow lies over the merger (x 120 to 180 um,
y 240 to 360 um).

Sign-off
--------

The sign-off command judged the rebuilt bank (commit 6b0620c, with the 40%
slew margin), its ECO revision and the hand-run top.

===============  =======  ==============================================  ==========================================
Configuration    Passed   Failed or open                                  Worst figures
===============  =======  ==============================================  ==========================================
hazard_bank      26       slack, electrical                               setup -45.7 ps (hazard loop), output
                                                                          -20.3 ps, hold -6.9 ps at FF, slew 43
                                                                          pins (worst 425.8 ps)
hazard_bank-eco  27       slack, electrical                               setup -75.9 ps into ``credit_available``,
                                                                          the base's output, hold and slew
release_unit     see      slack, electrical, clocks, lvs, routing, rtl,   setup -166.7 ps (``out_ready``), hold
                 below    ir                                              -22.2 ps at FF, port register skew
                                                                          113.3 ps, slew 118 pins
===============  =======  ==============================================  ==========================================

In the first ECO run, ``[frozen]`` failed because the removed status gate
(``_30512_``) was not listed and ``eco_statistics_*`` matched no change
(added cells are not changes of the start's placement), and equivalence
failed against an ECO netlist synthesized from run 021's RTL. With the
except list naming the removed gate and the ECO RTL synthesized again, both
passed, and the full run above passes them.

At the top, the IR check stopped because the bump sources, written from run
020's taller die, lay on no wire of this grid. They were written again from
this run's grid stage. LVS did not trace the top, because its database holds
the bank abstract of its synthesis (run 021), which differs from the rebuilt
bank's GDS. The RTL check reads 85 of 4,031 registers' next states as
different from the RTL (crossbar credit counts, tracker state); the cause
was not read in this pass. The SDC check passes now that the reset bound
takes every flavour, so its pending row is gone.

Not run
-------

The merger's final stage, views and sign-off, since its route had not
finished; the project's flat timing, flat clock, scan shift and utilization
scripts on this pass's databases; the top through make with final partition
views; the ECO revision's top GDS and sign-off; ``make handoff``.
