Scan chains stitched after the clock tree
=========================================

The chains were first stitched by location at global placement, and the
bank and the merger were rebuilt with them (commit 91c17c3). The bank
closed hold after its tree with 2,775 buffers at the tree stage and 613 at
global route. The merger did not::

    [INFO RSZ-0046] Found 4776 endpoints with hold violations.
        final |       0 |    6501 |            0 |    +8.3% | -45.793 | -6766.576 | u_egress.stall$_SDFF_PN0_/SI
    [ERROR RSZ-0060] Max buffer count reached.

A scan path is a bare wire from QN to SI, so hold between two flops on
different leaves rests on the clock skew alone, and an order by location
alone crosses leaves at nearly every step. Commit 0eb3660 stitches the
chains in the clock-tree stage, after the tree: the flops of each leaf stay
together, the leaves follow the curve by their centres, and the scan ports
get their buffers there. The chains are three times longer in wire (13,148
um against 3,924 um for chain 0) and the merger then closed::

    Scan chain 0 stitched: clock clk, 2714 flops, 13148 um between cell centres
    [INFO RSZ-0032] Inserted 5025 hold buffers.
    Setup WNS (slow): -2.7 ps
    Hold WNS (fast): 9.8 ps

==========================  ======================  =====================
Figure                      stitched at placement   stitched after tree
==========================  ======================  =====================
merger hold endpoints       4,776                   not read
hold buffers                6,501, stopped          5,025
setup after repair (SS)     -16.4 ps                -2.7 ps
hold after repair (FF)      -45.8 ps                +9.8 ps
==========================  ======================  =====================

The bank of this pass was built before the change and keeps chains stitched
at placement (commit 91c17c3). Its next rebuild stitches after the tree.
The CI floorplan and scan check therefore reads the database after the
tree.
