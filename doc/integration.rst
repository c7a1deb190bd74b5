Release unit integration notes
==============================

The release unit is one hard macro in ASAP7, placed in the NIC between the
feed parser, which abuts its west edge, and the host DMA across a channel
from its east edge. It runs on the NIC core clock ``clk`` at 1.125 GHz and on
an APB clock ``pclk`` of 100 MHz. Its routed outline, from run 023 on, is
169.62 by 620.04 um (105,171 um2), within the 112,650 um2 that the outline
may take. Its ports and registers are specified in the Release unit
interface specification, and its floorplan and clocking in the Release unit
implementation plan.

The block is not signed off. The README, section Status, states what is
open and the figures measured for each target.

Hand-off views
--------------

``make handoff`` builds every level to GDS and writes its views into
``build/handoff/LEVEL/``, for ``release_unit``, ``hazard_bank`` and
``merger``:

========  ====================================  ============================================
View      File                                  Content
========  ====================================  ============================================
GDS       ``LEVEL.gds``                         layout of the level, with the partitions'
                                                layouts merged in
LEF       ``LEVEL.lef``                         abstract: outline, signal and supply pins,
                                                blockages on the level's routing layers
Liberty   ``LEVEL_slow.lib``,                   timing model of the ports at SS, TT and FF
          ``LEVEL_typical.lib``,                in ``func`` mode, each written in a session
          ``LEVEL_fast.lib``                    with that corner alone
Netlist   ``LEVEL.v``                           gate-level Verilog, with scan
SPEF      ``LEVEL.spef``                        parasitics from the one set of ASAP7
                                                extraction rules, which serves every corner
SDC       ``LEVEL_func.sdc``,                   constraints of the ``func`` and ``shift``
          ``LEVEL_shift.sdc``                   modes
========  ====================================  ============================================

The same target writes the ECO revision, the statistics hold revision of the
Release unit interface specification, in the same form from its own
databases. Only the bank changes in that revision, so it has views for the
bank (``build/handoff/hazard_bank_eco/``) and for the top that holds it
(``build/handoff/release_unit_eco/``), and the merger's views serve both
revisions. The top of the ECO revision has a database of its own, the base
top's layout read with the ECO bank's abstract in all four places
(``make release_unit_eco-odb``), and its GDS holds the ECO bank's layout.

The SRAMs are the platform's fake memories and have no layout, so their cells
are empty in every GDS. Their abstracts come from the platform.

Placement and pins
------------------

Pins are on M4 on the west and east edges and on M5 on the north and south
edges, on every third track (0.144 um) unless the table says otherwise. Along
the west and east edges the order runs from south to north, and along the
north and south edges from west to east. A bus is placed from bit 0 upward.
The full order is given in the Release unit interface specification,
section Pin order.

=====  ====  ===============================================  ========================================
Edge   Pins  Ports, in order                                  Position
=====  ====  ===============================================  ========================================
West   260   ``in0_valid``, ``in1_valid``, then ``in0_data``  spread evenly along the west edges of
             and ``in1_data`` alternating bit by bit, then    banks 1 and 2, facing the parser (every
             ``in0_ready``, ``in1_ready``                     25th track over 312 um in run 020)
East   260   ``out_valid``, ``out_keep``, ``out_data``,       each at the height of the merger's pin
             ``out_ready``                                    of the same name, every eighth track
                                                              (99.8 um), centred on the merger
North  83    ``pclk``, ``presetn``, ``paddr``, ``psel``,      centred over the area east of the bank
             ``penable``, ``pwrite``, ``pwdata``,             column
             ``prdata``, ``pready``, ``pslverr``
South  28    ``clk``, ``rst_n``, ``scan_en``,                 from 2 um east of the south-west corner
             ``test_mode``, ``scan_in``, ``scan_out``
=====  ====  ===============================================  ========================================

The west and east positions follow from the partition outlines, so they move
when the top is rebuilt on the outlines of run 021, while the order stays.
The block routes signals on M1 to M7 and uses M8 and M9 for its power grid,
so the chip routes no signal across it.

What the block needs from the chip
----------------------------------

Clock
~~~~~

- ``clk`` comes from the NIC clock spine beside the MAC and enters at the
  first pin of the south edge, next to the south-west corner. The block's own
  trunk starts at its ``clk`` pin.
- Inside the block, the insertion delay from the ``clk`` pin to every flop and
  SRAM clock pin must be at most 595 ps, with at most 100 ps of skew, at
  every corner. Flat over the routed levels of run 030 it was 456.7 to
  691.3 ps at SS (skew 234.6 ps) and 276.9 to 468.1 ps at FF (skew
  191.1 ps), so the block does not yet meet its own limit.
- The port budgets below count from the block's mean clock arrival. The
  parser and the DMA must therefore be built to the same insertion delay,
  which the block reports at SS and FF from its flat clock measurement once
  it is within its limit.
- ``pclk`` enters on the north edge and runs at 25 to 100 MHz, with no phase
  or frequency relation to ``clk``. It may stop between accesses. If it is
  stopped during a core reset, the first access after it restarts must wait
  for its third rising edge (Release unit interface specification, section
  Resets).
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

The block is fed from the NIC's flip-chip bumps through its M8 and M9 grid.
Every IR figure of the top rests on this bump map, which is assumed until
chip integration confirms it:

- bumps of both rails alternate along columns 50 um apart, the first column
  over the west strip,
- each bump feeds the straps under a 16 um pad,
- a VDD and VSS pair stands over the hazard block of each bank and over each
  pair of merger SRAMs,
- one more pair stands over the clock entry and reset stage in the
  south-west corner, two over the clock column in the middle of the west
  strip (at 190 um and 235 um) and one beside the merger's west edge
  (112 um, 235 um).

The block's static IR budget of 3% per rail starts at the bumps, 2% for the
top and 1% for each partition. The drop in the package and the bumps
themselves is outside it. The whole block drew 301.7 mW at TT in the
workload run (sign-off of run 030), with each bank at 60.2 mW and the
merger at 45.7 mW from their own runs and the SRAMs counted at assumed
powers.

Resets
~~~~~~

``rst_n`` (core) and ``presetn`` (APB) are low active, assert asynchronously
and are released through synchronizers inside the block. They need no order
between them, and either may be asserted alone. The minimum lengths, with the
clocks running, the cycle at which the ingress is first ready after ``rst_n``
and the effect of each reset alone are given in the Release unit interface
specification, section Resets.

The banks clear their hazard SRAMs after ``rst_n`` is released. Until they
have finished, the ingress is not ready and an APB access completes with
``pslverr``, so software can poll the top ``STATUS`` register until a read
completes without ``pslverr`` and returns bit 0 set.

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

Known limits
------------

- All 28 SRAMs are the platform's fake memories, with a typical timing view
  only, which the flow uses at every corner. Every figure that rests on them
  is an estimate: the timing through them, and so the SS and FF Liberty models
  of every level, their power and the IR drop. Timing derates them by 10%.
- The SRAM powers of 3 mW for each 128x64 and 5 mW for each 256x128 are
  assumed for power and IR analysis, not measured.
- The bump map is an assumption until the chip confirms it.

Open items
----------

The README, section Status, gives the current figure for each of these.
The views and figures here are those of run 030, one ``make signoff`` from
a clean checkout, which did not sign the block off.

- The bank and its ECO revision miss setup by 4.3 ps and 3.8 ps and the
  slew limit at 11 pins. Neither miss is at a port.
- The top misses hold at FF by 13.4 ps at five configuration read
  registers, and the port register skew limit at ``u_ingress.accepted_records[0]``
  (74.2 ps against 44.45 ps). That register counts the records that
  ``in0_valid`` and ``in1_valid`` deliver, for the statistics, and is
  clocked 74.2 ps after the mean from which the input budgets count.
- The flat hold at FF reads -13.4 ps at the same configuration registers,
  and flat setup -37.9 ps at ``scan_out[7]`` in the functional mode.
- The flat clock insertion and skew exceed 595 ps and 100 ps, so the
  insertion delay that the parser and the DMA must match is not final.
- The top's static IR reads 1.96% on VDD and 1.94% on VSS at the assumed bumps (sign-off of run
  030), within its 2% share. Fewer bumps than the map above would change it.
- Sizes and powers marked planned in the Release unit implementation plan are
  corrected from each run.
