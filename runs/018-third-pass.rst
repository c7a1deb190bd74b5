Third pass: every level to GDS
==============================

The bank of run 017 (RTL of 054037a) was routed from its global route with
the committed flow, on five threads and up to 64 iterations. The merger of
run 014 C (core 48.6 um) and the top of run 015 went on from their global
route and clock tree databases with the flow of commit 86e2736, each
stopping after one detailed-route iteration so that it reaches GDS with its
violations counted. The stages ran one by one outside make's stamps, at
five, six and four threads side by side.

Bank
----

The bank's detailed route converged and ended clean after 3 h 41 min on five
threads, running beside the other two levels::

    iteration   0       1      2      3    4    5    6    7
    violations  10,062  2,280  1,511  41   8    5    5    0

Sign-off judged its routed database in both modes (``signoff run``, all
checks, with ``--record``): routing, DRC, LVS, equivalence, RTL and gate-level
benches, coverage, mutants, crossings and constraints pass. Setup misses by
86.7 ps at SS on the hazard SRAMs' read paths, as at global route in run
017, and hold meets at every corner (+0.7 ps)::

    u_entries.gen_ram[2].u_hazard_ram.u_macro to u_pipeline.credit_available[2]   -86.7 ps
    u_entries.gen_ram[2].u_hazard_ram.u_macro to u_entries.gen_ram[1] (write)     -86.4 ps

Its parasitics check found eight nets without parasitics, and the power and
IR runs stopped::

    error run: the parasitics do not fit the layout (instance scan_port_buffer_scan_out\[1\]:A not found)

The tree stage named the scan port buffers and their nets after the port
bit (``scan_in[0]_buffered``), and sign-off reads the bracket inside the
name as a bus bit. Commit c7dccd1 names them ``scan_in_0_buffered``, and the
final stage renames those of older databases.

Merger
------

The merger's single detailed-route iteration (``ROUTE_ITERATIONS = 0``) took
81 minutes on six threads and left 16,965 violations, the same count as in
run 016. A second iteration had done a fifth of the block after 30 minutes
and was stopped. Sign-off now finds the merger's netlist equivalent to its
RTL, and its structure and RTL checks pass: the ``out_valid`` fault of run
011 B is gone. The route leaves 932 shorts (LVS), corner spacing and cut
shorts (routing), and M2 to M5 spacing and bend errors (DRC). Setup misses
by 67.7 ps at SS, from an input buffer's valid flag into a lane register,
and hold by 28.4 ps at SS on one scan input, both on an unfinished route.
The power run stopped on the scan port buffers' names, as in the bank.

Top global route
----------------

Run 015's global route never ended because the router lifted the
double-spacing rule of one clock net at a time and began its congestion
passes again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_tracker.read_clock_38
    [INFO GRT-0101] Running extra iterations to remove overflow.

Most of those nets are the clock gate copies, each driving about a dozen
flops, which kept the rule of the tree's root nets. Two trials from run
015's database on two threads each, without the rule on any of the 320 clock
nets that had it (``CLOCK_NDR = none``), ended their ten passes in about 25
minutes, with clock nets held to M6 and M7 and with M2 to M7 alike. Taking the rule
off the leaf nets alone (168 nets) was not enough: the router began lifting
the rules of the top's own branch nets (``clknet_1_1_1_clk``) after its
tenth pass, as before. The top therefore drops
the rule on every clock net (``CLOCK_NDR = none``), and its trunk keeps
M6 and M7.

The route then ended, but with 10,806 congested edges before repair and
11,298 after, nearly all in the west strip and over the west edge of banks 1
and 2, at the height of the ingress pins. The table sums the overflow of the
edges after repair by area::

    Global route overflow before repair: 10806 edges
    Setup WNS before repair (slow): -757.7 ps
    Global route overflow: 11298 edges
    Setup WNS (slow): -522.0 ps
    Hold WNS (fast): -67.3 ps

=====================  =====================  =====================
x (um)                 y (um)                 overflow (tracks)
=====================  =====================  =====================
0 to 20                250 to 450             14,639
20 to 40               250 to 450             2,928
140 to 168             250 to 450             1,061 (egress pins)
0 to 20                150 to 250             591
elsewhere                                     276
=====================  =====================  =====================

The 260 ingress pins enter the west edge within 37 um at mid-height, on
every third track, into a 10 um strip that also carries the ingress
registers, the tracker and the crossbar's records north and south. The
worst setup paths run from the tracker's read register to its expected
values and from the crossbar's record registers to the banks, both through
that area::

    u_tracker.read_record0[75] to u_tracker.expected[1][67]          -522.0 ps
    u_crossbar.bank_record1[0] to u_bank0                             -508.8 ps

Top detailed route and final
----------------------------

The top's single detailed-route iteration took 70 minutes on four threads
and left 20,383 violations. The final stage read -709.5 ps of setup (TNS
-392,246 ps) and -197.2 ps of hold at FF, with the partitions' views of
this run. The top's global and detailed routes had run against the earlier
views (bank of run 012, merger of run 014 C), of the same outlines. The top's GDS was merged with the routed partitions' GDS of this
run.

Not done in this pass: the ingress pins spread over most of the west edge,
so that the records enter the strip where each bank's crossbar register
stands, and the tracker's read and compare stages kept together beside
them. Both change the top's floorplan and placement, which take about an
hour before the tree.

Sign-off and the project's scripts
----------------------------------

Each partition was judged in full (``signoff run``, both modes, every check,
``--record``) on the databases of this run. The bank and merger were judged
again (run 018 B) on the parasitics, power, IR, slack, electrical and clock
checks after the final stage renamed their scan port buffers (commits
c7dccd1 and the fix after it). The first renaming also took the port net
``scan_in[0]`` to ``scan_in_0``, which the flat timing script reported as
an unread design, and was corrected before 018 B.

===========  ===========================================  =================================
Level        run 018                                      run 018 B
===========  ===========================================  =================================
hazard_bank  21 passed; failed power, ir, parasitics      parasitics, power, IR pass (0.15%,
             (port buffer names); open slack, clocks,     60.2 mW); hold +4.8 ps at FF;
             electrical                                   setup -86.7 ps
merger       equiv, rtl, structure pass; failed drc;      parasitics, power, IR pass; hold
             open routing, lvs, power, ir, parasitics,    passes; setup -67.7 ps
             slack, clocks, electrical
===========  ===========================================  =================================

The top's run (``signoff run``, both modes, ``--record``, patience 3) had
not ended when the working session stopped: its DRC was still running
after 90 minutes, so it gave no verdict and wrote no figures to
runs/signoff.csv. Of its finished checks, lock, placement, size, design,
crossings, equivalence, grid, macros, RTL and gate-level benches, coverage
and mutants pass. Parasitics (396 nets open), electrical, slack, clocks,
routing and LVS (503 shorts) miss on the unfinished route, and power and IR
stopped on the scan port buffers' names, as at the partitions. Structure,
corners, constraints, exceptions and SDC failed only because their old
pending rows found nothing to fail, and those rows were removed.

The project's scripts on the routed databases of this run:

=====================  ====================================================  =======
Script                 Result                                                Verdict
=====================  ====================================================  =======
flat timing            func setup -1,121.0 ps at SS, hold -174.4 ps at SS    FAIL
                       and -202.8 ps at FF; shift setup +439.0 ps, hold
                       -134.0 ps at SS and -202.8 ps at FF
flat clock tree        clk 531.0 to 1,021.9 ps at SS, skew 490.9 ps;         FAIL
                       313.9 to 748.4 ps at FF, skew 434.5 ps
utilization            bank 53.9% against 52% +/- 1, merger 53.5%            FAIL
SLVT share             8.2%, 0.2%, 10.3% a level, 6.6% overall               PASS
scan shift             bank, merger and flat unit, every chain               PASS
four-state reset       no control output unknown                             PASS
latency                11 cycles                                             PASS
=====================  ====================================================  =======

The flat clock tree's latest sinks are the top's register block in the
north-east (``u_registers.gap_count``), fed from the south-west corner, and
its earliest are bank 0's flops. The flat setup misses come from the top's
unfinished route between the crossbar and the banks. The first runs of the
flat scripts read per-corner estimates that an earlier unrouted final stage
had left beside the new extraction; the final stage now deletes them, and
the figures above are from the rerun.
