Runs
====

Timing at the slow corner; hold at the fast corner; clocks are ideal up to
placement and propagated from the clock-tree stage on, with the flow's own
parasitic estimate. Overflow is that of the global route of the stage (after
placement, the congestion map). Area is cell and tap area without macros.
DRC is the detailed router's count; the sign-off deck's results are in the
run records.

======  ===========  ==============  ========  ===========  ========  ========  ======  =========  =======
Run     Level        Stage reached   WNS (ps)  TNS (ps)     Hold      Overflow  DRC     Area um2   Commit
======  ===========  ==============  ========  ===========  ========  ========  ======  =========  =======
001     hazard_bank  synthesis       -         -            -         -         -       1,970      f0472e8
001     merger       synthesis       -         -            -         -         -       3,779      f0472e8
001     hazard_bank  synthesis       -         -            -         -         -       2,451      ced0077
001     merger       synthesis       -         -            -         -         -       3,811      131be80
002 A   hazard_bank  placement       -55.5     -50,642      -9.9      1,972     -       2,328      198a6fc
002 B   hazard_bank  placement       -7.7      -607         -8.8      0         -       2,353      198a6fc
002 C   hazard_bank  placement       -0.2      -0.8         -8.1      0         -       2,360      f0472e8
002 D   hazard_bank  placement       -76.7     -22,180      -8.3      0         -       2,953      ced0077
002 F   hazard_bank  placement       -78.0     -9,755       -8.3      0         -       2,968      ced0077
002 G   hazard_bank  placement       -78.0     -9,755       -8.3      0         -       2,968      ced0077
007     hazard_bank  placement       -29.1     -811         -8.2      0         -       2,959      e000ba6
top 1   top          placement       -351.3    -243,640     +1.9      5,437     -       -          f0472e8
008     top          placement       -134.7    -1,529       +6.0      not read  -       2,579      e000ba6
003 A   merger       floorplan       -         -            -         -         -       4,018      f0472e8
003 B   merger       placement       +4.5      0            -19.0     34,975    -       4,402      f0472e8
003 C   merger       placement       +10.7     0            -19.5     20,129    -       4,291      f0472e8
003 D   merger       placement       +2.6      0            -19.1     0         -       4,276      f0472e8
003 E   merger       placement       +3.6      0            -19.3     0         -       4,289      131be80
009     hazard_bank  clock tree      -88.5     -            +9.6      -         -       -          714a0d7
009     merger       clock tree      -12.5     -            +11.0     -         -       -          714a0d7
011 A   merger       detailed route  -23.0     -180.6       +9.9      0         16,371  -          714a0d7
012     hazard_bank  placement       -29.2     -794         -8.2      0         -       2,959      91c17c3
012     hazard_bank  clock tree      -45.9     -16,949      +8.7      -         -       -          91c17c3
012     hazard_bank  global route    -63.3     -17,605      -2.4      0         -       3,471      91c17c3
012     hazard_bank  detailed route  see 012   -            -         -         10      -          91c17c3
010     merger       clock tree      -16.4     -            -45.8     -         -       -          91c17c3
011 B   merger       placement       -         -            -         -         -       4,293      0eb3660
011 B   merger       clock tree      -2.7      -            +9.8      -         -       -          0eb3660
011 B   merger       global route    -84.2     -            +4.4      1         -       5,005      158dbd9
011 B   merger       detailed route  -         -            -         1         21,236  -          158dbd9
013     top          placement       -73.4     -            +5.2      -         -       2,576      98afdaf
013     top          clock tree      -236.7    -            +10.0     -         -       -          dee70fa
014 A   merger       clock tree      -27.0     -            +10.0     -         -       4,792      2d88255
014 B   merger       clock tree      -5.2      -7.4         +9.8      -         -       5,241      2d88255
014 C   merger       clock tree      +2.1      0            +10.0     -         -       5,233      2d88255
014 C   merger       global route    -20.5     -148.0       +8.7      1         -       5,238      2d88255
014 D   hazard_bank  clock tree      -37.8     -3,888       +10.1     -         -       3,375      054037a
015     top          clock tree      -338.2    -66,920      +10.0     -         -       2,934      054037a
015     top          global route    -         -            -         not done  -       -          09333cf
016     merger       detailed route  -         -            -         1         16,965  -          2d88255
017     hazard_bank  clock tree      -69.2     -17,234      +10.0     -         -       3,314      09333cf
017     hazard_bank  global route    -103.9    -29,607      +8.2      0         -       3,351      09333cf
017     hazard_bank  detailed route  -         -            -         0         1,511   -          09333cf
018     hazard_bank  detailed route  -86.7     -27,088      +0.7      0         0         3,275      33d27b5
018     merger       detailed route  -67.7     -3,727       -28.4     1         16,965    5,161      079ecef
018     top          global route    -522.0    -            -67.3     11,298    -         -          86e2736
018     top          detailed route  -709.5    -392,246     -197.2    11,298    20,383    -          079ecef
019     hazard_bank  global route    -85.5     -18,846      +9.2      0         -         3,366      ad81536
019     hazard_bank  detailed route  -72.7     -15,830      +8.3      0         0         3,288      ad81536
019     merger       global route    -35.4     -142         +1.4      0         -         5,187      ad81536
019     merger       detailed route  -27.2     -221         +1.4      0         17,265    5,110      ad81536
019     top          placement       -195.2    -139,983     +5.2      -         -         -          ad81536
019     top          clock tree      -332.1    -208,553     +9.9      -         -         -          ad81536
019     top          global route    -962.2    -448,547     -122.3    3,895     -         -          ad81536
019     top          detailed route  -967.2    -512,990     -157.0    3,895     14,675    -          ad81536
020     hazard_bank  placement       -60.5     -1,942       -8.2      -         -         2,944      118b4db
020     hazard_bank  clock tree      -32.7     -2,916       +9.4      -         -         -          118b4db
020     hazard_bank  global route    -53.3     -9,594       +8.7      0         -         -          118b4db
020     hazard_bank  detailed route  -50.5     -8,725       +7.3      0         0         3,152      118b4db
020     merger       placement       +3.0      0            -19.2     -         -         4,279      118b4db
020     merger       clock tree      +0.7      0            +9.6      -         -         -          118b4db
020     merger       global route    -26.4     -30          +9.3      0         -         -          118b4db
020     merger       detailed route  -17.8     -197         +6.9      0         24,949    4,634      118b4db
020     top          placement       -39.2     -39          +4.8      -         -         2,911      4ef495e
020     top          clock tree      -41.6     -111         +10.0     -         -         -          4ef495e
020     top          global route    -130.9    -5,838       -40.6     10        -         -          4ef495e
020     top          detailed route  -169.2    -6,844       -97.5     10        2,747     -          4ef495e
021     hazard_bank  clock tree      -30.2     -            -14.5     -         -         -          53c02ad
021     hazard_bank  global route    -96.6     -            +10.0     0         -         -          9fa257c
021     hazard_bank  detailed route  -100.6    -21,282      +7.1      0         0         -          9fa257c
021     merger       clock tree      -54.1     -            -11.9     -         -         -          53c02ad
021     merger       global route    -51.6     -            -84.9     0         -         -          53c02ad
021     merger       detailed route  -         -            -         0         9,543     -          9fa257c
021     top          placement       +3.6      -            +4.8      -         -         -          9fa257c
021     top          global route    -382.7    -            -121.9    431       -         -          9fa257c
021     top          detailed route  -         -            -         431       3,323     -          9fa257c
022     hazard_bank  clock tree      -26.1     -            +9.3      -         -         -          f343cf5
022     hazard_bank  global route    -54.6     -            +0.2      0         -         -          f343cf5
022     hazard_bank  detailed route  -45.4     -5,689.8     -0.5      0         0         -          f343cf5
022     hazard_bank  global route    -58.7     -            -6.1      0         -         -          6b0620c
022     hazard_bank  detailed route  -47.6     -7,332.1     -6.9      0         0         -          6b0620c
022     merger       clock tree      +4.8      -            +9.6      -         -         -          a143813
022     merger       global route    -9.2      -            +4.0      0         -         -          f343cf5
022     merger       detailed route  -         -            -         0         162       -          f343cf5
022     top          clock tree      -20.8     -            +9.8      -         -         -          f343cf5
022     top          global route    -190.6    -16,891.4    -5.2      73        -         -          f343cf5
022     top          detailed route  -215.2    -29,152.2    -24.7     73        2,249     -          f343cf5
023 A   hazard_bank  global route    -72.2     -            +8.6      0         -         -          89b2fc0
023 A   hazard_bank  detailed route  -58.8     -7,510.2     +2.5      0         0         -          89b2fc0
023 B   hazard_bank  clock tree      -26.8     -            +10.0     -         -         -          9bc79cc
023 B   hazard_bank  global route    -48.4     -8,641.0     +9.0      0         -         -          9bc79cc
023 B   hazard_bank  detailed route  -39.7     -5,350.4     +5.3      0         0         -          9bc79cc
023 S   top          clock tree      -30.1     -            +9.8      -         -         -          89b2fc0
023 S   top          global route    -71.0     -            -18.1     61        -         -          89b2fc0
023 E   top          global route    -65.2     -            -1.0      0         -         -          89b2fc0
023 F   top          clock tree      -49.1     -            +9.7      -         -         -          c386aa3
023 F   top          global route    -50.5     -5,887.2     -4.0      1         -         -          c386aa3
023 F   top          detailed route  -60.3     -8,793.6     -5.1      1         0         -          c386aa3
023 H   top          clock tree      -21.8     -            +10.0     -         -         -          fb1ac47
023 H   top          global route    -23.4     -            -1.3      2         -         -          fb1ac47
023 H   top          detailed route  -72.1     -1,085.0     +1.1      2         0         -          fb1ac47
023     merger       detailed route  -         -            -         0         43        -          f343cf5
024 E   top          routed ECO      -47.2     -597.8       +1.1      -         0         -          e7932f0
024 F   top          routed ECO      -47.4     -611.7       +1.2      -         0         -          656f4d3
024     merger       detailed route  -         -            -         0         43        -          e7932f0
025 A   merger       detailed route  -79.5     -2,261.4     +3.7      0         43        -          42ea638
025 B   merger       routed ECO      +0.3      0            +3.7      -         43        -          42ea638
025 C   top          routed ECO      -20.6     -34.3        -10.4     -         0         -          42ea638
025 D   top          routed ECO      -31.1     -95.6        +1.2      -         0         -          42ea638
025 E   top          routed ECO      -20.6     -52.5        +1.2      -         0         -          f860747
026 A   merger       routed ECO      -12.2     -29.2        +4.0      -         0         -          e9ec4bb
026 B   merger       routed ECO      +0.6      0            +4.0      -         0         -          3e3d839
026 C   top          routed ECO      -24.9     -32.2        +1.1      -         0         -          trial
027 A   hazard_bank  clock tree      -0.7      -0.8         +10.1     -         -         -          a3598eb
027 A   hazard_bank  global route    -25.0     -1,020.0     +6.6      0         -         -          a3598eb
027 B   hazard_bank  clock tree      -50.5     -580.1       +9.1      -         -         -          07e0884
027 C   hazard_bank  clock tree      -14.4     -35.4        +9.5      -         -         -          8915e3c
027 E   hazard_bank  clock tree      -0.2      -0.2         +9.5      -         -         -          251c258
027 E   hazard_bank  global route    -17.2     -188.2       +7.5      0         -         -          251c258
027 E   hazard_bank  detailed route  -14.1     -            -         0         0         -          251c258
027 I   hazard_bank  clock tree      -0.2      -0.2         +9.5      -         -         -          99b2839
027 I   hazard_bank  global route    -17.2     -188.2       +7.5      0         -         -          99b2839
027 I   hazard_bank  routed ECO      +0.0      0            +2.5      -         0         3,158      99b2839
028 A   hazard_bank  routed ECO      -8.8      -121.8       +2.5      -         -         -          58ef93d
028 M   hazard_bank  global route    -26.5     -            +5.2      0         -         -          58ef93d
028 M   hazard_bank  detailed route  -         -            -         -         7         -          58ef93d
028 R   hazard_bank  routed ECO      +0.5      0            +2.5      -         0         3,158      58ef93d
028 E   bank ECO     routed ECO      +0.5      0            +2.6      -         0         3,161      58ef93d
028 T   top          routed ECO      +1.2      0            +1.2      -         0         3,161      58ef93d
029 B1  hazard_bank  clock tree      -0.5      -0.8         +9.0      -         -         -          52b6545
029 B1  hazard_bank  global route    -26.5     -117.8       +5.2      0         -         -          52b6545
029 B1  hazard_bank  detailed route  -         -            -         -         3         -          52b6545
029 B2  hazard_bank  routed ECO      +0.1      0            +7.3      -         0         3,160      f09d7f7
029 E   bank ECO     routed ECO      +0.1      0            +7.3      -         0         3,163      312788b
029 M1  merger       clock tree      +4.8      0            +9.6      -         -         -          52b6545
029 M1  merger       global route    -12.4     -94.7        -2.3      0         -         -          52b6545
029 M1  merger       detailed route  -         -            -         -         0         -          52b6545
029 M2  merger       routed ECO      +0.1      0            -1.9      -         0         -          f09d7f7
029 M3  merger       routed ECO      +0.1      0            +5.0      -         0         4,862      312788b
030 T1  top          global route    -2.3      -2.3         +9.6      0         -         -          35e2a28
030 T1  top          detailed route  -         -            -         -         0         -          35e2a28
030 T1  top          routed ECO      +1.5      0            -6.5      -         0         -          35e2a28
030 T2  top          second round    +0.9      0            +2.7      -         0         3,140      e49d412
030 C   hazard_bank  global route    -26.5     -117.8       +5.2      0         -         -          35e2a28
030 C   hazard_bank  detailed route  -         -            -         -         3         -          35e2a28
030 C   hazard_bank  routed ECO      -4.3      -5.7         +6.8      -         0         3,160      35e2a28
030 C   bank ECO     routed ECO      -3.8      -3.8         +6.8      -         0         3,163      35e2a28
030 C   merger       global route    -12.4     -94.7        -2.3      0         -         -          35e2a28
030 C   merger       routed ECO      +0.1      0            +5.0      -         0         4,862      35e2a28
030 C   top          global route    -60.7     -448.5       -4.4      0         -         -          f7d8ce5
030 C   top          detailed route  -         -            -         -         0         -          f7d8ce5
030 C   top          routed ECO      +1.7      0            -13.4     -         0         -          f7d8ce5
030 C   top          second round    +1.7      0            -13.4     -         0         3,153      c6a05c5
======  ===========  ==============  ========  ===========  ========  ========  ======  =========  =======

Up to run 008 the commit is that of the RTL, and the flow scripts of runs
002 to 005 were not yet committed when they ran. From run 009 on it is the
commit whose flow ran the stage. The RTL of runs 009 to 012 is that of
e000ba6 for the partitions; the top of run 013 has the crossbar fix of
98afdaf. Runs 011 B and 013 ran their late stages one by one outside make's
stamps, with the settings committed in the commit given.

Runs 014 A and B ran with parts of the flow of 2d88255 (014 A without the
clock gate copies, 014 B at the old core width). Run 014 D is the bank's
placed database of run 012's RTL with the flow of 054037a. Run 017's third
iteration did not end: it was stopped at the end of the working session,
and the count is that of its last finished iteration. Run 016's count is that of its first iteration,
which ended; its second iteration, and a rerun stopping after one iteration
(12e6a89), did not end. Run 015's global route was still in its
congestion passes (155 of them) when it was stopped.

Run 018's bank and merger rows give sign-off's figures (setup at SS, hold
at the worst corner, cell area without macros); the merger's rest on a
route of one iteration. The top's rows are the flow's own figures, with
hold at FF. The bank and merger routes started from the global routes of runs 017
and 014 C.

Run 019's partition rows at detailed route give sign-off's figures; the
others, and the top's rows, are the flow's own. The top's placement row has
ideal clocks. Run 019 rebuilt every level from synthesis; its top stages
ran one by one outside make's stamps.

Run 020's rows at detailed route give sign-off's figures, with hold at FF;
the others are the flow's own. The merger's
count is the flow's after one iteration (sign-off counts 14,999). The top's
stages ran one by one outside make's stamps. Its trials before the tracker
region are in the run record and not in this table.

Run 021's rows are all the flow's own figures; sign-off was not run on its
databases. The top's stages ran one by one outside make's stamps, with the
partitions' views from their global routes.

Run 022's rows are the flow's own figures. The bank's first two rows were
built at f343cf5 and signed off (see the record), and the last two are the
rebuild with the wider slew margin. The merger and the top ran by hand in
scratch folders outside make's stamps; the merger's detailed-route row is
its count after nine iterations of a route that was still running, and the
top read the bank's first final views and the merger's global-route views.

Run 023's rows are the flow's own figures. The bank ran from make; 023 A at
commit 89b2fc0 (fanout bound at global route), 023 B at 9bc79cc (spare flops
on leaves, design repair on routed parasitics). The top's trials ran by hand
in scratch folders outside make's stamps (023 S and 023 E with egress strips
of 3 and 6 um), on the bank's views of 023 A up to global route and of 023 B
from 023 F's final stage on, and on the merger's global-route views of run
022.
023 H is the top of this run, built on 023 F's placement with the leaf
balance. The merger's row is its count after fourteen iterations of a route
that was still running at the landing, on run 022's global route.

Run 024's rows are the flow's own figures, by hand in scratch folders
outside make's stamps. 024 E and 024 F are 023 H's routed database after
the routed-database ECO stage (``route_eco``) and the final stage; 024 E
left 21 new nets unrouted, which 024 F routes. The merger's
row is the count after fourteen iterations of the same global route as run
023's, whose fifteenth iteration was stopped before it ran out of memory.

Run 025's rows are the flow's own figures, by hand in scratch folders
outside make's stamps, on the extraction of the final stage. 025 A is the
merger's final stage on run 024's route without the ECO stage, 025 B the
same route after it (83 Vt swaps, no net routed again). 025 C and 025 D are
run 023 H's routed top after the ECO stage, read against the merger's final
views; 025 C ran without the ECO's hold repair (``ROUTE_ECO_HOLD_REPAIR =
0``), 025 D with it at the flow's 10 ps margin, 025 E at the stage's own
0 ps, as committed.

Run 026's rows are the flow's own figures at the final stage, by hand in
``build/m026e`` on run 024's merger route. 026 A is the ECO stage of commit
e9ec4bb, which routed the whole merger again without the leaves'
double-spacing rule and did not size again on its own route; 026 B is the
stage of commit 3e3d839, which also sizes the leaves of early port
registers and swaps Vt on its own route (sign-off: SIGNOFF PASS). 026 C is
a trial of the stage on run 023 H's routed top with a repeater on long
wires of failing paths, from a version of the scripts that was not kept;
it was worse than 025 E and was dropped.

Run 027's rows are the flow's own figures; the detailed-route row of 027 E
is its extraction before the ECO stage, which the stage's first trials
read. 027 I is the bank from make at commit 99b2839, from synthesis to its
final stage (sign-off: -10.4 ps at SS, hold +2.5 ps at FF). The trials in
between are in the run record.

Run 028's rows are the flow's own figures on the extraction, with the SDC
read after it. 028 A is the ECO stage on 027 I's route before the valid
budget changed; it stopped on DRT-1231 after two hold cells took other pin
shapes. 028 M is make from the floorplan with the new budget, stopped in its
detailed route with 7 shorts after 32 iterations. 028 R is 027 I's route
through this run's ECO and final stages, 028 E the statistics-record ECO on
028 R, and 028 T run 025 E's routed top after a Vt pass on its extraction,
all by hand. The top's DRC column is that of the route of run 023.

Run 029's rows are the flow's own figures, from make on an empty build
folder on eight threads. 029 B1 is the bank at commit 52b6545, whose route
stage left the same 3 violations as commit 0dda393 to the ECO stage; 029 B2 the ECO and later stages of
commit f09d7f7 on that route (make at 312788b gave the same final
database). 029 E is the ECO revision on 029 B2. 029 M1 is the merger at
commit 52b6545, whose leaves route without the double-spacing rule; its ECO
stage stopped on DRT-1231. 029 M2 is that stage run again by make on
each such stop (commit f09d7f7), whose hold at FF failed sign-off; 029 M3
the stage with hold cells on the extraction (commit 312788b), in three
runs, signed off.

Run 030's rows are the flow's own figures at its final stage, on eight
threads. 030 T1 is make of the top on run 029's partitions in the working
checkout, with the incremental global route after repair; 030 T2 its second
round of the ECO stage. 030 C is the clean checkout from an empty build
folder: the partitions at commit 35e2a28, the top up to its ECO stage at
f7d8ce5, and its second round in ``make -j2 signoff`` at c6a05c5, which
judged every level. The area column gives sign-off's cell area where a
level was judged.

