Bank placed with the free-queue count registered
================================================

Run 002 G placed the bank at 64 hold queues and missed 889 ps by 78 ps. Its
worst endpoints were the register read data: the count of 64 free-queue
flags, taken after the B3 bypass of the queue state, fed ``cfg_rdata``
through the STATUS read mux::

    -78 ps  u_queues.pending_queue -> u_registers.cfg_rdata   (6 endpoints)
    -48 ps  hazard SRAM rdata_out -> wmask_in                  (256 endpoints)
    -44 ps  hazard SRAM rdata_out -> credit_available
    -37 ps  hazard SRAM rdata_out -> wdata_in

Commit e000ba6 counts the free flags into a register every cycle, so STATUS
reads the count of the previous cycle. The bench passed all twelve runs on it
(signoff bench, 16 of 16 items). The bank was then synthesized and placed
again with the same scripts, eight threads (``make hazard_bank-place
THREADS=8``)::

    Setup WNS (slow): -29.1 ps
    Setup TNS (slow): -810.9 ps
    Hold WNS (fast, ideal clock): -8.2 ps
    Area: cells and taps 2959.4 um2, macros 3932.5 um2, core 13507.4 um2, utilization 51.0 %
    SLVT: 952 cells, 4.7 %
    Percentage drop  : 0.55 %     (VDD)
    Percentage drop  : 0.51 %     (VSS)
    Total           962501        245154           25.47%             0 /  0 /  0

==========================  ==========  ==========
Figure                      Run 002 G   Run 007
==========================  ==========  ==========
RTL commit                  ced0077     e000ba6
WNS at SS (ps)              -78.0       -29.1
TNS at SS (ps)              -9,755      -811
hold at FF, ideal (ps)      -8.3        -8.2
utilization placed          51.1%       51.0%
SLVT share                  6.4%        4.7%
IR drop VDD / VSS           0.62 / 0.63 0.55 / 0.51
global route overflow       0           0
==========================  ==========  ==========

The bank is now within the -45 ps allowed before routing. The worst paths of
this run were not listed by the placement stage, so which of the hazard loop
paths of run 002 G remain is not known from this run. The hazard loop has no
margin for the hold buffers that its SRAM write pins will need at FF, so the
per-SRAM compare ahead of the select (tried on an unplaced netlist, +10 ps for
about 460 cells) is the next RTL change for it.
