Release unit scan chains
========================

All flops of the release unit are SDFH scan flops, except the two stages of
each reset synchronizer, which have an asynchronous set and no scan twin. The
scan ports are allocated as in the Release unit implementation plan, section
Scan and clock gating. A level stitches only the flops it contains. At the top the
banks and the merger are macros, so chains 0 to 9 cross the top as wires and
port buffers, and the top stitches chain 10 from its ``clk`` flops and chain
11 from its ``pclk`` flops.

A level names its chains in its settings as pairs of chain index and clock
port (``SCAN_CHAINS``):

=============  ==================  =========================================
Level          ``SCAN_CHAINS``     Chains
=============  ==================  =========================================
hazard_bank    ``0 clk 1 clk``     two ``clk`` chains, lengths within 1 flop
merger         ``0 clk 1 clk``     two ``clk`` chains, lengths within 1 flop
release_unit   ``10 clk 11 pclk``  one chain a clock
=============  ==================  =========================================

Each chain stays on one clock tree. Flops behind clock gates are on branches
of the same tree, so no chain changes tree and no lockup latch is placed. SDFH
has only QN, so each stage inverts. A chain of odd length returns its input
inverted.

Stitching
---------

``flow/scripts/scan_stitch.tcl`` defines ``stitch_scan_chains``. The
clock-tree stage calls it once the tree is built, before timing repair, so
that the scan nets are buffered and repaired like every other net. Stitched
at global placement instead, 4,776 of the merger's scan inputs missed hold
after the tree (runs table, run 010). The scan ports then get a port buffer
each. The proc works as follows:

- The clock of each SDFH flop is traced from ``CLK`` back through buffers,
  inverters and clock gates to an input port. A flop whose clock does not
  trace, or whose clock has no chain in ``SCAN_CHAINS``, stops the flow.
- The placeholders are removed. Floorplan ties each ``SI`` to the ``QN`` of
  the same flop, and global placement ties the spare flops' ``SI`` low. Any other
  source on an ``SI`` stops the flow, so a database is never stitched twice.
- Synchronizer first stages are found as flops whose ``D`` comes, through
  buffers and inverters only, from a flop on the other clock. At the top these
  are the first stages of ``u_sync_request``, ``u_sync_acknowledge`` and
  ``u_sync_alive``. Each first stage is kept with its second stage, so its
  ``QN`` reaches only ``D`` and ``SI`` of the second stage, and no chain ends
  on a first stage.
- The flops of one clock are grouped by clock leaf. The leaves are ordered
  along a Moore curve laid over their centres, and the flops of each leaf
  along the same kind of curve over their own positions, so that a scan path
  crosses between leaves only at a leaf's end. This closed Hilbert curve
  keeps neighbours on the curve near each other on the die, and its two ends
  are placed on the side of the box that faces the scan ports. The order is
  then cut into as many chains as the clock has ports, with lengths within
  one flop.
- In the bank (``SCAN_END_NEAR_PORT``) each chain then ends on its flop
  nearest its ``scan_out`` pin, a synchronizer stage aside, because a chain
  that ended on a flop far from its pin missed the top's budget for
  ``scan_out`` in func mode (run 026, -17.3 ps; passes from run 027).
- Each ``SI`` joins the previous flop's ``QN``, and the first joins
  ``scan_in``. ``scan_out`` leaves the tie cell that the RTL gave it for the
  last flop's ``QN``, and the tie cell is removed.
- ``build/LEVEL/scan_chains.rpt`` lists each chain with its clock, its length,
  the wire between cell centres and its flops in shift order. The chain check
  below then runs on the result.

The setup and hold checks of the SDFH ``SI`` pin include arcs without a
condition, so the shift paths are timed in ``func`` as well as in ``shift``.

Chain check
-----------

``flow/scripts/scan_check.tcl`` defines ``check_scan_chains``. It traces each
chain from ``scan_in`` through ``SI`` and ``QN``, and through any buffers and
inverters that repair has put on the way, to ``scan_out``. It prints one line
a chain and fails unless:

- each SDFH flop is on exactly one chain, and each chain in ``SCAN_CHAINS``
  is whole,
- a chain holds flops of its declared clock only,
- a synchronizer first stage is followed by its second stage, and the
  second stage's ``D`` and ``SI`` are the only loads of its ``QN``,
- chains on one clock differ by at most one flop. Chains on different clocks
  are not compared, because they cannot share flops.

The floorplan check runs it on the placed database in CI.
``tests/cases/scan/bad_chain.tcl`` damages a stitched database for that check:
it moves the second flop of the shorter of the first two chains into the other
one. In a partition the two chains then differ by three flops, and at the top a
``pclk`` flop lands in the ``clk`` chain.

Scan shift simulation
---------------------

``scripts/scan_shift.py`` simulates a shift through all chains of a level in
Icarus. It reads the gate-level netlists of the level and, at the top, of the
partitions, and the ``scan_chains.rpt`` of each. For every bit of
``scan_in`` it traces the chain through the netlist, into and out of the
partitions, and compares each part with the report of its level. It then
writes a testbench that holds ``scan_en``, ``test_mode``, ``rst_n`` and
``presetn`` at 1 and the other inputs at 0, and runs ``clk`` and ``pclk`` at
200 MHz, ``pclk`` 1 ns later. At the falling edge of its clock each chain is
sampled and then driven with the pattern ``0011 0101``, eight zeros and a
single 1 as a marker.

A chain passes when the pattern leaves ``scan_out`` the report's length
later, to the cycle, inverted when the length plus the inverters on its links is odd.
Any other outcome, a chain that cannot be traced or a netlist that differs
from the report fails, and the script exits with 1.

The cell models are written into the work folder by
``scripts/liberty_models.py`` from the kit's Liberty files: each ``function``
becomes a continuous assignment, each ``ff`` group a flop with non-blocking
assignments, and the clock gate's ``statetable`` a latch. A clock that passes
buffers and clock gates therefore reaches its flops before any data moves,
even without delays. The SRAMs use the models in ``rtl/models``, and cells
with no Liberty entry and no connection (taps, fill) become empty modules.

::

  scripts/scan_shift.py --top hazard_bank --netlist build/hazard_bank/9_final.v \
    --chains build/hazard_bank/scan_chains.rpt --work build/hazard_bank/scan_shift

At the top, the netlists and reports of ``hazard_bank`` and ``merger`` are
given as well. ``tests/cases/scan/short_chain.awk`` takes the last flop out of
chain 0 of a report, and the simulation of that report must fail.

Results
-------

We stitched the present global-placement databases of the three levels with
``stitch_scan_chains`` in a separate OpenROAD session (4 threads), wrote their
netlists, and ran the check and the simulation on them. The final netlists are
not simulated yet, and the chains have not yet been through repair, the clock
tree and routing.

=============  =====  =====  =====  ==========  =============
Level          Chain  Clock  Flops  Wire (um)   Shift
=============  =====  =====  =====  ==========  =============
hazard_bank    0      clk    1724   2966        pass
hazard_bank    1      clk    1723   3466        pass, inverted
merger         0      clk    2714   3924        pass
merger         1      clk    2714   3794        pass
release_unit   10     clk    2853   5505        pass, inverted
release_unit   11     pclk   85     1632        pass, inverted
=============  =====  =====  =====  ==========  =============

Stitching took 1.5 s for the bank, 4.4 s for the merger and 2.1 s for the top.
The simulation of the flat top, with four banks and the merger, passed on all
12 chains in about 5 minutes. On the stitched bank we also ran port buffering
and ``repair_design`` as placement does. The check then traced both chains
through the new port buffers, and the simulation of that netlist passed. The check failed on ``bad_chain.tcl`` at all three
levels and the simulation failed on ``short_chain.awk``.

On the final netlists of this pass (``make LEVEL-scan-shift``), the bank's
chains stitched at global placement (run 012) and the merger's and top's
stitched after the tree (runs 011 B and 013), every chain of every level
shifted its pattern through:

=============  ======================  ==========================  ========
Level          Chains                  Lengths                     Shift
=============  ======================  ==========================  ========
hazard_bank    0, 1                    1724, 1723                  pass
merger         0, 1                    2714, 2714                  pass
release_unit   0 to 11, flat           partitions' chains, 2867,   pass
                                       85
=============  ======================  ==========================  ========

The merger's and the top's final netlists come from databases before
detailed routing, which adds no cell that a chain passes through.

Two figures limit the shift:

- The top's ``clk`` chain has 2853 flops, more than any partition chain, so a
  full load of the unit takes 2853 cycles (14.3 us at 200 MHz).
- The scan ports are on the south edge and the APB flops under the north edge,
  so chain 11 starts and ends with wires of about 500 um, which repair must
  buffer.
