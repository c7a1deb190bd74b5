Fifth pass: hazard loop, ingress enables, crossbar copies and the tracker region
================================================================================

Run 019 called for RTL changes at two levels and left the merger's route and
the top's west strip open. This pass makes the RTL changes, rebuilds every
level with the flow changes listed below, and tries two merger floorplans
and three top placements before the top's routed run.

RTL changes
-----------

Each change names the report line that called for it.

==================================  =========================================  ==========================================
Report (run 019, sign-off at SS)    Cause                                      Change
==================================  =========================================  ==========================================
bank setup -72.7 ps, SRAM read to   the decision's field enables drove 96      the whole entry is written into its half
hazard SRAM write mask              mask pins through three buffer levels,     word, with a mask from B2's index; the
                                    and the 24-bit compare's borrow was        next entry is formed for each sequence
                                    mapped to a ripple chain of MAJ cells      class and the compare selects one; the
                                                                               borrow is a kept prefix tree
bank setup at global route,         the forward flag fanned out to 32 entry    a kept copy of the forward flag serves
forward flag to the stage 1 clock   selects through four buffers before the    the queue lookup
gates (run 020, -92.8 ps)           queue lookup
top setup -853.0 ps, ``in0_valid``  the ingress record registers' clock        the record registers load whenever the
to the ingress clock gates          gates waited for the input valids, which   ingress is ready; valid bits and
                                    reach gates along 312 um of pins           pointers still follow accepted pairs
top setup -790.5 ps, crossbar to    one crossbar register drove all four       one copy a bank, loaded while a pair for
bank 3 pins                         banks' pins over the column within the     that bank waits
                                    bank's input budget of 533 ps
top setup -628.5 ps, register       the configuration bus ran 600 um within    the bus is registered once more between
block to bank 0 ``cfg_addr``        one partition input budget                 the register block and each partition
==================================  =========================================  ==========================================

The bench passes every run on every level after each change (1.998 records
a cycle, latency 11), and so do coverage and the mutant runs: the top
catches 29 of 30 mutants and 18 of 20 in control logic, the bank and the
merger pass their bars. The top's new survivor is argued in the
verification plan.

The first form of the bank change (whole-entry write only) placed at
-75.8 ps, no better than before, because synthesis still put the compare
ahead of a long decision chain. With the class-wise next entry, the kept
compare outputs and the prefix borrow, the bank placed at -4.5 ps.

The first form of the crossbar copies loaded on the pair's advance. That
put the credit decision on the clock gates of all four copies, spread over
the column, and the top placed at -538.8 ps on the tracker's pair
registers. The copies now load while a pair for their bank waits.

Flow changes
------------

- One free site beside every cell in the bank (``CELL_PAD_SITES``), for the
  spacing violations on M2 and M3 that stalled the bank's route in run 019.
- Design repair after the tree and at global route keeps a 20% slew margin,
  for the bank's routed nets that read 387 ps against 320 ps.
- SRAM clock buffers take the tree two stages above the leaf. One stage
  above it, the bank's hazard SRAMs launched 93 ps after the flops they
  feed, and SRAM to flop paths into the queue state missed by 81.3 ps at
  global route.
- The top's first bump column stands over the west strip.
- The top's tracker state stands in a region in the south-east area (see
  below).

Merger floorplan trials
-----------------------

==========================================  ==================  =========================
Merger trial (commit of run 019 outline)    first iteration     note
==========================================  ==================  =========================
run 019: lanes at the ends, density 0.60    17,265
padding, density 0.52                       22,486              307 mm of wire (278)
both lanes in the middle, egress strip      not routed          global route still
east of them                                                    overflowing after 30
                                                                passes, 341 mm at
                                                                placement
lanes at the ends, density 0.60, no         24,949              kept; sign-off counts
padding, this pass's tree and repair                            14,999
==========================================  ==================  =========================

With both lanes in the middle, no horizontal layer crosses the 67 um band of
SRAMs, and the egress register east of them is reached only around the
band. Spreading the cells evenly lengthened the wires. The count of the first
iteration moves by thousands between runs of one floorplan, and none of the
trials came under run 019's. The merger therefore keeps its run 019
floorplan, and its route stays open.

Top placement trials
--------------------

==================================================  ==============  ===================
Top placement (ideal clocks, SS)                    setup WNS       congestion map
==================================================  ==============  ===================
run 019                                             -195.2 ps       -
new RTL, reset synchronizer moved to its port       -648.8 ps       -
new RTL, crossbar copies on the advance             -538.8 ps       -
new RTL, padding                                    -508.3 ps       -
new RTL, no padding                                 -337.5 ps       12,649 overflow
new RTL, tracker state in the south-east area       -87.7 ps        5,541 overflow
==================================================  ==============  ===================

Moving the core reset synchronizer beside ``rst_n`` (for the -396.7 ps
recovery of run 019) put the synchronous reset's run to every top flop on
the critical path, so it was taken out again.

The west strip held 220 to 240 um2 of cells in every 50 um of its length,
the tracker's 768 expected-value flops spread along all of it, and global
route overflowed 5,924 edges in its upper half, the same place as in run
019. With the tracker's expected values and known bits held in a region in
the south-east area, the strip's overflow disappears from the congestion
map, and the tracker's paths place at -8 ps. The remaining overflow of the
map is at the region's north-west corner, next to the merger's bank 0 and
bank 1 release pins, so the region now ends 40 um below the merger.

Partitions
----------

Synthesis to global route ran through make on seven threads a level. The
bank's detailed route (seven threads, 105 minutes) stalled at 17
violations (12 spacing on M2, one on M3, four shorts on M4), then at 4, and
ended clean in its 19th iteration::

    iteration   0       1      2      3    4   5   6   7   8 to 17  18
    violations  12,373  2,597  2,069  152  24  18  17  17  4        0

The merger ran one detailed-route iteration (five threads).

=============================  ======================  ======================
Figure (sign-off, SS)          run 019                 run 020
=============================  ======================  ======================
bank setup                     -72.7 ps, hazard loop   -50.5 ps, forward flag
                                                       to SRAM write data
bank output setup              passes                  -15.2 ps, rel_data[104]
bank hold (FF)                 +8.3 ps                 +7.3 ps
bank slew over 320 ps          45 pins                 none
bank port register skew        54.5 ps, 42 registers   36.6 ps, none over
bank utilization               52.3%                   51.3%
bank power, IR                 60.1 mW, 0.14%          60.0 mW, 0.14%
merger setup                   -27.2 ps                -17.8 ps
merger hold (FF)               +1.4 ps                 +6.9 ps
merger slew over 320 ps        10 pins                 11 pins
merger port register skew      72.9 ps, 107 registers  43.2 ps, none over
merger LVS shorts              847                     634
=============================  ======================  ======================

Sign-off of the bank passes 24 checks, among them routing, DRC, LVS,
electrical, clocks, equivalence, power and IR, and leaves only slack open::

    SIGNOFF FAIL hazard_bank (not signed off): 24 passed; failed: clocks, electrical; open: slack

The two failures were pending rows under which nothing failed any more, and
they were removed. The bank's worst path now starts at the forward flag,
which selects the forwarded entry for all 32 entry bits through three
buffer levels before the compare; the SRAM to SRAM loop itself is no longer
the worst. The output miss at ``rel_data`` is new in this run.

The merger passes 21 checks and is open on routing, DRC, LVS, setup and
slew; its clock check failed only on its pending row, which was removed.

Top routed run
--------------

The top's stages ran one by one outside make's stamps on six threads, with
partition views written from the partitions' global-route databases up
to its detailed route; its final stage read the views of both partitions'
final stages.
With the tracker region:

=============================  ===================  ===================
Figure (flow, SS; hold FF)     run 019              run 020
=============================  ===================  ===================
placement setup                -195.2 ps            -39.2 ps
placement congestion map       -                    6,306 overflow
tree setup / hold              -332.1 / +9.9 ps     -41.6 / +10.0 ps
global route overflow          3,895 edges          10 edges
global route setup / hold      -962.2 / -122.3 ps   -130.9 / -40.6 ps
detailed route iterations      1                    2
router violations              14,675               2,747
final setup / hold             -967.2 / -157.0 ps   -139.9 / -97.5 ps
=============================  ===================  ===================

The top's worst paths after its final stage::

    out_ready (port) to u_merger/out_ready                      -139.9 ps
    partition_wdata[136] to u_bank0/cfg_wdata                   -95.0 ps
    u_ingress.head_record1[65] to u_tracker ahead_following     -80.7 ps
    in0_data[72] (port) to u_ingress.head_record0[72]           -63.7 ps

``out_ready`` has 88 ps from its port to the merger's pin by the budgets
(constraints notes), which the buffer between them does not meet. The
configuration stage for bank 0 stands too far from the bank's pins, and the
tracker's chain compare of the two streams' channel sequences runs from the
ingress head registers along the strip.

The project's scripts
---------------------

On the routed databases of this run:

=====================  ====================================================  =======
Script                 Result                                                Verdict
=====================  ====================================================  =======
flat timing            func setup -246.8 ps at SS (``rst_n`` recovery),      FAIL
                       hold -81.5 ps at SS and -102.1 ps at FF (partition
                       read data into the top's configuration stage);
                       shift setup passes, hold as in func
flat clock tree        clk 480.1 to 807.6 ps at SS, skew 327.5 ps; 292.2     FAIL
                       to 557.8 ps at FF, skew 265.6 ps
utilization            bank 51.3% against 52% +/- 1, merger 49.0% against    FAIL
                       54% +/- 1
SLVT share             12.2%, 0.3%, 1.4% a level, 8.0% overall               PASS
scan shift             bank, merger and flat unit, every chain               PASS
four-state reset       31 control outputs, none unknown                      PASS
latency                11 cycles on 48 uncontended records                   PASS
=====================  ====================================================  =======

Against run 019 the flat setup improved from -1,397.4 ps and the flat skew
from 478.7 ps. The flat clock's latest sinks are now the crossbar copies in
the west strip and its earliest bank 0's hold SRAMs.

Sign-off of the top
-------------------

Sign-off judged the top in both modes with ``--record`` in 44 minutes on
eight jobs. Its DRC deck ran on 225 of the die's 1,122 windows::

    SIGNOFF FAIL release_unit (not signed off): 20 passed; failed: sdc;
      open: routing, ir, drc, lvs, slack, clocks, electrical, levels

=========================  ===========================  ==========================
Top check                  run 019                      run 020
=========================  ===========================  ==========================
setup (SS)                 -853.0 ps, ``in0_valid`` to  -169.2 ps, ``out_ready`` to
                           the ingress clock gates      the merger's pin, 123
                                                        endpoints
recovery (SS)              -396.7 ps                    -246.8 ps
hold                       -111.0 ps (SS), -157.0 ps    -74.6 ps (SS), -97.5 ps
                                                        (FF)
port register skew (SS)    139.0 ps, 431 registers      107.7 ps, 251 registers
slew over 320 ps (SS)      265 pins                     16 pins
LVS shorts                 472                          99
DRC, sampled windows       M4.S.2 214 and more          484 markers in 10 rules
static IR (VDD / VSS)      11.5 / 12.0% (019 E)         1.97 / 2.04%
power (TT, workload)       299.1 mW                     299.1 mW
=========================  ===========================  ==========================

The SDC check failed on ``rst_n``: timing repair had made the second stage of
the core reset synchronizer SLVT, and the constraint's filter on the LVT
cell name left that stage out of the reset bound, so its input delay was
read against the clock edge. The filters of every level now take every
flavour of the cell (commit 30897ef, not rerun in this pass). The recovery
miss itself is the port's wire to the first stage, which stands away from
the south-west corner.

Most router violations, the DRC markers and the shorts lie at the north
edge of the tracker state region (x 105 to 140 um, y 155 to 180 um), where
the region's cells crowd towards the strip and the merger. The next pass
should spread them over the region or open it further south and east.

Not done in this pass: a second detailed-route pass of the top to the end,
the merger's outline (its utilization is now 49.0%), the flat insertion
delay (the partitions' flops are balanced to about 617 ps at SS), and a
rerun with the corrected reset filter.
