Bank rebuild with the new clock tree stage
==========================================

The bank was synthesized again with the entry write change of commit
054037a and run through its stages with the flow of 09333cf (HB cells in
hold repair, 12-flop leaves, clock gate copies driving their groups
directly, BUFx24 SRAM clock buffers), on five threads, the late stages one by
one outside make's stamps.

==========================  ===============  ===============
Figure                      run 012          run 017
==========================  ===============  ===============
hold cells after the tree   3,388            656
setup after the tree (SS)   -45.9 ps         -69.2 ps
TNS after the tree          -16,949 ps       -17,234 ps
setup at global route       -63.3 ps         -103.9 ps
hold at global route (FF)   -2.4 ps          +8.2 ps
utilization                 54.8% routed     54% at global route
input buffer endpoints      failing          none failing
detailed route iterations   9,014, 1,850,    10,062, 2,280,
                            1,433, 65, 10,   1,511, stopped
                            10, 0
==========================  ===============  ===============

The input buffer no longer appears among the failing endpoints. The hazard
loop and the paths from the hazard SRAMs' read data into the queue state are
now the worst, by more than in run 012::

    u_entries.gen_ram[3].u_hazard_ram.u_macro to u_queues.pending_queue[3]      -104.4 ps
    u_entries.gen_ram[3].u_hazard_ram.u_macro to u_entries.gen_ram[0] wmask      -93.9 ps
      63.20  259.72 ^ sram_clock_buffer_1/Y (BUFx24_ASAP7_75t_L)
     239.80  505.13 v u_entries.gen_ram[1].u_hazard_ram.u_macro/rdata_out[33] (fakeregfile_128x64)

The SRAM clock buffer still takes 63 ps with two SRAM clock pins of 25 fF,
so the SRAMs launch about 30 ps after the register leaves, and the read
paths lose it. The tree without insertion delays also leaves the gated flops
up to 120 ps after the ungated ones (run 014).

The detailed route was stopped in its fourth iteration at the end of the
working session, with 1,511 violations left after the third. The bank's
routed database and sign-off of record remain those of run 012.

Not done: one SRAM clock buffer for each pin, and a balance of gated against
ungated flops after the gate copies, before the bank is routed again.
