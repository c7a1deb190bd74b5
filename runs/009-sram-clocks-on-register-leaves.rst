SRAM clock pins on register leaves
==================================

The first clock trees of the bank and the merger (run 009, on the placed
databases of runs 007 and 003 E, commit 714a0d7 plus the new clock-tree
stage) took the SRAM clock pins off the tree before
``clock_tree_synthesis`` and put them back afterwards, as the plan asks.

Hung directly on the nearest register leaf, four merger SRAMs loaded one
leaf buffer with 145 fF, and their clock pins saw 460 ps of slew and 203 ps
of wire delay. Every write-data input then missed hold at FF::

    27  144.78   21.01   36.33  174.59 ^ clkbuf_leaf_12_clk_regs/Y (BUFx12_ASAP7_75t_L)
                459.99  203.35  377.94 ^ u_lanes.g_lane[0].u_high.u_macro/wclk (fakeregfile_128x64)
                                -247.56   slack (VIOLATED)

Hold repair stopped at 6,528 buffers (RSZ-0060). In the bank, one buffer
for all eight hazard SRAM clock pins drove 211 fF and reached them 240 ps
after the flops (source latency 521.8 ps against 281.0 ps).

The fix gives each SRAM a BUFx12 of its own beside its clock pins. All the
buffers of one group hang on the net that drives the nearest register leaf
buffer, so they stand at the same depth as a leaf buffer. The bank's four
hazard SRAMs form one group, and every other SRAM is a group of its own.

==============================  ===============  ===============  ==============
Figure                          leaf, direct     one buffer       buffer each
==============================  ===============  ===============  ==============
merger hold before repair (FF)  -247.6 ps        -                -142.1 ps
merger hold repair              stopped, 6,528   -                passed
bank hazard SRAM latency (SS)   -                521.8 ps         417.0 ps
bank setup before repair (SS)   -                -208.2 ps        -143.9 ps
bank setup after repair (SS)    -                -191.3 ps        -88.5 ps
==============================  ===============  ===============  ==============

With the buffer on the leaf net itself, the hazard SRAMs still arrived
86 ps after the flops (417.0 ps against 331.1 ps at the leaf buffer), which
led to the final choice of the net one stage above the leaf. Its latency is
read in the routed runs that follow. A scan enable that had been constant up
to placement also needed its buffer tree once it was left free (setup -10.4
ns before ``repair_design`` was added to the stage).
