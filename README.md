# Release unit

The release unit is the gap-tolerant market-data release block of a
feed-handler NIC. It takes two streams of parsed 128-bit records from the feed
parser, tracks 32 multicast channels, checks each instrument's sequence in
one of four hazard banks, holds the records of an instrument that has seen a
gap until a snapshot or gap-fill arrives, and hands the records to the host
DMA as one 256-bit stream. It is built in ASAP7 at 1.125 GHz (889 ps at SS),
with two hardened partitions (`hazard_bank`, placed four times, and `merger`)
under the top `release_unit`, and 28 SRAMs.

![Routed top with its four banks and the merger](runs/release_unit_final.png)

One `make signoff` ran from a clean checkout to its end in run 030 (record
`runs/030-make-signoff-from-clean.rst`): every level of both revisions was
built to GDS from an empty build folder, `make handoff` wrote the views,
the sign-off command judged every level with `--record`, and the project's
own scripts ran on those databases. The design is **not signed off**. The
merger gives SIGNOFF PASS. The bank and its ECO revision miss setup by 4.3
ps and 3.8 ps and the slew limit by 3.6 ps at 11 pins. The top and its ECO
revision miss hold at FF by 13.4 ps at five configuration registers, the
port register skew limit by 29.8 ps at one ingress register and the slew
limit at FF at 11 pins. Of the project's own checks, flat timing, the flat
clock and the merger's utilization fail. Each miss stands in
`signoff/pending` with its figure from that run. Release 1.0 has not been
made.

![Routed bank](runs/hazard_bank_final.png)

## Targets and results

Every figure comes from run 030, `make -j2 THREADS=8 signoff` on a clean
checkout with an empty build folder (record
`runs/030-make-signoff-from-clean.rst`, rows in `runs/table.rst`, figures
in `runs/signoff.csv`). Its partitions were built at commit 35e2a28, the
top's stages up to its ECO stage at f7d8ce5, and the rest at c6a05c5, whose
flow files for the earlier stages are the same, as their stage hashes
showed. Timing is at SS for setup and FF for hold, with 5% OCV. Figures
that rest on the fake SRAMs' typical-only views, or on partition views,
are estimates.

| Target | Limit | Measured | Verdict |
|---|---|---|---|
| Setup, hazard_bank | no negative slack | -4.3 ps at SS, 2 endpoints (`stage1_record[126]`) | fails |
| Setup, ECO revision of the bank | as above | -3.8 ps at SS, 1 endpoint | fails |
| Setup, merger | as above | +0.13 ps | passes |
| Setup, release_unit | as above | +0.2 ps at SS (sign-off; the ECO top the same) | passes |
| Hold at FF | no negative slack | bank +6.8 ps, ECO bank +6.8 ps, merger +5.0 ps, top -13.4 ps at `u_registers.partition_data[7]`, 5 endpoints | fails at the top |
| Port register skew | 5% of the period (44.45 ps) | bank 38.6 ps, ECO bank 38.5 ps, merger 42.7 ps, top 74.2 ps at `u_ingress.accepted_records[0]` | fails at the top |
| Slew | Liberty limits (320 ps) | bank and ECO bank 11 pins over at SS (323.6 ps at `load_slew6149/A`), top and ECO top 11 pins over at FF (327.6 ps); the merger passes | fails |
| Routing, DRC, LVS | no violation; no error beyond a stock block's | every level routed with no violation; DRC and LVS pass on every level (the top's DRC on the windows that the deck drew) | passes |
| Flat timing | no negative slack | func setup -37.9 ps at SS at `scan_out[7]` (9 endpoints); func hold -13.4 ps at FF (17) and shift hold -13.4 ps (9), the configuration read data; func SS hold, shift setup and SS hold pass | fails |
| Clock insertion, flat | at most 595 ps | 456.7 to 691.3 ps at SS, 276.9 to 468.1 ps at FF | fails |
| Clock skew, flat | at most 100 ps | 234.6 ps at SS, 191.1 ps at FF; the top's register block arrives last | fails |
| Throughput, workload run | at least 1.99 records a cycle | 1.998 | passes |
| Latency of a non-suspect record | at most 12 cycles | at most 11 over 48 uncontended records (`scripts/latency.py --run`) | passes |
| Utilization (routed) | bank 52%, merger 54%, each +/- 1 | bank 52.3%, merger 56.3% (`scripts/utilization.py`); the merger's outline meets its area goal | fails |
| Scan shift | every chain | passes through every chain of the bank (2), the ECO bank (2), the merger (2) and the flat unit (12) | passes |
| SLVT share | at most 32% a level and overall | bank 5.0%, merger 0.8%, top 1.6%, overall 3.5% (`scripts/vt_share.py`) | passes |
| Static IR drop | 1% a partition, 2% the top | bank 0.19%, merger 0.64%, top 1.96% on VDD and 1.94% on VSS (at the assumed bumps) | passes |
| Power, workload run (TT) | none | bank 60.2 mW, merger 45.7 mW, top 301.7 mW with each bank and the merger counted at their own runs' power | - |
| Coverage | 90% of lines and branches | 100% and 100% on the bank and the merger, 99.8% and 99.8% on the top | passes |
| Mutants | 85% of 30, 70% of 20 control | bank 93.3% and 90%, merger 90% and 95%, top 100% and 90% | passes |
| ECO cells added or moved | at most 250 a bank | 43 added, none moved (sign-off goals) and `scripts/eco_count.py` | passes |
| Four-state reset | no control output unknown | 31 control outputs, none unknown (`scripts/four_state_reset.py`) | passes |

## Outlines

Outlines against the goals that the limits give (the partitions' are those of run 021):

| Level | Die (um) | Die area (um2) | Goal (um2) | Stage reached in run 030 |
|---|---|---|---|---|
| hazard_bank | 97.46 x 146.26 (1.50:1) | 14,254 | at most 14,300 | routed clean, GDS; sign-off fails setup and slew |
| merger | 46.16 x 247.16 | 11,409 | at most 11,450 | routed clean, GDS, SIGNOFF PASS |
| release_unit | 169.62 x 620.04 (egress strip 6 um) | 105,171 | at most 112,650 | routed clean, GDS; sign-off fails hold, port register skew and FF slew |

Size of each level: synthesized cells bank 19,001 against a planned 20,000
(run 020), merger 30,215 against 18,000 (inputs of eight records, see the
plan), top 14,995 against 12,000 (sign-off); cells placed in the routed
databases, without fillers and taps, 21,371 a bank, 32,032 in the merger and 19,130 in the top, 136,646 in all against about 110,000 (`scripts/vt_share.py`, run
030). Floorplan targets: banks in a column with
ingress pins west and release pins east, the merger a strip on the east
edge, channels of 10 um or less (run 021: 9.98 to 10.00 um, banks 5 um
apart), partitions on M2 to M5 and the top to M7.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`interface.rst`), implementation plan, review table, models, constraints, verification plan, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/lib/` wrappers of SRAMs, clock gates and synchronizers; `rtl/models/` simulation models of the two SRAMs |
| `tb/` | top-level testbench and reference model |
| `model/` | Murphi models of the ordering and replay rules |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the project's own stages from floorplan on |
| `scripts/` | CI driver and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run table, run records, layout pictures |

## Tools

The `signoff` command installed on the machine is the project's sign-off and
is needed to run the checks. Only its verdict SIGNOFF PASS counts as signed
off. The flow needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, OpenROAD, OpenSTA (`sta`), KLayout, Yosys with its built-in slang
front end, Verilator, Icarus Verilog (four-state and scan shift
simulations), and Rumur for `make model`.

## Use

```
bash .ci/run          # what CI runs: make ci
make ci               # function, coverage and mutants of every level, bank flow through its clock tree
                      # with the floorplan and scan checks, early sign-off, bad-input runs of the project's checks
make model            # Murphi models, outside CI (about ten minutes)
make handoff          # every level to GDS, then its views into build/handoff/
make -j2 signoff      # the same, then the sign-off command on every level, in turn, and the project's own checks
make hazard_bank-gds merger-gds release_unit-gds
```

`build/` is a link to a folder under `/var/cache`, made by hand. Every stage
is redone when the content of its inputs changes. The flow's stages are
synth, floorplan, pdn, gpl, place, cts (tree, scan chains, repair), grt
(the top routes only the nets that its repair changed), route, route_eco
(every level: the routed-database ECO stage, which resizes on the route's
extraction against the SDC read on it, splits resistive nets, puts hold
cells where the extraction reads under 5 ps of hold and setup has 100 ps,
balances the leaves and gates of port registers and routes what it changed
and the nets named in the route's violations; make runs it again when its
route stops on a pin without access point), route_round (the top only: the
same stage once more on its own result where its last extraction reads a
negative slack), final (extraction and views) and gds. The route stage
leaves its violations to the route_eco stage, which stops on any that it
leaves. `make -j2 signoff` from an empty build folder took about six
hours on eight threads in run 030, with other runs on the machine: the
partitions about 2 hours 20 minutes (the merger's ECO stage alone an hour,
in three runs), the top 2 hours 40 minutes, and the sign-off runs and
scripts about 2 hours, partly beside the top's last stages. Synthesis of the bank does not
give the same netlist twice (see Status), so each such build gives figures
of its own.

## Status

The design is not signed off. Run 030 is one `make -j2 signoff` from a
clean checkout, which ran to its end: every level of both revisions was
built to GDS, `make handoff` wrote the views of both revisions, and every
sign-off run and project script ran. Its sign-off verdicts:

| Level | Verdict | Failed checks |
|---|---|---|
| hazard_bank | SIGNOFF FAIL | slack (setup -4.3 ps), electrical (slew at 11 pins) |
| hazard_bank-eco | SIGNOFF FAIL | slack (setup -3.8 ps), electrical (as the bank) |
| merger | SIGNOFF PASS | none |
| release_unit | SIGNOFF FAIL | slack (hold -13.4 ps at FF), clocks (port register skew 74.2 ps), electrical (slew at FF at 11 pins), levels (the bank's own run fails) |
| release_unit-eco | SIGNOFF FAIL | the same four as the top (the ECO bank's own run fails); `[frozen]` passes |

The project's scripts: scan shift, four-state reset, latency, SLVT share
and the ECO cell count pass; flat timing, the flat clock and the merger's
utilization fail. Release 1.0 is therefore not made and no commit is
tagged. The figures come from run 030, built and judged with the flow of
commit c6a05c5 (its partitions built at 35e2a28 and its top up to the ECO
stage at f7d8ce5, with the same stage files); later commits change
documents only.
RTL freeze was declared at commit 054037a.
Since then an RTL change needs a reason from a report, a review or a
failing test, named in its commit. Run 019's reports called for the changes
of commits 71cc30f (the bank's hazard loop) and 831e747 (the top's ingress
enables, crossbar copies and configuration bus stage). Run 023's sign-off
(-34.0 ps from the B3 queue index to the stage 1 gates) and run 027's tree
stage (-14.4 ps into the free queue count) called for the bank's changes
of commits 07e0884 and 8915e3c. Runs 028 to 030 changed no RTL. No
hand-run ECO script or metal patch is kept: every ECO of this tree is a
make stage.

Closed:

- Specification, implementation plan, review table, integration notes,
  verification plan; Murphi models (`make model`).
- Reference model, RTL of every unit, self-checking testbench of twelve runs.
  Bench, coverage (90% lines and branches) and mutants pass on every level,
  and coverage is in CI.
- One `make signoff` from a clean checkout runs to its end at every level
  of both revisions, with `make handoff` (run 030).
- The merger (run 030): SIGNOFF PASS, 27 passed, among them slack (+0.13 ps
  setup at SS, +5.0 ps hold at FF), clocks (port register skew 42.7 ps),
  routing, DRC, LVS, equivalence, power, IR, coverage, mutants and
  gate-level simulation.
- On every level: routing, DRC, LVS, equivalence, crossings, IR drop,
  coverage, mutants, bench and gate-level simulation pass at sign-off; the
  ECO revision's `[frozen]` passes (7 of 7), with 43 cells added and none
  moved (limit 250).
- Scan chains on every level, stitched after the clock tree, leaf by leaf,
  never mixing `clk` and `pclk`, each chain ending beside its output. Scan
  shift passes through every chain of run 030's bank, ECO bank, merger and
  flat unit.
- SLVT share, four-state reset and latency (run 030).

Open (each is a row in `signoff/pending` with its figure, or listed here):

- Bank and ECO bank setup (-4.3 ps and -3.8 ps) and slew (11 pins at up to
  323.6 ps against 320 ps). The ECO stage's route routes the whole bank
  again, and the bank takes no sizing after it, so the final slack is what
  that route gives (+0.09 ps in run 029, -4.3 ps in run 030). A Vt pass on
  that route, as the merger and the top take, is the next step.
- Top hold at FF (-13.4 ps at five configuration read registers), port
  register skew (74.2 ps at `u_ingress.accepted_records[0]`, which placement
  put beside the register block) and slew at FF (11 pins); the same misses
  on the ECO revision's top.
- Flat timing: func setup -37.9 ps at SS at `scan_out[7]`, hold -13.4 ps at
  FF.
- Flat clock: insertion 456.7 to 691.3 ps at SS (skew 234.6 ps); the top's
  register block arrives last, and the banks stand apart by the trunk's
  taps. Three attempts inside the bank did not close it; the trunk and the
  top's leaf balance need the top's tree built again.
- Merger: utilization 56.3% against 54% +/- 1, at an outline that meets its
  area goal (11,409 against 11,450 um2); the target and the goal disagree.
- Synthesis of the bank gives a different netlist in each build (the order
  of a few buffers on `borrow_generate`), so make from an empty build
  folder does not repeat a bank, and the top that reads its views, exactly.
  The merger and the top's netlist repeat exactly. The cause in the
  synthesis script was not found.
- Mutant survivors: the bank's and the ECO bank's 25, 27, 100 and 102, the
  merger's 3, 4, 19 and 108 and the top's 93 and 102 (24, 11 and 99 are
  caught by the tests of commit 5c7d54f). Tests catch 27 and 3 in a long
  run outside the sign-off's list (about 2.3 million cycles), so the check
  still reports those two. Mutant 19 changes an APB read only after 2^25 counted
  events and has no test. The others are argued in the verification plan
  to change nothing at the ports; this is reasoning, not a proof.
- The routed-database ECO stage's route stops on a pin without access point
  (DRT-1231) on untouched flops of the merger; make runs the stage again
  with those flops' nets routed again, which ends clean (three runs in
  runs 029 and 030), but the cause was not found.
- The flow reads each SDC before the parasitics in every stage up to the
  route, so the port budgets there count from a mean without wires.
- The sign-off command's lock check had nothing to compare in the clean
  checkout, which has no lock folder beside it (N/A); in the working
  checkout it passes.
