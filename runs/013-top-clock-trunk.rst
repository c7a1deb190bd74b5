Top clock trunk and the top's first full pass
=============================================

The top was synthesized with the crossbar fix (RTL commit 98afdaf) and
placed against interim partition views, written in one session a corner from
the partitions' databases after their clock trees (bank of commit 91c17c3,
merger of 0eb3660, parasitics estimated). The stages ran one by one, outside
make's stamps, because the partitions' routed views did not exist yet::

    Setup WNS (slow): -73.4 ps
    Hold WNS (fast, ideal clock): 5.2 ps
    Cells: 14927 (buffers 3185, flops 2956, scan flops 2952, clock gates 6, taps and endcaps 10754)

The crossbar's advance no longer appears. The worst path is now the channel
tracker's in-order compare (``u_ingress.head_record1[70]`` to
``u_tracker.read_chain_in_order``, -73.4 ps), and bank 3's scan output to
its port is next (-34.9 ps).

Clock tree
----------

Four trees were tried before the one kept:

- The stock tree builder, balancing from the views' clock tree paths,
  clocked the top's flops at about 1,007 ps against 467 ps at the bank
  pins. A first view from placed partitions (974 fF on its clock pin, a
  421 ps tree path) had made it add over 500 delay buffers.
- The partition pins as a net of their own (``-clk_nets``): the builder
  skipped that net (CTS-0041, one sink), and once the gated nets were
  listed it left 204 crossbar flops without a clock.
- Kept: the partition pins leave the clock net before the tree, and each
  gets a chain of repeaters from the port, one every 60 um (1 to 9 stages).
  Early pins are held back to the latest by buffers of their own (bank 0
  took 14, bank 1 10, bank 2 5, the merger 4), and each root of the top's
  tree gets a delay chain until the median top flop arrives with the
  partitions' flops (pin arrival plus the view's tree path)::

    Partition u_bank0: clock pin 401.7 ps, flops about 735.8 ps
    Partition u_bank3: clock pin 409.2 ps, flops about 743.3 ps
    Partition balance: median 751.8 ps at the top's flops against 748.1 ps, 9 delay buffers on each of 1 roots
    Setup WNS (slow): -236.7 ps
    Hold WNS (fast): 10.0 ps

Measured flat by ``scripts/clock_tree.tcl`` on all five netlists, with the
routed bank's extraction and estimates for the merger and the top, the unit
misses both clock targets at both corners::

    clock_tree slow clk insertion 651.4 to 1035.2 ps, skew 383.8 ps over 22143 sinks,
      latest u_crossbar.bank_valid1[0]$_SDFF_PN0_/CLK, earliest u_bank0/u_hold.append_data[77]$_DFF_P_/CLK: FAIL
    clock_tree fast clk insertion 393.4 to 794.3 ps, skew 400.9 ps over 22143 sinks: FAIL

Flat timing on the same inputs (``scripts/flat_timing.sh``)::

    flat_timing func slow setup -225.1 ps, TNS -265477.1 ps, 4471 endpoints failing
    flat_timing func slow hold -117.3 ps, 719 endpoints failing
    flat_timing func fast hold -158.2 ps, 1956 endpoints failing, worst at u_crossbar.credit_count[3][1]$_SDFF_PN0_/D
    flat_timing shift slow setup 676.3 ps: PASS
    flat_timing shift slow hold -108.8 ps, 17 endpoints failing
    flat_timing shift fast hold -158.2 ps, 85 endpoints failing

The trunk alone takes 400 ps to the pins and the partitions' trees about
335 ps, so the sum is over 595 ps before any skew. The gated branches of
the top (crossbar and ingress records) arrive up to 285 ps after the
median. The causes to work on next are the trunk's delay (repeaters on M7
with a non-default rule, as the plan has it, in place of chains every
60 um on the lower layers) and the delay buffers that the tree builder puts
at a partition's root to balance its gated branches (five in the bank's
first tree, run 009).

The top was not routed in this pass. Its GDS was written from the database
after the tree, without signal wires, and judged by the sign-off command
(run 013 in the table). With estimated parasitics its own final report
read -394.6 ps of setup and -182.2 ps of hold at FF, because no repair ran
on those estimates after the tree.

==========================  ==================  ==================
Figure                      run 008             run 013
==========================  ==================  ==================
RTL commit                  e000ba6             98afdaf
WNS placed (SS)             -134.7 ps           -73.4 ps
WNS after the tree (SS)     -                   -236.7 ps
hold after the tree (FF)    -                   +10.0 ps
hold buffers                -                   1,554
flat insertion (SS)         -                   651.4 to 1,035.2 ps
flat skew (SS / FF)         -                   383.8 / 400.9 ps
flat setup, func (SS)       -                   -225.1 ps
flat hold, func (FF)        -                   -158.2 ps
==========================  ==================  ==================

Sign-off
--------

``signoff run signoff/release_unit.toml`` judged that GDS with the interim
partition views (``build/signoff/release_unit``). The checks that read the
netlist passed: design, bench, coverage, size, gatesim on the final
netlist, equiv, rtl, crossings with the handshake synchronizers, the
qualified request and answer words and both resets listed, placement,
macros, grid and antenna. Structure found 10 unread ingress inputs
(``in0_data[0]`` to ``[3]``, ``in1_data[0]`` and five more) that have no
written reason yet. Routing, LVS and every check that needs extraction
could not judge a layout without signal wires (``error run: extraction
found no routed net``). A first attempt stopped in the gate simulation,
because the final netlist declared the trunk's chain names twice (a net
and a cell of the same name); the final stage now renames such nets.
