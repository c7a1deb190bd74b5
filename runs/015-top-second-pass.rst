Top second pass: trunk on M6 and M7, gate copies, routing
=========================================================

The top was synthesized again against the merger's interim views of run 014
(its 48.6 um core from the database after its tree, parasitics estimated)
and the bank's views of run 012, then floorplanned, placed and given its
clock tree with the flow of commits 2d88255 and 054037a. The stages ran one
by one outside make's stamps, at five threads.

Clock tree
----------

The trunk and the top's own tree are estimated and routed on M6 and M7
(``CLOCK_WIRE_LAYER``, ``CLOCK_MIN_LAYER``), with a repeater every 120 um.
With the trunk on M4 and M5 (run 013) the top's flops arrived 865 to
1,035 ps after the port. The partitions' pins now arrive within 14 ps of
each other, but the latest still takes about 355 ps, against 300 ps planned,
and the views give about 334 ps inside a bank::

    Partition trunk to u_bank3: 5 repeaters over 519 um
    Partition u_bank0: 11 delay buffers ahead of its clock pin
    Partition u_bank3: clock pin 354.7 ps, flops about 688.8 ps
    Partition u_merger: clock pin 358.7 ps, flops about 691.7 ps
    Partition balance: median 693.1 ps at the top's flops against 689.2 ps, 9 delay buffers on each of 1 roots

The top's six large clock gates became 252 copies, and 720 buffers and 96
dummy loads below them were removed. Hold repair inserted 517 cells (1,554
in run 013).

Setup after the tree is -338.2 ps (TNS -66,920 ps). Both worst groups run
along the 10 um west strip, where the ingress, the tracker and the crossbar
are spread over its 600 um::

    u_ingress.head_record0[69] to u_tracker.read_chain_in_order      -338.2 ps
    in0_valid to u_ingress.g_skid[0].u_skid_gate.u_icg_5/ENA          -241.1 ps
      133.52 1131.82 v place8124/Y (BUFx12f_ASAP7_75t_SL)
       85.20 1443.13 v wire10792/Y (BUFx16f_ASAP7_75t_SL)
       81.20 1524.33 v rebuffer10908/Y (BUFx12f_ASAP7_75t_SL)

Global route
------------

The first global route was still overflowing after 15 of 30 congestion
passes, at about 100 s a pass. Sizing at global route cannot shorten the
strip's wires, so the top was started again with 10 passes, repairing only
slew, capacitance and hold there (``GRT_SETUP_REPAIR = 0``). That route did
not end either: the router kept lifting the non-default rules of clock nets
in the ingress and tracker (GRT-0273) and starting new rounds of passes, and
it had run 155 of them in 2.5 hours when it was stopped at the end of the
session. The top has no routed database from this pass::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_tracker.read_clock_38
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_ingress.g_skid\[1\].u_skid_gate.gated_clk_21
    [INFO GRT-0101] Running extra iterations to remove overflow.

Not done in this pass: a floorplan that gives the ingress and tracker a
compact region at mid-height instead of the 10 um strip, which is where the
top's setup has to be won.
