First placement of the bank
============================

The bank went from the ORFS netlist through our own stages: floorplan (macros
and pins by query, taps, scan flops swapped in by odb), power grid with static
IR drop, timing-driven global placement with the spare cells, then port
buffers, ``repair_design``, ``repair_timing -setup``, detailed placement and a
global route for the congestion map. Timing is at the slow corner with the
committed ``constraints/hazard_bank/func.sdc`` (5% OCV, 10% on the SRAMs, 27 ps
setup uncertainty), ideal clocks, scan flops and clock gates in. Six threads
unless noted. Command: ``make hazard_bank-place``.

Runs A to C decided the floorplan and the placement script with 32 hold
queues; runs D to G placed the bank at 64 queues, the value the package now
sets. Runs A and B placed the RTL of commit 198a6fc, run C that of f0472e8,
runs D to G that of ced0077.

Run A: core 90 x 135 um, hold SRAMs on the south edge
------------------------------------------------------

Timing missed by 55 ps and global routing overflowed 1,972 times, all of it
over the left hold SRAM::

    Setup WNS (slow): -55.5 ps
    Setup TNS (slow): -50642.1 ps
    M2              225458         61364           27.22%             1 /  0 / 1711
    M4              225113         24841           11.03%             1 /  0 / 261

The overflowing nets (``net2862`` and the like) run from buffers near the
input buffer at x = 18 to 36 um to gates in the hold channel at x = 65 um,
with the SRAM between them. No horizontal layer crosses a macro inside the
partition, and with the SRAMs on the south edge the channel opened to the
north only, so every such net had to detour around the 84 um SRAM, which the
placer does not see. The worst paths all started at ``in0_valid``, which
drove 133 loads (81 fF) straight from the port:

.. code-block:: text

       133   81.20  271.27  137.41  670.81 ^ in0_valid (in)
    ...
                                   -55.51   slack (VIOLATED)

Fixes: the hold SRAMs stand 5 um above the south edge (``HOLD_SOUTH_GAP``), so
the hold channel opens to the south-west as well; the core grew to 140 um so
that the band above the hold SRAMs keeps its 50 um; and the placement stage
puts a buffer on every port (``buffer_ports``) before repair.

Run B: core 90 x 140 um, hold SRAMs lifted, port buffers
---------------------------------------------------------

Overflow fell to zero and WNS to -7.7 ps. The remaining misses were the
hazard loop of the plan (SRAM read, compare, decision, write mask), 153
endpoints::

    u_entries.gen_ram[0].u_hazard_ram.u_macro/rdata_out[12] (fakeregfile_128x64)  239.80
    ...
        24  121.03   93.07   55.06  798.14 ^ place2695/Y (BUFx24_ASAP7_75t_L)
                    77.04   16.58  814.72 ^ u_entries.gen_ram[1].u_hazard_ram.u_macro/wmask_in[55]
                                    -7.72   slack (VIOLATED)

Run C: RTL of f0472e8
---------------------

Same scripts on the new RTL, whose only bank change is the width of the
credit counter. The loop came within 0.2 ps, so most of the 7.5 ps gain over
run B is run-to-run spread of placement and repair, and the loop has no
margin left::

    Setup WNS (slow): -0.2 ps
    Setup TNS (slow): -0.8 ps
    Hold WNS (fast, ideal clock): -8.1 ps
    Cells: 16064 (buffers 2210, flops 2833, scan flops 2831, clock gates 44, taps and endcaps 2530)
    Area: cells and taps 2359.9 um2, macros 3932.5 um2, core 12582.4 um2, utilization 50.0 %
    SLVT: 245 cells, 1.5 %

The six failing endpoints are hazard SRAM write pins fed from the read of the
same or the neighbouring SRAM (``gen_ram[3]`` to ``gen_ram[3]`` and
``gen_ram[2]``). Hold at the fast corner is -8.1 ps with ideal clocks; hold
repair is left to the clock tree stage, and the plan's 63 ps of hold on the
SRAM write pins will cost setup on this loop (DR-10).

Run D: 64 hold queues, same floorplan
-------------------------------------

At 64 queues the bank has 18,956 cells after synthesis (run 001). In the
90 x 140 um core it placed at 54.7%, timing missed by 77 ps and the static
IR drop rose above the partition's 1%::

    Setup WNS (slow): -76.7 ps
    Setup TNS (slow): -22180.0 ps
    Cells: 20459 (buffers 3399, flops 3442, scan flops 3440, clock gates 76, taps and endcaps 2530)
    Area: cells and taps 2952.8 um2, macros 3932.5 um2, core 12582.4 um2, utilization 54.7 %
    SLVT: 1845 cells, 9.0 %
    Percentage drop  : 1.34 %    (VDD)
    Percentage drop  : 1.15 %    (VSS)

The worst drop sat on the cell rails in the dense queue logic of the north
band (x = 42 um, y = 132 um), and the same figure came with sources on every
strap node (``-source_type FULL``), so the drop is in the rails and the via
stacks between straps, not along the straps. On the same placement, straps
of 0.216 um at the same pitch read 1.04%, and straps of 0.12 um at
1.488 um read 0.78% (run E, with the full flow: 0.89% and 0.71%).

Runs F and G: core 92 x 147 um, straps at 1.488 and 0.992 um
--------------------------------------------------------------

The core grew by 7.4% to bring the placed utilization back to about 51%,
which leaves room for the clock tree and hold buffers below the 52% target
at routing. Run F kept the straps at 1.488 um and read 0.98% on VDD, so run G
set them at 0.992 um for the bank (``STRAP_PITCH`` in its settings). Timing is
the same in both, because the straps do not enter placement::

    Setup WNS (slow): -78.0 ps
    Setup TNS (slow): -9754.7 ps
    Hold WNS (fast, ideal clock): -8.3 ps
    Cells: 20583 (buffers 3523, flops 3442, scan flops 3440, clock gates 76, taps and endcaps 2621)
    Area: cells and taps 2967.8 um2, macros 3932.5 um2, core 13507.4 um2, utilization 51.1 %
    SLVT: 1317 cells, 6.4 %
    Percentage drop  : 0.62 %    (VDD, run G)
    Percentage drop  : 0.63 %    (VSS, run G)

Failing endpoints of run G, grouped by start and end (worst slack in ps,
count):

=====  =====  =============================================================
Slack  Count  Paths
=====  =====  =============================================================
-78.0  6      ``u_queues.pending_queue`` to ``u_registers.cfg_rdata``
-48.1  256    hazard SRAM ``rdata_out`` to hazard SRAM ``wmask_in``
-43.7  4      hazard SRAM ``rdata_out`` to ``u_pipeline.credit_available``
-37.4  14     hazard SRAM ``rdata_out`` to hazard SRAM ``wdata_in``
-29.6  1      hazard SRAM ``rdata_out`` to ``u_queues.pending_draining``
-29.4  4      hazard SRAM ``rdata_out`` to hazard SRAM ``wen_in``
-28.0  6      hazard SRAM ``rdata_out`` to ``u_queues.pending_queue``
-24.2  6      hazard SRAM ``rdata_out`` to ``u_pipeline.forward_entry``
-12.6  1      ``u_registers.event_valid`` to ``u_registers.counter``
=====  =====  =============================================================

The placement bar of -45 ps is missed by the register read of the pending queue
state, which the 64-queue logic lengthened, and by 3 ps on the hazard loop.
Both are for the RTL: the read data of ``cfg_rdata`` can take a register stage
of its own, and the loop's decision reaches the write masks of all four
SRAMs through one buffer tree.

==========================  ========  ========  ========  ========  ========  ========
Figure                      Run A     Run B     Run C     Run D     Run F     Run G
==========================  ========  ========  ========  ========  ========  ========
hold queues                 32        32        32        64        64        64
core (um)                   90x135    90x140    90x140    90x140    92x147    92x147
M5 strap pitch (um)         2.976     2.976     2.976     2.976     1.488     0.992
WNS at SS (ps)              -55.5     -7.7      -0.2      -76.7     -78.0     -78.0
TNS at SS (ps)              -50,642   -607      -0.8      -22,180   -9,755    -9,755
hold WNS at FF, ideal (ps)  -9.9      -8.8      -8.1      -8.3      -8.3      -8.3
cells (taps excluded)       15,543    16,006    16,064    20,459    20,583    20,583
cell and tap area (um2)     2,328     2,353     2,360     2,953     2,968     2,968
utilization                 51.5%     50.0%     50.0%     54.7%     51.1%     51.1%
SLVT share                  5.5%      1.8%      1.5%      9.0%      6.4%      6.4%
global route overflow       1,972     0         0         0         0         0
IR drop VDD                 0.55%     0.69%     0.55%     1.34%     0.98%     0.62%
IR drop VSS                 0.94%     0.80%     0.54%     1.15%     0.81%     0.63%
==========================  ========  ========  ========  ========  ========  ========

Power grid and IR drop
----------------------

M1 and M2 rails, M5 straps 0.12 um wide over the whole core (at 2.976 um in
runs A to D, 0.992 um in run G), the SRAMs joined from their M4 rails to the
straps. ``check_power_grid``
passed on VDD and VSS. Static IR drop comes from ``analyze_power_grid`` at the
slow corner (0.63 V) with sources on the M5 straps (``-source_type STRAPS``),
3 mW on each 128x64 SRAM and 5 mW on each 256x128 SRAM. At the floorplan,
with the SRAMs alone (22 mW), the worst drop was 1.96 mV on VDD (0.31%) and
1.86 mV on VSS (0.29%) in run A, and 0.16% and 0.15% in run G. After
placement, with the cells at the tool's default activity, run G reads 0.62%
on VDD and 0.63% on VSS against the partition's 1%. These are estimates: the SRAM powers are fixed figures,
the cell activity is not the workload's, and the sources stand for the top's
grid, whose straps are not drawn yet.

Spare cells and floorplan check
-------------------------------

150 spare gates of 15 kinds, 4 scan flops on ``clk`` and 26 tie cells are
placed after global placement in the hazard channel, whose placement density
is capped at 30% during global placement. ``scripts/check_floorplan.tcl``
passed on runs C and G (run 004); in run G the spare region holds 16.2% cell
density against 35.2% over the bank.

Run times, six threads on a shared machine. Run C: synthesis 94 s, floorplan
26 s, power grid with IR 69 s, global placement 96 s, placement with repair
61 s and 167 s with IR and the congestion route; synthesis to global
placement 4.8 minutes. Run G: synthesis 95 s, floorplan 20 s, power grid
64 s, global placement 128 s, placement with repair 256 s and 386 s with IR
and the congestion route; synthesis to global placement 5.1 minutes. Runs D
and F went through the top Makefile, which passes ``THREADS`` = 8.

Layout picture of run G: ``build/hazard_bank/hazard_bank_place.png``.

Not run: clock tree, routing, hold repair, sign-off timing with parasitics.
Every figure rests on the SRAMs' typical-only views and is an estimate.
