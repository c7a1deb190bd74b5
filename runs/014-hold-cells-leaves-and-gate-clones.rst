Hold delay cells, short clock leaves and clock gate copies
==========================================================

Three faults of the first full pass (runs 011 B, 012 and 013) had one
source, the clock tree stage, so they were fixed together and the merger was
rebuilt from its floorplan after each step (flow of this commit, eight
threads).

Hold buffers
------------

Of the merger's 5,052 hold cells after its tree (run 011 B), 2,633 led to
SRAM write data pins and 2,012 to flop D pins. The fake SRAMs need 50 ps of
hold, 55 ps derated, and the platform bars the HB delay cells along with the
other ``xp`` cells, so hold repair built each delay from BUFx2 stages of
about 10 ps at FF. Hold repair alone now takes the four HB cells
(``HOLD_DELAY_CELLS``); every other repair still works without them.

Clock leaves
------------

The bank's clock slew of 170 ps at TT (limit 60 ps, 181 pins, run 012)
came from its leaves, not from the gated branches. The leaf net of
``u_pipeline.stage2_record[64]`` has 18 flops in a box of 27 by 10 um, but
its route in the final DEF is 32 um of M2 and 88 um of M3, 4.6 kOhm in the
extraction::

     18   28.2   10.2   20.2  211.9 ^ clkbuf_4_6_0_u_pipeline.stage2_clock/Y (BUFx12_ASAP7_75t_L)
               170.0   56.5  268.4 ^ u_pipeline.stage2_record[64]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Global routing keeps the upper and lower trunk nets on M4 and M5, but a leaf
net is routed on the signal layers. Leaves now gather at most 12 flops
within 20 um (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``; they were 24
and 60).

Clock gates
-----------

With both changes the merger's worst setup after the tree went from -2.7 ps
to -27.0 ps, from ``out_ready`` to the egress clock gates, and the top's was
-228 ps from ``in0_valid`` to the ingress gates. The tree builder treats a
clock gate as one sink near the root and builds a subtree below it, so the
gate's clock pin arrived up to 300 ps ahead of the flops whose clock sets the
port budgets::

    446.89 ^ u_ingress.g_skid[0].u_skid_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
    649.62 ^ u_ingress.g_skid[0].record1[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     11.31 1238.53 ^ u_ingress.u_head_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
    -227.96   slack (VIOLATED)

Every gate that drives more than 12 flops is now copied for each group of at
most 12 of its flops, split by location, before the tree is built, and each
copy is an ICGx3 beside its group. The merger's 40 large gates now stand as
640, the bank's 12 as 192.

Outline
-------

The copies and the hold cells left the merger at 60% after its tree, against
54%, in a core of 43.2 um. Its core is now 48.6 um wide (245 um tall), and
the top's die grows by the same 5.4 um.

Figures
-------

Merger after the clock-tree stage (flow, slow and fast corners):

=============================  =========  =========  =========  ==========
Figure                         011 B      leaves,    gate       core
                                          HB cells   copies     48.6 um
=============================  =========  =========  =========  ==========
hold cells                     5,052      1,636      1,607      1,601
setup WNS (SS)                 -2.7 ps    -27.0 ps   -5.2 ps    +2.1 ps
hold WNS (FF)                  +9.8 ps    +10.0 ps   +9.8 ps    +10.0 ps
utilization                    58% (grt)  56%        60%        53%
=============================  =========  =========  =========  ==========

At global route the widened merger reads -20.5 ps of setup and +8.7 ps of
hold at 53%, with one overflowing edge at the west pins (capacity 10, usage
11), against -84.2 ps, 58% and one edge in run 011 B. Its global-route stage
took 200 s instead of 71 minutes.

The bank's tree stage with the same flow inserted 628 hold cells (3,388 in
run 012) and left -60.7 ps of setup at 54% (TNS -38,428 ps). Its worst
endpoints are the input buffer's entries, 1,020 of 1,535 failing ones,
reached from ``in0_valid`` through two data selects with 60% of the period
outside, and the copies of the entries' clock gates::

    533.40  824.67 v input external delay
     15.20 1055.82 v u_input_buffer.gen_entry[4].u_clock_gate.u_icg_7/ENA (ICGx3_ASAP7_75t_L)
      0.52 1067.37 ^ u_input_buffer.gen_entry[4].u_clock_gate.u_icg_7/CLK (ICGx3_ASAP7_75t_L)
    -60.67   slack (VIOLATED)

Gated groups
------------

Even over a dozen flops the tree builder put a root buffer and one branch
level below each copy, so the copy's clock pin still stood about 70 ps ahead
of its flops. Those buffers and their dummy loads are now removed after the
tree is built, and the tree is built without insertion delays, so that no
delay buffers stand in for the removed levels. On the bank's placed database
of this run (RTL of e000ba6), 879 buffers and 74 dummy loads went::

    Clock gates: 12 split into groups, 229 copies added
    Gated groups: 879 buffers and 74 dummy loads removed
    Setup WNS (slow): -37.8 ps
    Setup TNS (slow): -3887.5 ps
    Hold WNS (fast): 10.1 ps

The worst path is the hazard loop again (``gen_ram[0]`` read to
``gen_ram[1]`` write). The price is skew inside the bank: the gated flops
now arrive up to 120 ps after the ungated ones (200.5 to 322.0 ps at SS),
against 40 ps planned.

The bank's RTL takes one select off the entry write path as well: each
entry selects ``in0_data`` only when it takes the first record and ``in0``
has one, so ``in0_valid`` passes one gate before the select of each entry's
128 flops, instead of a shared select and then the entry's own.
