Fifteenth pass: one make signoff from a clean checkout
======================================================

Run 029 built the partitions by make and left the top unbuilt. This pass
builds the top by make, mends what stopped it, and then runs ``make
signoff`` once from a clean checkout, on eight threads, with its figures
recorded by that run alone.

The top's global route
----------------------

On run 029's partitions the top's global route stage read -84.2 ps (TNS
-993.4 ps) and three overflowing edges. Its own log shows the cause: repair
on the first route had reached +0.1 ps, and the stage then routed the
repaired design again from scratch, which took other layers and detours
for the ingress nets::

    Setup WNS before repair (slow): -40.3 ps
         506* |  ...  |    0.051 |  ...  | u_tracker.g_after\[1\].ahead_following\[23\]$_DFF_P_/D
    Global route overflow: 3 edges
    Setup WNS (slow): -84.2 ps

The worst path ran from ``in0_valid`` through five buffers to
``u_ingress.accepted_records[0]``, with 139 ps and 417 ps of slew on its
last wire. The top now routes only the nets that repair changes
(``GRT_INCREMENTAL_REPAIR``); the partitions keep the full second route,
since the incremental router stopped on the bank there (GRT-0228). The same placement then
read -2.3 ps, hold +9.6 ps at FF and no overflow. The overflow count had
also read an earlier run's report, which the router does not write again
when nothing is congested; the stage now deletes it first.

The top's hold after the ECO stage
----------------------------------

Make then built the top on run 029's partitions (030 T1). The route ended
clean after 48 minutes. The ECO stage took the extraction from -53.2 ps to
0.0 ps and put hold cells at the five endpoints under 5 ps. Its own route
routes the whole top again, and on the new extraction its Vt swaps gave
+1.5 ps of setup but hold read -6.5 ps at FF::

    Setup WNS after sizing on the extraction (slow): 1.5 ps
    Hold WNS after sizing on the extraction (fast): -6.5 ps

All 19 failing endpoints are configuration registers of ``u_registers``.
On the route's extraction ``cfg_wdata[23]`` read +5.5 ps, so it took no
hold cell. After the stage's route the capture clock arrived 11.9 ps later
through the balancing buffer ``wire8318`` (39.4 ps to 51.4 ps at FF), while
the data path was unchanged:

============================  ================  ==================
``cfg_wdata[23]`` at FF       Route extraction  After the ECO route
============================  ================  ==================
Launch clock                  335.0 ps          334.6 ps
Capture clock                 415.1 ps          426.6 ps
Hold slack                    +5.5 ps           -6.5 ps
============================  ================  ==================

Where the ECO stage's last extraction reads negative setup or hold, make
now runs the same stage once more on its result, in a folder of its own
(``release_unit-route_round``). On 030 T1 that round put hold cells in
front of the 31 endpoints under 5 ps, routed again and ended at +0.9 ps of
setup and +2.7 ps of hold at FF (030 T2). The sign-off command on 030 T2
(``--out build/signoff-pilot/release_unit``, not recorded) passed hold,
routing, DRC, LVS and IR, and failed setup and port register skew::

    fail setup/func/SS: -0.000279 ns (at least 0), in1_data[89] to u_ingress.head_channel1[23]$_SDFF_PN0_/D
    fail port_skew/func/SS/clk: 0.059461 ns (at most 0.04445), u_crossbar.bank_record0[396]$_DFF_P_/CLK at 0.588, mean 0.5285

It also failed ``levels``, since no run of the bank's own had judged the
GDS of the working checkout's bank, and ``record``, whose power then
counted no partition (60.7 mW). On the ingress path the flow's final figure
read 1.2 ps above sign-off's.

The bank's setup
----------------

The clean checkout's bank did not come out as run 029's. Three syntheses
of the bank with the same RTL and settings (run 029's, the clean
checkout's and one more into a scratch folder) gave three netlists, which
differ in the order, and so the names, of a few buffers on
``borrow_generate``. The merger's netlist, and every later file of the
merger, came out byte-identical to run 029's, and so did the top's netlist.
The two banks read the same figures up to the global route (-26.5 ps) and
left the same 3 violations after the route, and their ECO stages sized to
within 0.2 ps of each other on the route's extraction:

==========================================  ===============  ===============
Bank                                        Run 029          Run 030
==========================================  ===============  ===============
ECO stage, route's extraction               -21.6 ps         -21.9 ps
ECO stage, after sizing                     +0.2 ps          0.0 ps
Final stage, after the ECO stage's route    +0.1 ps          -4.3 ps
Sign-off, setup at SS                       +0.09 ps         -4.3 ps
Sign-off, slew at SS                        passes           11 pins over
==========================================  ===============  ===============

The route leaves its 3 violations at the hazard SRAMs to the ECO stage,
whose route then routes the whole bank again, and the bank takes no sizing
on that new route (``ROUTE_ECO_RESIZE_AFTER_ROUTE = 0``). Its final slack
is therefore whatever the new route gives: +0.09 ps in run 029 and -4.3 ps
here, at ``u_pipeline.stage1_record[126]``. The same holds for the slew of
the scan enable net, which the ECO stage had brought under 95% of the limit
on the old route, and which reads up to 323.6 ps against 320 ps on the new
one (``load_slew6149/A``, ``u_pipeline.u_stage1_gate.u_icg_17/SE``).

The ECO stage run once more on the clean bank by hand, as the top's second
round runs, reached -0.7 ps at its final stage: its stronger sizes changed
8 cells, so the bank was routed again. A Vt pass on the stage's own route,
as the merger and the top take, keeps every wire and is the next step. It
was not tried in this run, because it changes the bank's settings and so
every stage of the bank and the top.

The clean run
-------------

The clean checkout was a clone of the working repository in a folder of
its own, with an empty build folder. Make built the partitions there at
commit 35e2a28 (``make -j2 THREADS=8`` on the partitions' and the ECO
revision's targets), the top up to its ECO stage at f7d8ce5, and then ran
``make -j2 THREADS=8 signoff`` at c6a05c5. That last make found every
earlier stage up to date by the hashes of its inputs, built the top's
second round, final stage, GDS and views and the ECO revision's top, wrote
the hand-off views of both revisions, ran the sign-off command with
``--record`` on each level in turn and then the project's scripts, and
exited with 2, as it does when a run does not pass. The
merger came out byte-identical to run 029's and the bank did not (see
above). The top's netlist is 030 T1's, and its placement, which reads the
bank's timing views, differs from 030 T1's on.

The top's own stages read:

=====================================  ========================================
Top, clean run                         Flow's figure
=====================================  ========================================
Global route, after repair             -60.7 ps, hold -4.4 ps, no overflow
Route                                  0 violations, 50 minutes
ECO stage, route's extraction          -72.5 ps (TNS -1,667.6 ps)
ECO stage, after sizing                +0.5 ps, hold -23.6 ps; 33 hold cells
ECO stage, on its own route            +1.7 ps, hold -13.4 ps
Second round                           11 hold cells; +1.7 ps, hold -13.4 ps
=====================================  ========================================

The second round ran, since the first one's hold read -13.4 ps, but the
failing endpoints have less than 100 ps of setup slack, so 6 of the 17
under 5 ps took no hold cell, and hold stayed at -13.4 ps.

Sign-off
--------

Each level was judged by the sign-off command with all its checks and
``--record``, which wrote its figures to ``runs/signoff.csv``, in turn.

``build/signoff/hazard_bank``::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 11 pins over; worst load_slew6149/A 0.3236 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed
          fail setup/func/SS: -0.004315 ns (at least 0), u_queues.pending_idle_drain$_SDFF_PN1_/QN
               to u_pipeline.stage1_record[126]$_DFF_P_/D; 2 of 8125 endpoints miss
    PASS  clocks       port_skew/func/SS/clk: 0.038613 ns (at most 0.04445)
    PASS  ir           drop/VSS: 0.18586 % (at most 1)
    SIGNOFF FAIL hazard_bank (not signed off): 25 passed; failed: slack, electrical

``build/signoff/hazard_bank-eco``::

    FAIL  slack        fail setup/func/SS: -0.003795 ns (at least 0), same path; 1 of 8125 endpoints miss
    FAIL  electrical   fail slew/func/SS: 11 pins over, as the bank
    PASS  frozen       7 of 7 items passed
    PASS  goals        cells_added: 43 (at most 250), cells_moved: 0 (at most 250)
    SIGNOFF FAIL hazard_bank-eco (not signed off): 26 passed; failed: slack, electrical

``build/signoff/merger``, byte for byte the database of run 029::

    PASS  slack        setup/func/SS: 0.000128 ns, hold/func/FF: 0.004996 ns
    PASS  clocks       port_skew/func/SS/clk: 0.042713 ns (at most 0.04445)
    SIGNOFF PASS merger: 27 passed

``build/signoff/release_unit``::

    FAIL  slack        fail hold/func/FF: -0.01336 ns (at least 0), cfg_rdata[71]$_DFF_P_/QN
               to u_registers.partition_data[7]$_DFF_P_/D; 5 of 10148 endpoints miss
                       setup/func/SS: 0.000199 ns, in0_data[88] to u_ingress.head_channel0[22]
    FAIL  clocks       fail port_skew/func/SS/clk: 0.074235 ns (at most 0.04445),
               u_ingress.accepted_records[0]$_SDFF_PN0_/CLK at 0.6158, mean 0.5415; 2 of 823 over
    FAIL  electrical   fail slew/func/FF: 11 pins over; worst _19437_/A2 0.3276 ns (at most 0.32)
    FAIL  levels       fail hazard_bank: build/signoff/hazard_bank/report.json says FAIL
    PASS  ir           drop/VDD: 1.9643 % (at most 2), drop/VSS: 1.9413 %
    PASS  power        total: 301.7 mW; each hazard_bank counts with the 60.24 mW of its own run
    PASS  drc          ran 258 rules on 215 of the die's 1071 windows
    SIGNOFF FAIL release_unit (not signed off): 24 passed; failed: slack, clocks, electrical, levels

``u_ingress.accepted_records[0]`` counts the records that the two valids
deliver, for the statistics. Placement put it beside the register block,
which reads it, on the latest leaves of the top's tree. On 030 T2 the worst
port register was ``u_crossbar.bank_record0[396]``, at 59.5 ps.

``build/signoff/release_unit-eco``, the base top's layout with the ECO
bank's abstract and views in all four places::

    FAIL  slack, clocks, electrical   the same items and figures as the base top
    FAIL  levels       fail hazard_bank: build/signoff/hazard_bank-eco/report.json says FAIL
    PASS  frozen       7 of 7 items passed
    PASS  ir           drop/VDD: 1.9643 % (at most 2)
    SIGNOFF FAIL release_unit-eco (not signed off): 25 passed; failed: slack, clocks, electrical, levels

The project's scripts
---------------------

``make signoff`` then ran the project's scripts on the same databases:

=========================  ======  ============================================================
Script                     Result  Figure
=========================  ======  ============================================================
Flat timing                FAIL    func setup -37.9 ps at SS at ``scan_out[7]`` (9 endpoints),
                                   func hold -13.4 ps at FF (17), shift hold -13.4 ps (9)
Flat clock, SS             FAIL    456.7 to 691.3 ps, skew 234.6 ps over 23,654 sinks
Flat clock, FF             FAIL    276.9 to 468.1 ps, skew 191.1 ps
Utilization                FAIL    bank 52.3%, merger 56.3% (54% +/- 1)
SLVT share                 PASS    bank 5.0%, merger 0.8%, top 1.6%, overall 3.5%
Four-state reset           PASS    31 control outputs, none unknown
Latency                    PASS    at most 11 cycles over 48 uncontended records
Scan shift                 PASS    bank 2 chains, merger 2, flat unit 12, ECO bank 2
ECO cell count             PASS    43 added or moved against at most 250
=========================  ======  ============================================================

Against run 028, the flat hold moved from the ingress registers (-19.9 ps)
to the configuration read data (-13.4 ps), and the flat skew grew from
189.4 ps to 234.6 ps, with the top's register block now the latest part
(``u_registers.answer_data[27]`` at 691.3 ps). The flat setup miss at
``scan_out[7]`` runs from the last scan register of ``u_bank3`` to an
output whose budget counts from the mean arrival over every sink; the
top's own sign-off, on the bank's view, passes it.

Run times on eight threads, from make's own lines and under the load of
the other runs on the machine: the bank 91 minutes from its floorplan to
its views (route 59, ECO stage 16), the merger 137 (route 58, ECO stage 60
in three runs, each stopped on DRT-1231 and run again as in run 029), the
ECO revision 19, and the top 158 from synthesis to its views (route 50, ECO
stage 35, second round 48). Each sign-off run of a partition took 11 to 16
minutes, and of a top 47 (the ECO top 31), most of it in DRC.

Not run or not closed
---------------------

- Every miss of the table above stands in ``signoff/pending`` with its
  figure from this run.
- The bank's Vt pass on the ECO stage's own route was not tried, since it
  changes the settings of the bank and so every stage of the bank and the
  top.
- The cause of the bank's different netlists was not found.
- The top's port register skew and hold were not worked on beyond the
  second round.
- The sign-off command's lock check had nothing to compare in the clean
  checkout, which has no lock folder beside it, and reads N/A there; it
  passes in the working checkout.
- 030 T1 and T2, the top on run 029's partitions, were judged once by the
  sign-off command without ``--record``; those databases are not the
  delivered ones.
