Floorplan check rejects a damaged bank floorplan
================================================

``scripts/check_floorplan.tcl`` holds a placed database to the floorplan and
scan targets of its level: utilization within ``UTILIZATION_BAND`` of the
target, no cell inside a macro halo, every SRAM pin edge facing logic, every
port on the side that ``PIN_SIDES`` gives it, no pin or strap above
``MAX_ROUTING_LAYER`` with the supply pins on it, scan flops only (the reset
synchronizer stages excepted) with SE on ``scan_en``, and the bank's spare
cells in a region below the bank's average density.

We ran it on the placed bank of run 002 (run C) as placed, on the placed
merger of run 003 (run D), and once more on the bank through
``tests/cases/check_floorplan/bad_bank_floorplan.tcl``, which turns the
north-west hazard SRAM back to R0 and moves ``rel_valid`` to the west edge
in memory before the checks::

    make hazard_bank-check-floorplan
    make merger-check-floorplan
    make floorplan-check-selftest

As placed, every check passed on both levels and the commands exited with 0::

    PASS utilization: 50.0 % against 52 +/- 6 %
    PASS keep-out: 0 cells within 2.0 um of a macro
    PASS macro-orientation: 6 macros, 0 with blocked pins
    PASS pin-sides: 472 ports, 0 misplaced
    PASS routing-layers: signal layers up to M5, supply pins on M5, 0 shapes above M5
    PASS scan-flops: 2831 scan flops, 0 plain flops , 0 with SE off scan_en
    PASS spare-cells: 150 of 150 dont_touch gates, 4 of 4 flops, region density 14.8 % against 31.4 % average
    All floorplan checks passed

    PASS utilization: 51.0 % against 54 +/- 6 %
    PASS macro-orientation: 4 macros, 0 with blocked pins
    PASS pin-sides: 863 ports, 0 misplaced
    PASS scan-flops: 5428 scan flops, 0 plain flops , 0 with SE off scan_en

With the damaged case the check failed on exactly the two faults and exited
with an error, which ``floorplan-check-selftest`` requires::

    FAIL macro-orientation: 6 macros, 1 with blocked pins {u_entries.gen_ram\[0\].u_hazard_ram.u_macro (R0) has 0.00 um before its pin edge}
    FAIL pin-sides: 472 ports, 1 misplaced {rel_valid off the east edge}
    [ERROR FLW-0151] 2 floorplan checks failed
    floorplan check rejected the damaged floorplan

The same three commands on the bank of run 002 G (64 queues, 92 x 147 um)
and the merger of run 003 E gave the same verdicts; the bank then read
``PASS utilization: 51.1 % against 52 +/- 6 %`` and
``PASS spare-cells: ... region density 16.2 % against 35.2 % average``.

The first attempt at the damaged case showed a fault in the case itself: it
read the macro's box after turning it, so the SRAM moved by its width and
the keep-out check failed instead. The case now reads the corner first.
The keep-out branch also had a quoting error that only a failing design
reaches, which that attempt found and which is fixed.

Utilization is judged at placement, before the clock tree and hold repair,
so the band of 6 points is wide on purpose. Not covered yet: scan chains are
not stitched, so the check does not trace chains, and it has not been run on
a routed database.
