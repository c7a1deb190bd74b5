Sixth pass: outlines at their goals, queue reads in parallel, the ECO database
==============================================================================

The locked limits now carry die area goals from the utilization targets. This
pass takes both partitions to those outlines, makes the RTL changes that run
020's reports called for, tries a balanced clock tree, places and routes every
level again, and applies the statistics-record ECO to the routed bank. All
stages ran from make's stages except where this record says that a stage was
run by hand (the top, and the partitions' global-route views that the top
read).

Outlines
--------

==========  ====================  ====================  =================
Level       Die (um)              Die area (um2)        Goal (um2)
==========  ====================  ====================  =================
hazard_bank 97.46 x 146.26        14,254                at most 14,300
merger      46.16 x 247.16        11,409                at most 11,450
top         166.62 x 620.04       103,311               at most 112,650
==========  ====================  ====================  =================

The bank stands at 1.50:1. A taller merger strip of the same area (core
32.6 um by 325 um) was placed beside the 44 um strip. Its congestion map after
placement read 348,640 um of wire against 288,099 um, and M3 at 67.1% with 19
overflowing edges (M5 five more), where the 44 um strip read 53.8% and none.
The strip keeps its height, so the east areas above and below it stay top
logic area.

RTL changes
-----------

========================================  ========================================  ========================================
Report                                    Cause                                     Change
========================================  ========================================  ========================================
bank setup -50.5 ps (run 020 sign-off),   one gated forward flag drove 32 entry     four free-clock copies, one per entry
forward flag to the hazard SRAM data      selects behind three buffer levels        byte; keep on each flop's block, since
                                                                                    synthesis merged copies kept as wires
bank -134 ps after the tree (run 021),    the release decision entered the          both sums formed early, the decision
hazard SRAM read to the credit counter    counter's adder                           selects one
bank -153.1 ps at global route (run       the forward mux of the queue index sat    both candidate queues (forwarded entry,
021), forward flag through select_queue   ahead of the 64-way queue state read      B1 lookup) are read in parallel and the
to the hazard SRAM data                   and the replay slot compare               forward flag selects at the end
top -169.2 ps (run 020), out_ready to     load = !out_valid | out_ready reached     two beat registers and a registered head
the merger's clock gates                  clock-gate enables at the merger's pin    pointer; out_ready reaches only flops
top recovery -246.8 ps (run 020),         the synchronizer stood with its loads,    one synchronizer fixed at the foot of the
rst_n to the synchronizer                 far from rst_n                            west strip, a registered copy per region
========================================  ========================================  ========================================

After each change the bench passes every run on every level (1.998 records a
cycle, latency 11), the four-state reset run shows no unknown control output,
and the mutant runs pass (merger 26 of 30 and 18 of 20, top 29 of 30 and 16
of 20). A plain registered reset copy failed the bench's reset checks
(``in0_ready`` and ``out_valid`` high while ``rst_n`` was low), so each copy
ANDs the synchronizer's output with its own flop. The release acts through the
copy, which the copy module asserts, and the top's constraints give the
synchronizer's direct path to a region two cycles.

Clock tree
----------

A gate is a sink of the tree like a flop, so its flops arrive one gate delay
later. The tree stage now moves each gate's clock pin one level up the tree
where that brings its flops nearer the free flops' median.

==================================================  ==============================  ==============================
Bank after the tree (placement parasitics)          Gated flops (mean a gate)       Setup after repair
==================================================  ==============================  ==============================
no moves                                            251 to 287 ps (free 232 ps)     not read
four rounds of moves                                712 to 1,454 ps (free 214 ps)   not read
one round, SRAM clocks two stages above the leaf    207 to 325 ps                   -159.6 ps
one round, SRAM clocks one stage above the leaf     207 to 325 ps                   -103.8 ps
==================================================  ==============================  ==============================

Four rounds moved the gates onto upper nets until those nets were loaded and
slow. One round looked sound after the tree, but once routed, a moved stage 1
gate hung on a net that spans a whole branch and clocked its flops at 462 ps.
The bank's input budgets count from such a flop (the mean arrival), so the
routed bank read -222.7 ps at its inputs and -136.7 ps of hold at FF. The bank
therefore keeps its gates where the tree builder put them, and the merger and
the top of this run were built with one round.

The hazard SRAMs' clock buffers stand one stage above the leaf. Two stages
above it clocked them at about 173 ps, 88 ps ahead of the flops that feed
their write data, and one stage at about 304 ps, about 70 ps after the free
flops' median.

With the tree's double-spacing rule on its clock nets, the bank's design
repair at global route stopped on a heap underflow in the router (GRT-0183).
Its clock nets now route without the rule, as at the top.

Results
-------

Figures are the flow's own (its extraction for the routed bank, its
estimates elsewhere). Sign-off was not run on this pass's databases, so
run 020's sign-off figures in the README stay the last ones that sign-off
made.

===========  ==============  ========  ========  =============  ======================================
Level        Stage           Setup     Hold FF   Route          Note
===========  ==============  ========  ========  =============  ======================================
hazard_bank  tree            -30.2     -14.5     -              with gate moves, queue reads in parallel
hazard_bank  global route    -96.6     +10.0     0 overflow     without gate moves
hazard_bank  final           -100.6    +7.1      0 violations   routed in 17 minutes on seven threads
merger       tree            -54.1     -11.9     -              one round of gate moves
merger       global route    -51.6     -84.9     0 overflow     hold repair left 2,388 endpoints
merger       detailed route  -         -         9,543          after two iterations (113 minutes)
top          placement       +3.6      +4.8      -              ideal clocks, views from global route
top          global route    -382.7    -121.9    431 overflow   own tree 990 ps to the tracker leaves
top          detailed route  -         -         3,323          after two iterations
===========  ==============  ========  ========  =============  ======================================

The routed bank's worst path now starts at the B1 lookup's queue register
(``u_pipeline.lookup_queue_b2``) and runs through the 64-way queue state read
and the decision into the hazard SRAM write data. The next fix is to read the
lookup queue's state in B1 and register it, with the B2 update as a bypass.

The merger's first iteration left about 28,000 violations and the second
9,543, at 11 GB of memory and about an hour an iteration on five threads,
so its route has not been judged to the end at any of its three outlines
(runs 019, 020 and 021).

At the top, the partitions' views from their global routes gave an inner
insertion of 342 ps for the bank and 505 ps for the merger, so the top's own
flops were balanced to about 690 ps and its tree reached the tracker's leaves
at about 990 ps. The clock insertion and skew targets are open, and the top's
route and timing with them.

Not run
-------

Sign-off of any level; the project's flat timing, flat clock and scan shift
scripts on this pass's databases; the partitions' final views at the top;
the ECO stage on the routed bank beyond its netlist mechanics (on the bank's
placed database it used 44 spares and one new cell, and sign-off's
equivalence check passed against the synthesized ECO RTL).

The layout pictures in runs/ (``*_final.png``) are those of this pass: the
routed bank, the merger after its two route iterations and the top after
its two.

ECO on the routed bank
----------------------

``make hazard_bank_eco-final`` ran on the routed bank of this pass after the
record above was written. The patch used 44 free spares and added one cell;
one dead cell (the old status bit 2 gate) was removed; 101 nets were routed
again in 12 minutes, and the detailed router left no violation.
``scripts/eco_count.py`` read 1 cell added, none moved, 1 removed (passes
against 250). The flow's final timing of the ECO bank read setup -432.1 ps at
SS against -100.6 ps for the base, hold +5.8 ps at FF: the patch gates stand on
the decision outputs of the hazard loop, and the spares that took them lie
across the hazard channel from the decision cells. Sign-off of the ECO
revision was not run; placing the patch's loop gates beside the decision
cells (new cells instead of distant spares) is the next step.
