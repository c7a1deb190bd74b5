Ninth pass: the top's reset distribution by routed-database ECO, the merger's route to its end
===============================================================================================

This pass takes the top's worst path to its cause and mends it on the routed
database, adds bumps over the top's IR hot spot, runs the merger's detailed
route to the end of its iterations and repairs what the router left, and
adds two tests for mutant survivors. The top and the merger ran by hand in
scratch folders (``build/t024e``, ``build/m023r``), with the settings of the
commit named in each row.

Top
---

Run 023's top missed setup by 72.1 ps from the core reset synchronizer's
second stage to seven of its nine registered copies. The path left the
synchronizer in the south-west corner, ran up the west strip through five
buffers to the logic that joins the synchronizer's output with its test
bypass, placed at 497 um beside the registers' copy, and came back down to
the copies at 278 to 317 um::

    0.6722 v u_reset_core.u_stage2/QN (DFFASRHQNx1_ASAP7_75t_L)
    1.0397 v place7763/Y (BUFx3_ASAP7_75t_L)        (6.2, 394.7)
    1.1482 ^ _17510_/Y (NAND2x1_ASAP7_75t_L)         (7.0, 497.6)
    1.3206 v place6258/Y (BUFx5_ASAP7_75t_L)         (5.2, 403.1)
    1.4091 v u_reset_core_copy_bank0.copy_n$_DFF_P_/D    (5.3, 278.9)
   -0.0721   slack (VIOLATED)

Global placement had pulled that logic towards the registers' region, where
the bypass gates of the registers' own reset also sit. The new stage
``route_eco`` (``flow/scripts/route_eco.tcl``) runs on the routed database.
It traces the fan-in of each copy's D pin back to the synchronizer and the
ports, moves the four logic cells of that cone to the copy nearest the
synchronizer, removes the eight wire buffers that served only the cone,
repairs design and setup on the placement estimate, legalizes only new and
changed cells, and routes again only the nets whose pins or cells changed::

    Reset cone: 4 logic cells (_22939_, _17510_, _17509_, _17512_) move to u_reset_core_copy_crossbar.copy_n$_DFF_P_ at (4.7, 278.1)
    Reset cone: 8 wire buffers removed (place6258, place6259, wire8462, place7763, place7764, place7765, place7766, place7767)
    Cells added 21, changed 12, removed 8
    Nets routed again: 46
    [INFO DRT-0199]   Number of violations = 0.

Two attempts failed first, and the script records why:

- With the incremental global router started before the edits, the
  resizer's own buffer removal stopped in it (GRT-0703, no segment at a
  moved pin). The router now starts after the edits, and each touched net
  has one pin taken off and put back, so that the router routes it.
- With the base timed by an extraction in the same session, the detailed
  router began to route the whole top again (147,675 violations at a fifth
  of its first iteration, against 39 without the extraction). The ECO reads
  the placement estimate only, and the final stage's extraction judges it.

==================================  ========  ==========  ========  ===========  =======================================
Build (commit)                      Setup     TNS         Hold FF   Route        Note
==================================  ========  ==========  ========  ===========  =======================================
023 H, final (fb1ac47)              -72.1     -1,085      +1.1      0            reset copies, 100 endpoints
024 E, route_eco and final          -47.2     -597.8      +1.1      0            21 new nets left unrouted
024 F, route_eco and final          -47.4     -611.7      +1.2      0            46 nets, every one routed
==================================  ========  ==========  ========  ===========  =======================================

The sign-off of 024 E (every check but DRC and LVS) failed routing and
parasitics on 21 open nets, all of them nets that design repair had created
on the new buffers::

    fail opens: 21 of 20236 signal nets open: net9819 (_18064_/A2 on M1 at 5.535 501.273 um does not reach place6331/A), ...

They had neither guides nor wires. The incremental global router knew only
the nets that existed when it started, so it routed the 25 old nets whose
pins were taken off and put back, and never saw the new ones, and the
detailed router routes only nets with guides and reports no open net. In
024 F such a net is made again under its own name once the router has
started, with its pins moved over, and the stage now stops if a touched net
is left without wires. The figures above are the flow's own; 024 F's
sign-off is given below.

The worst paths left are not the reset's::

    -47.22 u_ingress.head_record1[77]$_DFF_P_ -> u_tracker.read_chain_in_order$_DFF_P_
    -47.03 u_bank2 -> scan_out[4]
    -24.60 u_registers.partition_select[0]$_DFFE_PP_ -> u_registers.partition_data[0]$_DFF_P_
    -21.73 u_bank3 -> scan_out[6]

The first crosses from the ingress to the tracker through two BUFx3 of
166 ps and a sequence compare, and its capture flop is clocked 105 ps before
its launch flop. The second is bank 2's chain output, 532 ps after the
bank's clock pin, taken through five buffers to its port in functional mode.
Neither was repaired on the placement estimate, which read them about 30 ps
better than the extraction.

Sign-off of 024 F, every check but DRC and LVS (``--only``, out folder
``build/signoff/release_unit-t024f``), on the merger's global-route views:
routing, parasitics, IR, power, clocks, hold, equivalence, RTL, crossings,
SDC, bench, coverage, mutants and gate-level simulation pass::

    SIGNOFF PARTIAL release_unit (not signed off): 24 passed; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults; not run: drc, lvs, record

    fail setup/func/SS: -0.047169 ns (at least 0), u_ingress.head_record1[77]$_DFF_P_/QN to u_tracker.read_chain_in_order$_DFF_P_/D; 96 of 10159 endpoints miss, by 0.6041 ns in all
    fail output_setup/func/SS: -0.042954 ns (at least 0), u_bank2/scan_out[0] to scan_out[4]; 2 of 307 endpoints miss, by 0.06028 ns in all
    fail slew/func/SS: 4 pins over; worst u_ingress.head_record1[72]$_DFF_P_/D 0.3793 ns (at most 0.32), u_tracker.pair_record0[83]$_DFF_P_/D 0.3426 ns (at most 0.32)

The four slew misses are nets of about 100 um from the west strip across
the bank column to the column's east edge (or back), driven by a BUFx2 or a
BUFx5. Design repair at global route and in the ECO stage passed them on
their estimates. Reading the route's own extraction in a session of its
own, and resizing the drivers that it names, is the next step for the ECO
stage. DRC and LVS were left out because the merger has no final GDS since
run 020, so both would have judged the merger's unfinished route again.

Static IR
---------

Run 023's top read 2.65% on VDD against 2% at a clock wire buffer in the
middle of the west strip (7.2, 237.9), with 4,524 pins over 2% between
180 um and 290 um, between two VDD bumps 50 um apart. A bump pair now
stands over that spot (``HOT_SPOTS``, ``die 5.0 235.0``). The bump map is
generated at the grid stage, and was written again for this top by the same
script on its grid database, since the grid itself does not change.

Three pairs followed, each over the spot that the previous sign-off named::

    fail drop/VDD: 2.1851 % (at most 2), 15.3 mV at clkbuf_leaf_7_clk (7.398, 194.67)   pair at (5, 235)
    fail drop/VDD: 2.025 % (at most 2), 14.2 mV at clkbuf_4_6__f_clk (114.858, 222.75)  pairs at (5, 190) and (5, 235)
    pass drop/VDD: 1.8667 % (at most 2), 13.1 mV at clkbuf_leaf_26_clk (7.398, 282.69)  and a pair at (112, 235)
    pass drop/VSS: 1.9423 % (at most 2), 13.6 mV at clkbuf_leaf_50_clk (7.398, 513.54)

Every hot spot of the top is a clock buffer in the 10 um west strip or
beside the merger, so the drop comes from the clock's current in a narrow
strip of grid, not from the distance to a bump. A wider strip or straps of
its own over the clock column would remove the need for these bumps, and
would need the top to be built again from its floorplan.

Merger
------

Run 023's route of the merger (run 022's global route in ``build/m022d``)
was stopped by the landing in its fifteenth iteration. This pass ran the same
global route again on twelve threads with the route set to end after
iteration 14 (``ROUTE_ITERATIONS = 14``). It repeated run 023's counts
exactly, 31,726 after the first iteration down to 72, 45, 43 and 43 after
the eleventh to fourteenth, in 3 hours, and then began a fifteenth, since
the router counts its last iteration from zero. That iteration, on stubborn
tiles, grew by about 9 GB for each tenth of its tiles (14.7 GB at 10%,
23.4 GB at 20%), as it had on eight threads in run 023, and would not have
fitted the machine's 47 GB. It was stopped, which lost the route, since the
router writes nothing before its end::

    [INFO DRT-0199]   Number of violations = 43.
    [INFO DRT-0195] Start 14th stubborn tiles iteration.
        Completing 10% with 43 violations.
        elapsed time = 00:04:35, memory = 14734.38 (MB).
        Completing 20% with 43 violations.
        elapsed time = 00:09:20, memory = 23438.71 (MB).

The merger now ends its route at iteration 13 (``ROUTE_ITERATIONS = 13``),
and the routed-database ECO stage (``route_eco``, the merger's next stage in
make) routes again the nets that the route's violations name, with every
signal net of a cell named there. The route was started again from the same
global route on fourteen threads (``build/m023r``). It ended after
fourteen iterations in 2 hours 44 minutes with the same 43 violations and
saved its database; its ECO stage has not run yet. Its ECO stage, final stage, views and sign-off, the top's
DRC and LVS against its GDS, the ECO top's sign-off and the flat scripts
wait for it.

Bench
-----

The top's mutant run of run 023 left survivors 24, 93, 100 and 102. Two new
tests, written from the specification, kill two of them, each seen to fail
on a copy of the RTL with the mutation applied by hand:

- ``test_mode_reset_bypass`` (run ``core_reset``) times ``in0_ready`` after a
  release of ``rst_n``: edge 146 in functional mode and edge 141 in test
  mode, where the synchronizers and the reset copies are bypassed. Mutant 24
  (test mode ignored in bank 3's reset copy) releases one edge late.
- ``owner_lookup_behind_allocation`` (run ``queues``) sends gap, gap, next,
  next to every queue of every bank, so that each next record finds its
  owner through the queue-state bypass. Mutant 100 (the owner compare
  inverted there) appends 128 records to the wrong queues.

The sign-off's mutant run on the same draw then caught 30 of 30 and 18 of
20 in control logic. Survivors 93 (the tracker's reset copy stuck released)
and 102 (the configuration write strobe loaded in every cycle) are argued in
the verification plan to change nothing at the ports, which is reasoning
and not a proof.
