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

The merger is signed off (SIGNOFF PASS, run 026). The bank, the top and
the ECO revision are **not signed off**, and release 1.0 has not been made.
Run 026 (record `runs/026-eleventh-pass.rst`) found that the merger's route
was held back by the clock tree's double-spacing rule on its gated-clock
leaves: without it, the routed-database ECO stage routes the whole merger to
no violation in 8 minutes (43 violations after 2 h 43 min with it). The same
stage now splits resistive nets, sizes the leaf buffers of early port
registers and sizes again on its own route, and the merger passes every
sign-off check. The ECO revision's top has a database of its own, and its
`[frozen]` check runs and passes. The figures below come from runs 023 to
026, as the last column names.

![Routed bank](runs/hazard_bank_final.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`,
rows in `runs/table.rst`). Timing is at SS for setup and FF for hold, with
5% OCV. Figures that rest on the fake SRAMs' typical-only views, or on
partition views, are estimates. The bank and its ECO revision of run 023
were built from make at commit 9bc79cc. The merger of run 026 and the top of
run 025 ran by hand, outside make's stamps: the merger is run 024's route
after the routed-database ECO stage of commit 3e3d839 (`build/m026e`), the top is run
023's routed top after the same stage at commit f860747 (run 025 E). Each
level was judged by the sign-off command with all its checks
(`build/signoff/hazard_bank`, `build/signoff/hazard_bank-eco`,
`build/signoff/merger`, `build/signoff/release_unit-t026`,
`build/signoff/release_unit-eco-t026`, with their levels checks run again
in `build/signoff/release_unit-t026-levels` and
`build/signoff/release_unit-eco-t026-levels` once the merger's run stood in
its own folder); the top and its ECO revision read the merger's views and
GDS of run 026.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, hazard_bank | no negative slack | -39.7 ps at SS (sign-off), hazard SRAM read through the decision to the hazard SRAM write data, 287 endpoints; output budget -34.5 ps at `rel_data[35]` | 023 |
| Setup, merger | as above | passes (sign-off, +0.4 ps): Vt swaps on the extraction of run 024's route and again on the ECO stage's own route | 026 |
| Setup, release_unit | as above | -8.4 ps at SS (sign-off), `in1_data[87]` to the ingress head channel, 9 endpoints; -17.3 ps at `scan_out[6]` in func (bank 3's chain output) | 025 E, judged again in 026 |
| Hold | no negative slack | passes at FF on every level (sign-off: bank 023, merger +4.0 ps 026, top 025 E judged in 026) | 026 |
| Routing | no violation | bank 0 (023), merger 0 (026), top 0 (025); sign-off routing passes on every level | 026 |
| DRC, LVS | no error beyond a stock block's | pass on the bank (023) and the merger (026); top DRC (on the windows that the deck drew) and LVS pass (025, judged again in 026) | 026 |
| Slew, capacitance | Liberty limits | pass on every level (sign-off: bank 023, merger 026, top 025) | 026 |
| Flat timing | no negative slack | func setup -60.9 ps at SS (1,006 endpoints, among them the banks' hazard loops and `scan_out[6]`), func hold -10.7 ps at FF (125 endpoints, ingress registers), shift hold -1.4 ps at FF (1 endpoint); shift setup and SS hold pass | 026 |
| Clock insertion, flat | at most 595 ps | 456.8 to 645.2 ps at SS, 289.1 to 427.6 ps at FF; by part in the implementation plan, section Clock tree | 026 |
| Clock skew, flat | at most 100 ps | 188.4 ps at SS, 138.5 ps at FF (banks 2 and 3 about 80 ps after bank 0 at every part); port register skew passes on every level (sign-off) | 026 |
| Throughput, workload run | at least 1.99 records a cycle | 1.998 | signoff bench, test=workload |
| Latency of a non-suspect record | at most 12 cycles | 11 on every uncontended record (`scripts/latency.py --run`) | 025 |
| Utilization (routed) | bank 52%, merger 54%, each +/- 1 | bank 52.2%, merger 56.4% (`scripts/utilization.py`); the merger's outline meets its area goal | 026 |
| Scan shift | every chain | passes on every chain of the bank, its ECO revision, the merger and the flat unit (12 chains) | 026 |
| SLVT share | at most 32% a level and overall | bank 9.5%, merger 0.7%, top 1.6%, overall 6.4% (`scripts/vt_share.py`) | 026 |
| Static IR drop | 1% a partition, 2% the top | passes on every level (sign-off: bank 023, merger 026, top 025 at the assumed bumps) | 026 |
| Power, workload run (TT) | none | bank 60.1 mW (023), merger 45.8 mW (026), top in `build/signoff/release_unit-t026/power` | 026 |
| Coverage | 90% of lines and branches | passes on every level (sign-off) | 025 |
| Mutants | 85% of 30, 70% of 20 control | passes on every level (sign-off) | 025 |
| ECO cells added or moved | at most 250 a bank | 43 added, none moved, 1 removed (`make hazard_bank_eco-count`) | 025 |
| Four-state reset | no control output unknown | 31 control outputs, none unknown (`scripts/four_state_reset.py`) | 025 |

## Outlines

Outlines against the goals that the limits give (the partitions' are those of run 021):

| Level | Die (um) | Die area (um2) | Goal (um2) | Stage reached |
|---|---|---|---|---|
| hazard_bank | 97.46 x 146.26 (1.50:1) | 14,254 | at most 14,300 | routed clean, GDS, sign-off (023) |
| merger | 46.16 x 247.16 | 11,409 | at most 11,450 | routed clean, GDS, SIGNOFF PASS (026) |
| release_unit | 169.62 x 620.04 (egress strip 6 um) | 105,171 | at most 112,650 | routed clean after the ECO stage, GDS, sign-off with DRC and LVS (025) |

Size of each level: synthesized cells bank 19,001 against a planned 20,000
(run 020), merger 30,215 against 18,000 (inputs of eight records, see the
plan), top 14,995 against 12,000 (sign-off, run 025); cells placed in the
routed databases, without fillers and taps, 21,281 a bank, 32,055 in the
merger (run 026) and 19,077 in the top, 136,256 in all against about
110,000 (`scripts/vt_share.py`, run 026). Floorplan targets: banks in a column with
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
enables, crossbar copies and configuration bus stage).

Closed:

- Specification, implementation plan, review table, integration notes,
  verification plan; Murphi models (`make model`).
- Reference model, RTL of every unit, self-checking testbench of twelve runs.
  Bench, coverage (90% lines and branches) and mutants pass on every level,
  and coverage is in CI. The top's mutant run catches 30 of 30 mutants and
  18 of 20 in control logic (run 024); the two survivors are argued in
  `doc/verification.rst`.
- Scan chains on every level, stitched after the clock tree, leaf by leaf,
  never mixing `clk` and `pclk`. Scan shift passes through both chains of the
  run 023 bank and of its ECO revision.
- The bank of run 023 (make, commit 9bc79cc) routes with no violation and
  passes 26 sign-off checks, among them routing, DRC, LVS, equivalence,
  clocks, electrical, power, IR, coverage, mutants and gate-level
  simulation. Only slack is open.
- The ECO revision of the bank (run 023, judged again in run 025 on the
  rebuilt ECO sources) passes 28 sign-off checks, among them `[frozen]`,
  equivalence against the synthesized ECO RTL, clocks and electrical. Only
  slack is open.
- The merger of run 026 gives SIGNOFF PASS (29 passed): all its sign-off checks pass,
  among them routing, DRC, LVS, slack, clocks (port register skew),
  electrical, equivalence, RTL, IR, power, bench, coverage, mutants and
  gate-level simulation, with no pending row. Scan shift passes through
  both its chains.
- The top of run 025 (025 E) routes with no violation and passes every
  sign-off check but slack and levels (27 passed), DRC and LVS included,
  judged again in run 026 against the merger's views and GDS of run 026.
  Its levels check now passes the merger and holds only the bank open.
- The ECO revision of the top (the ECO bank's views in all four places)
  has a database of its own since run 026, the base top's layout read with
  the ECO bank's abstract (`eco/top_database.tcl`), and its `[frozen]` check
  compares it with the base top's database and passes (7 of 7). It passes
  28 checks, with slack and levels open as in the base.
- Scan shift through every chain of the flat unit (12 chains), SLVT share
  on every level and overall, four-state reset and latency pass.

Run 026 (record `runs/026-eleventh-pass.rst`):

- Merger route: the clock tree's double-spacing rule on 703 gated-clock
  leaf nets gave 41 of the 43 violations of run 024's route. The
  routed-database ECO stage takes the rule off the leaves
  (`ROUTE_ECO_CLOCK_NDR = branches`) and routes the whole merger again:
  no violation after seven iterations in 8 minutes, against 2 h 43 min and
  43 violations with the rule.
- Slew: eight resistive nets, which a stronger driver does not mend (393 to
  383 ps against 320 ps), are split in two behind new buffers near their
  loads; the clock gate enable takes an AND2x6.
- Port register skew: the stage finds the port registers as sign-off does
  and sizes down the leaf buffers of those over 41 ps before the mean,
  before its route and again on its own route (45.3 ps against 44.45 ps
  before; passes after).
- The stage's route changes the extraction that it sized on (-12.2 ps), so
  it extracts its own route again and takes Vt swaps there (+0.4 ps, +0.6 ps
  in the flow's final stage). A second route in the same session is
  incremental (2 nets, 73 violations to none in two iterations).
- Clearing the guides of untouched nets to confine the router was tried and
  dropped: 14,012 violations after a first iteration of 29 minutes, none
  removed in the second.
- A repeater on the top's long wires of failing paths was tried on run 023
  H's route and dropped: the one wire that it cut was not resistive enough
  (-24.9 ps against -20.6 ps at the final stage).
- The flat clock script splits arrivals by part; the implementation plan's
  clock budget carries the figures.

Open (each is a row in `signoff/pending` with its figure):

- Bank: setup -39.7 ps on the hazard loop (hazard SRAM read, entry select,
  compare, decision, write data) and -34.5 ps at the release outputs, whose
  gated flops drive their pins through three buffers. The ECO revision reads
  -63.2 ps into `credit_available` through the patch. Sizing on the
  extraction moves the loop by 0.1 ps only (run 025). Three restructurings
  of the loop (runs 021 to 023) have not closed it.
- Top: setup -8.4 ps from `in1_data[87]` to the ingress head channel (9
  endpoints) and -17.3 ps at `scan_out[6]` in func: bank 3's chain output
  leaves 534 ps after the bank's clock pin, since its last chain flop is not
  beside the pin, and crosses the bank column to the port.
- Top and ECO top: levels, since the bank and its ECO revision are not
  signed off.
- Merger: utilization 56.4% against 54% +/- 1, at an outline that meets its
  area goal (11,409 against 11,450 um2); the target and the goal disagree.
- Flat: setup -60.9 ps at SS (among them the banks' hazard loops), hold
  -10.7 ps at FF at 125 ingress registers, shift hold -1.4 ps at one; clock
  insertion 456.8 to 645.2 ps at SS (skew 188.4 ps), the banks apart by the
  trunk's taps.
- Bench: mutant survivors 93 (the tracker's reset copy) and 102 (the
  configuration write strobe) are argued to change nothing at the ports;
  this is reasoning, not a proof.
- The merger and the top ran by hand outside make's stamps, no level was
  built by one `make signoff` from a clean checkout, `make handoff` was not
  run by make (its copy steps were run by hand on these databases), and
  release 1.0 was not made.

The figures in the table come from run 023 (bank and ECO at commit
9bc79cc), run 025 (top with the flow of commit f860747, by hand on run
023's top route) and run 026 (merger with the flow of commit 3e3d839,
by hand on run 024's merger route).
