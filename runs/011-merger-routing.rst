Merger global and detailed routing
==================================

The merger's first detailed route (run 011 A, on the placed database of run
003 E with the clock tree of run 009) found no overflow in global routing at
a uniform layer adjustment of 0.20, but its first pass left 16,371
violations after 44 minutes on four threads::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       57    364      0   1181      0    300      0    208
    Short                0   1104     38    702     21    188     43    241
    eolKeepOut           0   5163      0    830      0    565      0     84
    Total wire length on LAYER M3 = 117899 um

The core is 43.2 um wide and 245 um tall, so most of the wire runs north on
M3 and M5, and global routing had seen 51% of M5 in use. The guides were
too optimistic for the detailed router. The run was stopped.

The rebuild (run 011 B, commit 0eb3660 and the adjustments of 158dbd9)
places for routability and derates the lower layers more in global routing.
At M2 0.45 and M3 0.35, ten edges overflowed; at M2 0.35 and M3 0.30, two
before repair and one after it::

    M3              311290        212197           68.17%             0 /  0 /  0
    Global route overflow: 1 edges
    Setup WNS (slow): -84.2 ps
    Hold WNS (fast): 4.4 ps
    Design area 6128 um^2 58% utilization.

Global routing now goes on with a few overflowing edges and reports them, so
the requirement of no overflow before detailed routing is missed by one
edge here. The hold buffers of the clock-tree stage (5,025) raised the
merger from 51.2% placed to 58%, four points over its target of 54%.

==============================  ===============  ===============
Figure                          run 011 A        run 011 B
==============================  ===============  ===============
layer adjustment M2 / M3        0.20 / 0.20      0.35 / 0.30
global route overflow           0                1 edge
M3 use in global routing        not read         68.2%
setup at global route (SS)      -23.0 ps         -84.2 ps
hold at global route (FF)       +9.9 ps          +4.4 ps
detailed route, first pass      16,371           21,236
==============================  ===============  ===============

The detailed route of run 011 B was stopped after its first pass, with
21,236 violations (15,304 at the end of the pass's last tile), more than
run 011 A's. The derated layers did not help the detailed router, so the
congestion is the merger's own: its narrow core, its 5,025 hold buffers and
its scan wires. The next pass needs a wider merger or fewer hold buffers,
not another layer setting.
