Release unit integration notes
==============================

The release unit is one hard macro in ASAP7, about 142 by 584 um (planned),
placed in the NIC between the feed parser, which abuts its west edge, and the
host DMA across a channel from its east edge. It runs on the NIC core clock
``clk`` at 1.125 GHz and on an APB clock ``pclk`` of 100 MHz. Its ports and
registers are specified in the Release unit interface specification, and its
floorplan and clocking in the Release unit implementation plan.

Placement and pins
------------------

=====  ===============================================  ========================================
Edge   Ports                                            Position
=====  ===============================================  ========================================
West   ``in0_*``, ``in1_*``                             along banks 1 and 2, facing the parser
East   ``out_*``                                        beside the merger, near mid-height
North  ``pclk``, ``presetn``, ``paddr`` to ``pslverr``  over the east 40 um of the edge
South  ``clk``, ``rst_n``, then ``scan_en``,            ``clk`` and ``rst_n`` at the west corner
       ``test_mode``, ``scan_in``, ``scan_out``
=====  ===============================================  ========================================

Pins are on M4 on the west and east edges and on M5 on the north and south
edges. The order along each edge is given in the Release unit interface
specification, section Pin order. The block routes signals on M1 to M7 and
uses M8 and M9 for its power grid, so the chip routes no signal across it.

What the block needs from the chip
----------------------------------

Clock
~~~~~

- ``clk`` comes from the NIC clock spine beside the MAC and enters at the
  southwest corner. The block's own trunk starts at its ``clk`` pin.
- Inside the block, the insertion delay from the ``clk`` pin to every flop and
  SRAM is at most 595 ps, with at most 100 ps of skew, at every corner.
- The port budgets below count from the block's mean clock arrival. The
  parser and the DMA must therefore be built to the same insertion delay,
  which the block reports at SS and FF from its flat clock measurement.
- ``pclk`` enters on the north edge and needs no relation to ``clk``.
- In scan shift the tester drives both clocks at 200 MHz.

Port budgets
~~~~~~~~~~~~

Each figure is the time that the chip may use outside the block, for inputs
and outputs alike, counted from the block's mean clock arrival. Every input is
taken as driven by BUFx4_ASAP7_75t_L.

==========  ==================================  ===============  ============
Interface   Ports                               Outside budget   Output load
==========  ==================================  ===============  ============
Ingress     ``in0_*``, ``in1_*``                355 ps           5 fF
Egress      ``out_*``                           445 ps           10 fF
APB         ``paddr`` to ``pslverr``            4.5 ns           10 fF
Scan data   ``scan_in``, ``scan_out``           30% (1.5 ns)     10 fF
Others      ``scan_en``, ``test_mode``          30%              10 fF
==========  ==================================  ===============  ============

``rst_n`` and ``presetn`` are asynchronous and have no budget.

Power
~~~~~

The block is fed from the NIC's flip-chip bumps. We have assumed each rail's
bumps about 50 um apart over the die, a VDD and VSS pair over each bank's
hazard SRAMs and over the merger's SRAMs, and each bump spread over the strap
below it under a 16 um pad. This bump map must be confirmed by the chip.

The block's static IR budget of 3% per rail starts at the bumps. The drop in
the package and the bumps themselves is outside it. Power is about 2 W/mm2 on
average, or about 170 mW (planned), of which the SRAMs take about 100 mW
(estimate).

Resets
~~~~~~

``rst_n`` (core) and ``presetn`` (APB) are low active, assert asynchronously
and are released through synchronizers inside the block. They need no order
between them, and either may be asserted alone. The minimum lengths, with the
clocks running, and the effect of each reset alone are given in the Release
unit interface specification, section Resets.

After ``rst_n`` is released, the banks clear their hazard SRAMs in 128 cycles.
Until that has ended, ``in0_ready`` and ``in1_ready`` stay low and an APB
access completes with ``pslverr``. Software can repeat a read of the top
``STATUS`` register until it completes without ``pslverr`` and returns bit 0
set.

Test control
~~~~~~~~~~~~

``scan_en`` and ``test_mode`` must be held at 0 in functional operation, and
both are 1 in scan shift. ``test_mode`` bypasses the reset synchronizers, so
the tester drives ``rst_n`` and ``presetn`` straight to the flops. ``scan_en``
opens every clock gate. The block has 12 chains, allocated to levels and
clocks as in the Release unit interface specification, section Test control.

APB
~~~

The block is an APB3 slave with a 12-bit byte address, on ``pclk``. Each
access waits, with ``pready`` low, while it crosses to the core clock. The
register map and the cases that complete with ``pslverr`` are given in the
Release unit interface specification, section APB and register map.

What the block delivers
-----------------------

``make handoff`` builds every level to GDS and copies its views into
``build/handoff/LEVEL/``, for ``release_unit``, ``hazard_bank`` and
``merger``:

========  ============================================================
View      Content
========  ============================================================
GDS       layout of the level, partitions and SRAM cells merged in
LEF       abstract of the level: outline, pins and blockages
Liberty   timing model of the ports at SS, TT and FF, ``func`` mode,
          each written in a session with that corner alone
Netlist   gate-level Verilog of the level, with scan
SPEF      parasitics of the level, from the one set of ASAP7 extraction
          rules, which serves both corners
SDC       constraints of the ``func`` and ``shift`` modes
========  ============================================================

The ECO revision, which holds statistics records of a suspect instrument, is
handed off in the same form from its own database. The README states which
revision is signed off and the figures measured for each target.

Known limits
------------

- All 28 SRAMs are the platform's fake memories, with a typical timing view
  only. Every figure that rests on them is an estimate: the timing through
  them (and so the Liberty model of the block), their power and the IR drop.
  Timing derates them by 10%.
- The SRAM powers of 3 mW for each 128x64 and 5 mW for each 256x128 are
  assumed for IR analysis, not measured.
- The bump map is an assumption until the chip confirms it.
- Sizes marked planned are corrected from the first synthesis and placement.
