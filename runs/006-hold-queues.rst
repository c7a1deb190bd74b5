Choice of HOLD_QUEUES
=====================

The number of hold queues a bank is set from the first synthesis so that a
bank comes nearest the planned 20,000 cells. The three legal values were
synthesized from the RTL of commit 131be80, with only the package value
changed, using the same Yosys script: slang front
end, flat synthesis, ``abc`` with the flow's ``abc_speed`` script at 889 ps,
ASAP7 LVT SS, the flow's dont-use list, tie cells mapped. The counts
include tie cells and no buffers from repair.

===========  ========  =============  ===========
HOLD_QUEUES  Cells     Cell area um2  Queue depth
===========  ========  =============  ===========
16           13,077    1,695          32
32           14,830    1,944          16
64           18,401    2,434          8
===========  ========  =============  ===========

64 queues come nearest 20,000 cells and match the plan's 2,400 um2 of
cells, so the package now sets ``HOLD_QUEUES = 64``. The bank is still about
8% under its estimate at that value. Nothing was added or removed to close
the difference.

The ORFS synthesis of run 001 (32 queues) gave 13,673 logic cells without
buffers, against 14,830 here, because its mapping differs (``-noabc`` path
and buffer removal). The placed figures of the bank at 64 queues are in the
bank's placement record once it has run on this value.

The testbench takes every size from the package; all twelve runs passed at
64 (signoff bench, 16 of 16 items).
