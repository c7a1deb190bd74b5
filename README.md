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

The merger is signed off (SIGNOFF PASS, run 026, judged again in run 027
once the bank's RTL had changed). The bank, the top and
the ECO revision are **not signed off**, and release 1.0 has not been made.
Run 027 (record `runs/027-twelfth-pass.rst`) took the bank's open setup
classes to their causes: the hazard SRAMs' read clocks now stand one tree
stage ahead of their write clocks, the release registers stand beside their
pins, the drain selection reads a copy of the B3 queue index of its own,
and each scan chain ends beside its output. The bank, built from make at
commit 99b2839, misses setup by 10.4 ps at one input (`in0_valid`, 158
endpoints, against -39.7 ps at 287 in run 023) and port register skew by
1.2 ps at one register; the hazard loop and the release outputs pass. With
its views the top's `scan_out[6]` miss is gone, and flat setup passes at
SS. The figures below come from runs 026 and 027, as the last column names.

![Routed bank](runs/hazard_bank_final.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`,
rows in `runs/table.rst`). Timing is at SS for setup and FF for hold, with
5% OCV. Figures that rest on the fake SRAMs' typical-only views, or on
partition views, are estimates. The bank and its ECO revision of run 027
were built from make at commits 99b2839 (bank) and 21f8b48 (ECO). The
merger of run 026 and the top of run 025 ran by hand, outside make's
stamps: the merger is run 024's route after the routed-database ECO stage
of commit 3e3d839 (`build/m026e`), the top is run 023's routed top after
the same stage at commit f860747 (run 025 E); the top's GDS was streamed
again with the bank of run 027. Each level was judged by the sign-off
command with all its checks (`build/signoff/hazard_bank`,
`build/signoff/hazard_bank-eco`, `build/signoff/merger`,
`build/signoff/release_unit-t027`, `build/signoff/release_unit-eco-t027`,
with their levels checks run again in
`build/signoff/release_unit-t027-levels` and
`build/signoff/release_unit-eco-t027-levels` once the banks' runs stood in
their own folders).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, hazard_bank | no negative slack | -10.4 ps at SS (sign-off), `in0_valid` to the input buffer entries, 158 endpoints; the hazard loop (-39.7 ps in run 023) and the release outputs (-34.5 ps) pass | 027 |
| Setup, merger | as above | passes (sign-off, +0.4 ps): Vt swaps on the extraction of run 024's route and again on the ECO stage's own route | 026 |
| Setup, release_unit | as above | -8.4 ps at SS (sign-off), `in1_data[87]` to the ingress head channel, 9 endpoints; `scan_out[6]` (-17.3 ps in run 026) passes with the bank of run 027 | 027 |
| Hold | no negative slack | passes at FF on every level (sign-off: bank +2.5 ps 027, merger +4.0 ps 026, top 027) | 027 |
| Routing | no violation | bank 0 (027), merger 0 (026), top 0 (025); sign-off routing passes on every level | 027 |
| DRC, LVS | no error beyond a stock block's | pass on the bank (027) and the merger (026); top DRC (on the windows that the deck drew) and LVS pass (027) | 027 |
| Slew, capacitance | Liberty limits | pass on every level (sign-off: bank 027, merger 026, top 027) | 027 |
| Flat timing | no negative slack | func setup passes at SS (+0.4 ps); func hold -18.6 ps at FF (265 endpoints, ingress skid registers, the external delay counted from the mean arrival over every sink), shift hold -9.5 ps at FF (4 endpoints); shift setup and SS hold pass | 027 |
| Clock insertion, flat | at most 595 ps | 443.8 to 633.2 ps at SS, 268.8 to 419.8 ps at FF; by part in the implementation plan, section Clock tree (run 026) | 027 |
| Clock skew, flat | at most 100 ps | 189.4 ps at SS, 151.0 ps at FF (banks 2 and 3 about 80 ps after bank 0 at every part, run 026); port register skew passes on the merger and the top, and misses on the bank by 1.2 ps (45.6 ps at one register) | 027 |
| Throughput, workload run | at least 1.99 records a cycle | 1.998 | signoff bench, test=workload |
| Latency of a non-suspect record | at most 12 cycles | 11 on every uncontended record (`scripts/latency.py --run`) | 025 |
| Utilization (routed) | bank 52%, merger 54%, each +/- 1 | bank 52.3% (027), merger 56.4% (026) (`scripts/utilization.py`); the merger's outline meets its area goal | 027 |
| Scan shift | every chain | passes on every chain of the bank (027), the merger and the flat unit (12 chains, 027); both chains of the ECO revision (027) | 027 |
| SLVT share | at most 32% a level and overall | bank 3.9%, merger 0.7%, top 1.6%, overall 2.9% (`scripts/vt_share.py`) | 027 |
| Static IR drop | 1% a partition, 2% the top | passes on every level (sign-off: bank 027, merger 026, top 027 at the assumed bumps) | 027 |
| Power, workload run (TT) | none | bank 60.2 mW (027), merger 45.8 mW (026), top in `build/signoff/release_unit-t027/power` | 027 |
| Coverage | 90% of lines and branches | passes on every level (sign-off; bank 100% and 100%, 027) | 027 |
| Mutants | 85% of 30, 70% of 20 control | passes on every level (sign-off; bank 90% and 90%, 027) | 027 |
| ECO cells added or moved | at most 250 a bank | 43 added, none moved, 1 removed (`make hazard_bank_eco-count`) | 027 |
| Four-state reset | no control output unknown | 31 control outputs, none unknown (`scripts/four_state_reset.py`) | 027 |

## Outlines

Outlines against the goals that the limits give (the partitions' are those of run 021):

| Level | Die (um) | Die area (um2) | Goal (um2) | Stage reached |
|---|---|---|---|---|
| hazard_bank | 97.46 x 146.26 (1.50:1) | 14,254 | at most 14,300 | routed clean, GDS, sign-off (027) |
| merger | 46.16 x 247.16 | 11,409 | at most 11,450 | routed clean, GDS, SIGNOFF PASS (026) |
| release_unit | 169.62 x 620.04 (egress strip 6 um) | 105,171 | at most 112,650 | routed clean after the ECO stage, GDS, sign-off with DRC and LVS (025, judged again in 027) |

Size of each level: synthesized cells bank 19,001 against a planned 20,000
(run 020), merger 30,215 against 18,000 (inputs of eight records, see the
plan), top 14,995 against 12,000 (sign-off, run 025); cells placed in the
routed databases, without fillers and taps, 21,335 a bank (run 027),
32,055 in the merger (run 026) and 19,077 in the top, 136,472 in all against
about 110,000 (`scripts/vt_share.py`, run 027). Floorplan targets: banks in a column with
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
make signoff          # the same, then the sign-off command and the project's own checks on every level
make hazard_bank-gds merger-gds release_unit-gds
```

`build/` is a link to a folder under `/var/cache`, made by hand. Every stage
is redone when the content of its inputs changes. The flow's stages are
synth, floorplan, pdn, gpl, place, cts (tree, scan chains, repair), grt,
route, route_eco (the merger and the top: the routed-database ECO stage,
which resizes on the route's extraction, splits resistive nets, balances the
leaves of port registers and routes what it changed), final (extraction and
views) and gds.

## Status

The design is not signed off; of its levels, only the merger is (run 026).
RTL freeze was declared at commit 054037a.
Since then an RTL change needs a reason from a report, a review or a
failing test, named in its commit. Run 019's reports called for the changes
of commits 71cc30f (the bank's hazard loop) and 831e747 (the top's ingress
enables, crossbar copies and configuration bus stage). Run 023's sign-off
(-34.0 ps from the B3 queue index to the stage 1 gates) and run 027's tree
stage (-14.4 ps into the free queue count) called for the bank's changes
of commits 07e0884 and 8915e3c.

Closed:

- Specification, implementation plan, review table, integration notes,
  verification plan; Murphi models (`make model`).
- Reference model, RTL of every unit, self-checking testbench of twelve runs.
  Bench, coverage (90% lines and branches) and mutants pass on every level,
  and coverage is in CI. The top's mutant run catches 30 of 30 mutants and
  18 of 20 in control logic (run 024); the two survivors are argued in
  `doc/verification.rst`.
- Scan chains on every level, stitched after the clock tree, leaf by leaf,
  never mixing `clk` and `pclk`, each chain ending beside its output. Scan
  shift passes through both chains of the run 027 bank (1,738 flops each).
- The bank of run 027 (make, commit 99b2839) routes with no violation and
  passes 26 sign-off checks, among them routing, DRC, LVS, equivalence,
  electrical, power, IR, coverage, mutants and gate-level simulation
  (SIGNOFF OPEN). Slack is open at one input (-10.4 ps) and clocks at one
  port register's skew (45.6 ps against 44.45 ps).
- The ECO revision of the bank (run 027, on the bank of run 027) routes
  with no violation and passes 27 sign-off checks, among them `[frozen]`
  (7 of 7), equivalence against the synthesized ECO RTL, electrical, DRC,
  LVS and gate-level simulation. Slack is open (-38.8 ps through the patch,
  against -63.2 ps in run 025) and clocks as in the base.
- The merger of run 026 gives SIGNOFF PASS (29 passed, judged again in run
  027, since its bench runs the whole unit and the bank's RTL changed): all its sign-off checks pass,
  among them routing, DRC, LVS, slack, clocks (port register skew),
  electrical, equivalence, RTL, IR, power, bench, coverage, mutants and
  gate-level simulation, with no pending row. Scan shift passes through
  both its chains.
- The top of run 025 (025 E) routes with no violation and passes every
  sign-off check but slack and levels (27 passed, DRC and LVS among them), judged again in run
  027 against the bank's views and GDS of run 027. Its slack misses by
  8.4 ps at one input; `scan_out[6]` passes with the bank's new chain ends.
- The ECO revision of the top (the ECO bank's views in all four places)
  has a database of its own since run 026, the base top's layout read with
  the ECO bank's abstract (`eco/top_database.tcl`), and its `[frozen]` check
  compares it with the base top's database and passes (7 of 7). Judged
  again in run 027 with the ECO bank of run 027, it passes 28 checks, with
  slack and levels open as in the base. The levels checks of both tops,
  run again once the partitions' reports stood, pass the merger and hold
  only the bank open.
- Scan shift through every chain of the flat unit (12 chains), SLVT share
  on every level and overall, four-state reset and latency pass.

Run 027 (record `runs/027-twelfth-pass.rst`):

- Hazard loop: the hazard SRAMs' read clocks take their buffers one tree
  stage further up than their write clocks (read 180 to 190 ps, write 247
  to 250 ps after the tree), since the loop runs from the read clock to the
  write clock and the read address had 339 ps to spare. It passes at
  sign-off (-39.7 ps in run 023).
- Release outputs: placement puts each `rel_data` register beside its pin
  (-34.5 ps in run 023; passes).
- Queue index: the drain selection and the hold engine read an inverted
  copy of the B3 queue index, and the free queue count of STATUS counts the
  stored flags one cycle later (-34.0 ps at the stage 1 gates in run 023;
  passes). Clocking the index one stage early (027 A) was dropped, since it
  stretched the bank's own clock spread.
- Scan: each chain ends on its flop nearest its output, and the top's
  `scan_out[6]` miss (-17.3 ps) is gone.
- Router faults: the global route stage's repair on routed parasitics
  stopped on a net that it had laid across a hold SRAM (GRT-0183), and the
  bank's routed-database ECO stopped on an untouched flop's pin (DRT-1231)
  whatever it changed. The bank now repairs routed slew and setup by Vt
  swaps only, which route nothing (7 slew drivers to SLVT, 27 Vt swaps for
  setup), and the statistics-record ECO routes that flop's nets as well.

Open (each is a row in `signoff/pending` with its figure):

- Bank: setup -10.4 ps from `in0_valid` to the input buffer entries, where
  it selects between the two streams for every bit of eight entries (158
  endpoints), and port register skew 45.6 ps against 44.45 ps at the input
  buffer's write pointer. The ECO revision reads -38.8 ps from
  `lookup_queue_b2` through the patch to `credit_available`, whose 43 cells
  stand at the mean of their nets with their synthesized sizes, and the
  same skew.
- Top: setup -8.4 ps from `in1_data[87]` to the ingress head channel (9
  endpoints); levels, since the bank and its ECO revision are not signed
  off.
- Merger: utilization 56.4% against 54% +/- 1, at an outline that meets its
  area goal (11,409 against 11,450 um2); the target and the goal disagree.
- Flat: hold -18.6 ps at FF at 265 ingress registers and -9.5 ps in shift
  at 4, with the external delays counted from the mean arrival over every
  sink; clock insertion 443.8 to 633.2 ps at SS (skew 189.4 ps), the banks
  apart by the trunk's taps.
- Bench: mutant survivors 93 (the tracker's reset copy) and 102 (the
  configuration write strobe) are argued to change nothing at the ports;
  this is reasoning, not a proof.
- The merger and the top ran by hand outside make's stamps, no level was
  built by one `make signoff` from a clean checkout, `make handoff` was not
  run by make (its copy steps were run by hand on these databases), and
  release 1.0 was not made.

The figures in the table come from run 027 (bank at commit 99b2839 from
make, ECO revision at 21f8b48, the top's sign-off and the flat scripts on
those), run 026 (merger with the flow of commit 3e3d839, by hand on run
024's merger route) and run 025 (top with the flow of commit f860747, by
hand on run 023's top route).
