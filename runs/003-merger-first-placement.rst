First placement of the merger
=============================

The merger took the same stages as the bank (run 002), runs A to D on the
RTL of commit f0472e8 and run E on 131be80, with
``constraints/merger/func.sdc`` at the slow corner, ideal clocks, scan flops
and clock gates in. Command: ``make merger-place``. Four floorplans were
tried, because the first synthesis (run 001) came out at 1.7 times the
planned cell area.

Run A: 25 x 245 um, as planned
------------------------------

The floorplan stage reported 84% before any repair, with 4,018 um2 of cells
and taps and 1,124 um2 of SRAMs in 6,110 um2::

    [INFO IFP-0104] Effective utilization:                0.868
    Design area 5142 um^2 84% utilization.

We stopped the run there. From the bank's growth through placement (about
10%) the merger needs about 10,600 um2 of core for 54% once routed.

Run B: 25 x 424 um
------------------

The width stayed, so that the top keeps its width, and the strip grew to
424 um. Timing met, but the global route overflowed 34,975 times, nearly
all vertically::

    M3              349923        303462           86.72%             0 /  7 / 31136
    M5              255686        177706           69.50%             0 /  5 / 3837

All four 128-bit inputs, both lanes and the 256-bit egress meet in the
merger, and a 25 um strip has about 690 M3 and 450 free M5 tracks for all of
that traffic over hundreds of microns.

Run C: 43.2 x 245 um, SRAMs in a block halfway up the east edge
----------------------------------------------------------------

Overflow halved to 20,129, concentrated between y = 80 and 160 um: the
15 um column beside the SRAM block carried every input, and the channel
mouths took the lane traffic.

Run D: 43.2 x 245 um, one lane at each end
-------------------------------------------

Each lane stands at one end of the strip against the east edge, its low and
high SRAMs facing each other across a 12 um channel that opens towards the
middle. The middle is free for the merge logic and the egress register,
whose pins leave the east edge there. Overflow fell to zero::

    M3              337277        196532           58.27%             0 /  0 /  0
    M5              244277        119403           48.88%             0 /  0 /  0
    Setup WNS (slow): 2.6 ps
    Setup TNS (slow): 0.0 ps
    Hold WNS (fast, ideal clock): -19.1 ps
    Cells: 28449 (buffers 2389, flops 5430, scan flops 5428, clock gates 40, taps and endcaps 2664)
    Area: cells and taps 4276.1 um2, macros 1123.6 um2, core 10579.2 um2, utilization 51.0 %
    SLVT: 1 cells, 0.0 %

Run E: floorplan of run D, RTL of 131be80
------------------------------------------

The input FIFO's fill compare at full width changed little::

    Setup WNS (slow): 3.6 ps
    Setup TNS (slow): 0.0 ps
    Hold WNS (fast, ideal clock): -19.3 ps
    Cells: 28275 (buffers 2160, flops 5430, scan flops 5428, clock gates 40, taps and endcaps 2664)
    Area: cells and taps 4289.3 um2, macros 1123.6 um2, core 10579.2 um2, utilization 51.2 %

=========================  ========  ========  ========  ========  ========
Figure                     Run A     Run B     Run C     Run D     Run E
=========================  ========  ========  ========  ========  ========
core (um)                  25x245    25x424    43.2x245  43.2x245  43.2x245
utilization                84% (fp)  52.2%     51.2%     51.0%     51.2%
WNS at SS (ps)             not run   +4.5      +10.7     +2.6      +3.6
hold WNS at FF, ideal      not run   -19.0     -19.5     -19.1     -19.3
global route overflow      not run   34,975    20,129    0         0
IR drop VDD                not run   0.43%     0.59%     0.52%     0.45%
IR drop VSS                not run   0.59%     0.48%     0.38%     0.35%
=========================  ========  ========  ========  ========  ========

The worst setup path of runs D and E starts at ``out_ready`` (60% of the period
outside) and passes nine gates of the egress slot logic before
``u_egress.slot_fill[2]``, so this port is not captured next to its pin as
the plan has it. The next paths, from the input FIFO heads to the lane and
egress registers, have 48 ps or more.

Static IR drop at the floorplan, with the four SRAMs alone (12 mW), was
0.35% on each rail; after placement in run E, with the cells at the default
activity, 0.45% on VDD and 0.35% on VSS against the partition's 1%. These are
estimates, for the reasons given in run 002.

Run times of run D, six threads: floorplan 28 s, power grid with IR 92 s,
global placement 203 s, placement with repair 63 s and 250 s with IR and the
congestion route. Synthesis took 117 s. Run E went through the top
Makefile, which passes ``THREADS`` = 8: floorplan 30 s, power grid 95 s,
global placement 179 s, placement 53 s and 204 s with the congestion route.

Consequences for the top: the merger is 45.4 um wide (die) instead of about
27, so the top grows by about 18 um in width, or the merger's input buffers
shrink in the RTL. The rel pins sit in the four quarters of the west edge,
not yet at the heights of the banks' release pins.

Layout picture of run E: ``build/merger/merger_place.png``.

Not run: clock tree, routing, hold repair, sign-off timing with parasitics.
