First synthesis of the bank and the merger
==========================================

Both partitions were synthesized by ORFS with the settings of
``flow/common.mk``: the slang front end, the SS Liberty (``CORNER = WC``), LVT
only (SLVT is left to timing repair), no adder map, ``SYNTH_ARGS = -noabc``
and ``DFFHQx4`` barred, so that every register maps to ``DFFHQN``. Commands::

    make hazard_bank-synth
    make merger-synth

The bank was synthesized first with ``HOLD_QUEUES`` = 32 (commit f0472e8) and
again with 64 (commit ced0077), the value that the package now sets. Both
have ``BANK_BUFFER_DEPTH`` = 8 and ``MERGER_INPUT_DEPTH`` = 8. The merger was
synthesized at f0472e8 and again at 131be80, whose input FIFO compares its
fill at full width.

Cell counts from ``synth_stat.txt``. Buffers are the ``BUFx2`` and ``BUFx3``
that ABC leaves; the floorplan stage removes them before placement.

========================================  ===========  ===========  ========  ========
Figure                                    bank, 32 q.  bank, 64 q.  merger    merger
                                          f0472e8      ced0077      f0472e8   131be80
========================================  ===========  ===========  ========  ========
all cells (macros included)               15,220       18,956       28,704    28,611
buffers                                   1,541        2,063        2,899     2,751
logic cells without buffers and macros    13,673       16,887       25,801    25,856
flops (``DFFHQNx1``)                      2,827        3,436        5,428     5,428
reset synchronizer stages                 2            2            2         2
clock gates (``ICGx1``)                   44           76           40        40
SRAM macros                               6            6            4         4
cell area without macros (um2)            1,970        2,451        3,779     3,811
run time (s, one yosys thread)            94           95           117       93
========================================  ===========  ===========  ========  ========

An earlier bank netlist, from commit 198a6fc (a 3-bit credit counter, 32
queues), had 15,089 cells and 13,553 without buffers.

Against the plan:

- The bank at 64 queues matches the planned 2,400 um2 of cells, at 16,887
  logic cells against the estimate of 20,000. It places at 54.7% in the core
  of 90 x 140 um (run 002, run D), so the core grew to 92 x 147 um.
- The merger is 1.4 times the planned 18,000 cells and 1.7 times the planned
  2,200 um2 of cells. Flops are 42% of its cell area. The four inputs hold
  4,168 of the 5,428 flops (each a 128-bit pin register and seven 128-bit
  buffer slots), and the egress stage 782. At the planned 25 x 245 um the
  merger came to 84% at the floorplan (run 003), so its core was resized.

Not checked here: equivalence of the netlists and any gate-level simulation.
