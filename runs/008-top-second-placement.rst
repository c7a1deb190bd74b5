Second placement of the top
===========================

The top was placed again after the channel tracker was split into a read
stage and a compare stage (commit 9c3ee4e), from partition views written from
the bank of run 007 and the merger of run 003 E. Command: ``make
release_unit-place THREADS=6`` (four threads for the top's own stages), RTL
of commit e000ba6. Timing is at SS with the committed
``constraints/release_unit/func.sdc`` and ideal clocks; paths into and out of
the partitions use their views, so the figures are estimates.

The die grew to 162.52 by 631.64 um because the merger is now 45.36 um wide
and the bank 149.16 um tall. Every channel stayed within 10 um::

    Channel west strip: 9.99 um
    Channel south strip: 9.98 um
    Channel north strip: 10.02 um
    Channel bank column to merger: 10.01 um
    Channel merger to east edge: 3.00 um

The place stage reported::

    Setup WNS (slow): -134.7 ps
    Setup TNS (slow): -1528.8 ps
    Hold WNS (fast, ideal clock): 6.0 ps
    SLVT: 241 cells, 1.6 %

and static IR at the power grid stage was 0.50% and 0.54% on the assumed
bumps.

The tracker no longer fails. The worst paths now start at the crossbar's
credit counters and end at the tracker's and the ingress stage's load
enables, because one decision, whether every record of the pair has a
credit, steers the pipeline enables of all three top stages. The counter of
bank 3, at the north end of the column, reaches the decision through about
400 ps of buffers::

     2   67.7   67.7 ^ u_crossbar.credit_count[3][0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     1  100.5  209.0 v place9977/Y (BUFx16f_ASAP7_75t_SL)
     1  178.5  387.6 v _11266_/Y (MAJx2_ASAP7_75t_SL)
     5   32.9  455.8 v _11270_/Y (AND2x6_ASAP7_75t_SL)
     2   53.7  597.8 v place8179/Y (BUFx12f_ASAP7_75t_SL)
     2   62.2  903.6 v place8159/Y (BUFx12f_ASAP7_75t_SL)
     1   69.1  972.6 v _20759_/Y (OA211x2_ASAP7_75t_SL)
          0.1  972.7 v u_tracker.pair_valid[1]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
              -134.7   slack (VIOLATED)

    u_ingress.in_ready$_SDFF_PN0_/D     -75.1 (VIOLATED)

==========================  ======================  ==================
Figure                      First placement         Run 008
==========================  ======================  ==================
RTL commit                  before 9c3ee4e          e000ba6
die (um)                    142.32 x 603.64         162.52 x 631.64
WNS at SS (ps)              -351.3                  -134.7
TNS at SS (ps)              -243,640                -1,529
worst endpoints             channel tracker         crossbar advance
hold at FF, ideal (ps)      +1.9                    +6.0
SLVT share                  5.1%                    1.6%
==========================  ======================  ==================

The RTL change that follows: the crossbar keeps, for each bank, registered
flags that it has at least one and at least two credits for the next cycle,
computed from the counts after this cycle's sends and returns. The advance
decision then reads only flops beside the crossbar, and the long run from
bank 3 becomes a flop-to-flop path. The global route of this run had not
finished when this record was written, so its overflow is not given here.
