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

Every level of both revisions passes every sign-off check in run 028: the
bank, its ECO revision, the merger (run 026, judged again in run 027 and in
run 028's release run), the top and the ECO revision's top, and each of the
five gives SIGNOFF PASS under the release bars (`--release`). The design as a whole is **not signed
off**, because three of the project's own checks still fail: flat hold at FF
(-19.9 ps at the ingress registers), the flat clock (skew 189.4 ps against
100 ps, insertion up to 633.2 ps against 595 ps) and the merger's
utilization (56.4% against 54% +/- 1). No level was built by one `make
signoff` from a clean checkout, and release 1.0 has not been made. Run 028
(record `runs/028-thirteenth-pass.rst`) closed the last timing misses of
the levels: the flow now counts the port budgets from the mean clock arrival
of the extracted tree, as sign-off does, the bank's two valid inputs take
55% of the period outside, the clock gates of late port registers take
SLVT, and the ECO revision and the top take Vt swaps on their own route's
extraction.

![Routed bank](runs/hazard_bank_final.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`,
rows in `runs/table.rst`). Timing is at SS for setup and FF for hold, with
5% OCV. Figures that rest on the fake SRAMs' typical-only views, or on
partition views, are estimates. The databases of run 028 ran by hand,
outside make's stamps, with the flow of commit 58ef93d: the bank is run 027
I's route (make at commit 99b2839) through the routed-database ECO and
final stages of run 028, the ECO revision is the ECO on that bank as
`eco/database.mk` runs it, and the top is run 025 E's routed top after a
Vt pass on its extraction. The merger is run 024's route after the
routed-database ECO stage of commit 3e3d839 (run 026). Each level was judged
by the sign-off command with all its checks (`build/signoff/hazard_bank`,
`build/signoff/hazard_bank-eco`, `build/signoff/merger`,
`build/signoff/release_unit`, `build/signoff/release_unit-eco`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, hazard_bank | no negative slack | passes (sign-off +0.5 ps at SS; -10.4 ps in run 027) | 028 |
| Setup, merger | as above | passes (sign-off, +0.4 ps) | 026 |
| Setup, release_unit | as above | passes (sign-off +1.2 ps at SS; -8.4 ps in run 027) | 028 |
| Setup, ECO revision of the bank | as above | passes (sign-off +0.5 ps; -38.8 ps in run 027) | 028 |
| Hold | no negative slack | passes at FF on every level (sign-off: bank +2.5 ps, ECO bank +2.6 ps, merger +4.0 ps, top +1.2 ps) | 028 |
| Port register skew | 5% of the period (44.45 ps) | passes on every level (bank 44.2 ps, 45.6 ps in run 027; top 43.0 ps) | 028 |
| Routing | no violation | bank 0, merger 0 (026), top 0; sign-off routing passes on every level | 028 |
| DRC, LVS | no error beyond a stock block's | pass on every level (sign-off; the top's DRC on the windows that the deck drew) | 028 |
| Slew, capacitance | Liberty limits | pass on every level (sign-off) | 028 |
| Flat timing | no negative slack | func setup passes at SS (+0.4 ps), func hold -19.9 ps at FF (214 endpoints, ingress skid registers, the external delay counted from the mean arrival over every sink), shift hold -9.5 ps at FF (4 endpoints); shift setup and SS hold pass; through the bank valids 221.0 to 388.5 ps of setup slack | 028 |
| Clock insertion, flat | at most 595 ps | 443.8 to 633.2 ps at SS, 268.8 to 419.8 ps at FF; by part in the implementation plan, section Clock tree | 028 |
| Clock skew, flat | at most 100 ps | 189.4 ps at SS, 151.0 ps at FF (banks 2 and 3 about 80 ps after bank 0 at every part) | 028 |
| Throughput, workload run | at least 1.99 records a cycle | 1.998 | signoff bench, test=workload |
| Latency of a non-suspect record | at most 12 cycles | 11 on every uncontended record (`scripts/latency.py --run`) | 028 |
| Utilization (routed) | bank 52%, merger 54%, each +/- 1 | bank 52.3%, merger 56.4% (026) (`scripts/utilization.py`); the merger's outline meets its area goal | 028 |
| Scan shift | every chain | passes on both chains of the bank and of its ECO revision, the merger's two and the flat unit's 12 | 028 |
| SLVT share | at most 32% a level and overall | bank 4.4%, merger 0.7%, top 1.7%, overall 3.1% (`scripts/vt_share.py`) | 028 |
| Static IR drop | 1% a partition, 2% the top | passes on every level (sign-off): bank 0.19%, top 1.95% at 302.5 mW in the ECO top's run, which leaves 0.05% (about 0.4 mV) of the top's 2% share at the assumed bumps | 028 |
| Power, workload run (TT) | none | bank 60.3 mW, merger 45.8 mW (026), top 302.5 mW with the four banks' and the merger's own runs | 028 |
| Coverage | 90% of lines and branches | passes on every level (sign-off; bank 100% and 100%) | 028 |
| Mutants | 85% of 30, 70% of 20 control | passes on every level (sign-off; bank 90% and 90%, with five survivors listed as open) | 028 |
| ECO cells added or moved | at most 250 a bank | 43 added, none moved, 1 removed, 40 resized by Vt (`scripts/eco_count.py`) | 028 |
| Four-state reset | no control output unknown | 31 control outputs, none unknown (`scripts/four_state_reset.py`) | 028 |

## Outlines

Outlines against the goals that the limits give (the partitions' are those of run 021):

| Level | Die (um) | Die area (um2) | Goal (um2) | Stage reached |
|---|---|---|---|---|
| hazard_bank | 97.46 x 146.26 (1.50:1) | 14,254 | at most 14,300 | routed clean, GDS, SIGNOFF PASS (028) |
| merger | 46.16 x 247.16 | 11,409 | at most 11,450 | routed clean, GDS, SIGNOFF PASS (026) |
| release_unit | 169.62 x 620.04 (egress strip 6 um) | 105,171 | at most 112,650 | routed clean after the ECO stage, GDS, SIGNOFF PASS (025 E with the Vt pass of 028) |

Size of each level: synthesized cells bank 19,001 against a planned 20,000
(run 020), merger 30,215 against 18,000 (inputs of eight records, see the
plan), top 14,995 against 12,000 (sign-off, run 025); cells placed in the
routed databases, without fillers and taps, 21,335 a bank (run 028),
32,055 in the merger (run 026) and 19,077 in the top, 136,472 in all against
about 110,000 (`scripts/vt_share.py`, run 028). Floorplan targets: banks in a column with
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
route, route_eco (every level: the routed-database ECO stage, which resizes on
the route's extraction against the SDC read on it, splits resistive nets,
balances the leaves and gates of port registers and routes what it changed;
the bank's swaps Vt only and routes nothing), final (extraction and
views) and gds.

## Status

The design is not signed off. Every level of both revisions gives SIGNOFF
PASS, also under the release bars (run 028), but the project's flat hold,
flat clock and the merger's utilization checks fail, and the levels were
not built by one `make signoff` from a clean checkout. Release 1.0 is
therefore not made and no commit is tagged.
RTL freeze was declared at commit 054037a.
Since then an RTL change needs a reason from a report, a review or a
failing test, named in its commit. Run 019's reports called for the changes
of commits 71cc30f (the bank's hazard loop) and 831e747 (the top's ingress
enables, crossbar copies and configuration bus stage). Run 023's sign-off
(-34.0 ps from the B3 queue index to the stage 1 gates) and run 027's tree
stage (-14.4 ps into the free queue count) called for the bank's changes
of commits 07e0884 and 8915e3c. Run 028 changed no RTL.

Closed:

- Specification, implementation plan, review table, integration notes,
  verification plan; Murphi models (`make model`).
- Reference model, RTL of every unit, self-checking testbench of twelve runs.
  Bench, coverage (90% lines and branches) and mutants pass on every level,
  and coverage is in CI.
- Scan chains on every level, stitched after the clock tree, leaf by leaf,
  never mixing `clk` and `pclk`, each chain ending beside its output. Scan
  shift passes through every chain of the bank, its ECO revision, the
  merger and the flat unit.
- The bank (run 028): SIGNOFF PASS, 28 passed, among them slack (+0.5 ps at
  SS, +2.5 ps hold at FF), clocks (port register skew 44.2 ps), routing, DRC,
  LVS, equivalence, electrical, power, IR, coverage, mutants and gate-level
  simulation.
- The ECO revision of the bank (run 028): SIGNOFF PASS, 29 passed, among
  them `[frozen]` (7 of 7: ports, clock tree, placement, pins, pin order and
  outline unchanged), equivalence against the synthesized ECO RTL, slack
  (+0.5 ps) and clocks. 43 cells added, none moved, one removed (limit 250).
- The merger (run 026, judged again in run 027): SIGNOFF PASS, 29 passed, also under the release bars (run 028).
- The top (run 028): SIGNOFF PASS under the release bars on commit 5c7d54f
  (30 passed), among them slack (+1.2 ps setup at SS, +1.2 ps hold at FF),
  clocks (port register skew 43.0 ps), IR, DRC, LVS, routing, levels and
  record (302.5 mW with the banks and the merger). The IR figure of that run
  was not kept. The ECO top, with the same grid at the same power, reads
  1.95%, which leaves 0.05% (about 0.4 mV) of the top's 2% share at the
  assumed bumps. Mutant 104 is caught, and 93 and 102 survive as argued.
- The ECO revision of the top (run 028): SIGNOFF PASS, 30 passed, and 31
  under the release bars, among them
  `[frozen]` (7 of 7 against the base top's database), slack, levels (the
  ECO bank and the merger pass) and IR (1.95% at the assumed bumps).
- SLVT share, four-state reset and latency pass.

Open (each is a row in `signoff/pending` with its figure, or listed here):

- Flat hold: -19.9 ps at FF at 214 ingress registers and -9.5 ps in shift
  at 4, with the external delays counted from the mean arrival over every
  sink of the flat netlist. The top's own sign-off passes hold against the
  mean of its own registers.
- Flat clock: insertion 443.8 to 633.2 ps at SS (skew 189.4 ps). The banks
  stand apart by the trunk's taps (about 80 ps), each bank spreads over
  about 91 ps of its own, and the top's gated flops arrive last. Three
  attempts inside the bank did not close it; the trunk needs the top's tree
  built again.
- Merger: utilization 56.4% against 54% +/- 1, at an outline that meets its
  area goal (11,409 against 11,450 um2); the target and the goal disagree.
- Mutant survivors of run 028's sign-off: the bank's draw left 24, 25, 27,
  100 and 102, the merger's 3, 4, 11, 19, 99 and 108, and the top's 93, 102
  and 104. Commit 5c7d54f adds tests that catch 24, 104, 99 and 11 in the
  sign-off's runs, and 27 and 3 in a long run outside its list (about 2.3
  million cycles), so the check will still report those two. Mutant 19
  changes an APB read only after 2^25 counted events and has no test. The
  others are argued in the verification plan to change nothing at the
  ports; this is reasoning, not a proof. The sign-off's mutant check was not
  run again on that commit.
- The flow read each SDC before the parasitics in every stage up to the
  route, so the port budgets there count from a mean without wires. Run 028
  mended the routed stages only.
- Builds: no level was built by one `make signoff` from a clean checkout.
  The bank's make from the floorplan with the new budget (028 M) stopped
  with 7 M4 shorts in its detailed route. `make handoff` was not run by make
  (its copy steps were run by hand on these databases), and release 1.0 was
  not made.

The sign-off runs of run 028 judged commit 58ef93d, apart from the top's
release run, which judged commit 5c7d54f with the tests above. The later
commits change documents only. The figures in the table come from run
028 (flow of commit 58ef93d, by hand
on run 027 I's bank route and run 025 E's top route; the sign-off and the
project's scripts on those), run 026 (merger with the flow of commit
3e3d839, by hand on run 024's merger route).
