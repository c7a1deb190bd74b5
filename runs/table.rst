Runs
====

Timing at the slow corner with ideal clocks; hold at the fast corner with
ideal clocks; overflow from the global route after placement; area is cell
and tap area without macros. DRC is not run before routing.

======  ===========  ==============  ========  ===========  ========  ========  ====  =========  =======
Run     Level        Stage reached   WNS (ps)  TNS (ps)     Hold      Overflow  DRC   Area um2   Commit
======  ===========  ==============  ========  ===========  ========  ========  ====  =========  =======
001     hazard_bank  synthesis       -         -            -         -         -     1,970      f0472e8
001     merger       synthesis       -         -            -         -         -     3,779      f0472e8
001     hazard_bank  synthesis       -         -            -         -         -     2,451      ced0077
001     merger       synthesis       -         -            -         -         -     3,811      131be80
002 A   hazard_bank  placement       -55.5     -50,642      -9.9      1,972     -     2,328      198a6fc
002 B   hazard_bank  placement       -7.7      -607         -8.8      0         -     2,353      198a6fc
002 C   hazard_bank  placement       -0.2      -0.8         -8.1      0         -     2,360      f0472e8
002 D   hazard_bank  placement       -76.7     -22,180      -8.3      0         -     2,953      ced0077
002 F   hazard_bank  placement       -78.0     -9,755       -8.3      0         -     2,968      ced0077
002 G   hazard_bank  placement       -78.0     -9,755       -8.3      0         -     2,968      ced0077
007     hazard_bank  placement       -29.1     -811         -8.2      0         -     2,959      e000ba6
top 1   top          placement       -351.3    -243,640     +1.9      5,437     -     -          f0472e8
008     top          placement       -134.7    -1,529       +6.0      not read  -     2,579      e000ba6
003 A   merger       floorplan       -         -            -         -         -     4,018      f0472e8
003 B   merger       placement       +4.5      0            -19.0     34,975    -     4,402      f0472e8
003 C   merger       placement       +10.7     0            -19.5     20,129    -     4,291      f0472e8
003 D   merger       placement       +2.6      0            -19.1     0         -     4,276      f0472e8
003 E   merger       placement       +3.6      0            -19.3     0         -     4,289      131be80
======  ===========  ==============  ========  ===========  ========  ========  ====  =========  =======

The commit is that of the RTL; the flow scripts of runs 002 to 005 were not
yet committed when they ran.
