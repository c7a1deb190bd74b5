Merger routing, second pass
===========================

The merger of run 014 (core 48.6 x 245 um, commit 2d88255) reached global
route with no overflow in the layer totals, one congested edge at the west
pins, 53% utilization and -20.5 ps of setup::

    M2              233565         97485           41.74%             0 /  0 /  0
    M3              351334        204745           58.28%             0 /  0 /  0
    M4              293818         62203           21.17%             0 /  0 /  0
    M5              279739        121061           43.28%             0 /  0 /  0
    Global route overflow: 1 edges

Its detailed route on six threads left fewer violations in the first
iteration than run 011 B, but still 16,965 after 70 minutes, most of them
on M2 next to the cell pins and on M3, which carries the merger's vertical
traffic::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0    877      0    227      0    103      0     11
    Metal Spacing       43    398      0   2032      0    372      0    249
    Recheck              5   1587      0   1109      0    389      0    103
    Short                0   1074     44    675     17    239     29    197
    eolKeepOut           0   5346      0    735      0    595      0     75

The second iteration had worked through a fifth of the block after 27
minutes, so the run was stopped: at that pace the route would not end within
a working session. A rerun that stops after the first iteration
(``ROUTE_ITERATIONS = 1``, commit 12e6a89) was meant to bring the merger to
GDS with its violations counted, but beside the bank's route it had reached
only half of that iteration (13,152 violations) after 2 hours 10 minutes,
and it was stopped at the end of the session. The merger has no routed
database or GDS from this pass.

==================================  =============  ==============
Figure                              run 011 B      run 016
==================================  =============  ==============
core (um)                           43.2 x 245     48.6 x 245
utilization at global route         58%            53%
hold cells                          5,025          1,601
setup at global route (SS)          -84.2 ps       -20.5 ps
first detailed-route iteration      21,236         16,965
==================================  =============  ==============

The merger's routing is limited by its shape: 128-bit inputs from four
banks along the west edge, both lanes' SRAMs at the two ends and the
256-bit egress in the middle make most nets run north and south on M3 and
M5, in a core under 50 um wide. The next pass needs a different floorplan,
not another router setting.
