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

The design is **not signed off**, in either revision, and release 1.0 has
not been made. Run 025 (record `runs/025-tenth-pass.rst`) gave the
routed-database ECO stage the route's own extraction to resize cells from,
closed the merger's setup with Vt swaps that keep its route, took the merger
to its final database and sign-off for the first time since run 020, and
judged the top, with DRC and LVS, against the merger's final views and GDS.
The figures below come from runs 023 to 025, as the last column names.

![Routed bank](runs/hazard_bank_final.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`,
rows in `runs/table.rst`). Timing is at SS for setup and FF for hold, with
5% OCV. Figures that rest on the fake SRAMs' typical-only views, or on
partition views, are estimates. The bank and its ECO revision of run 023
were built from make at commit 9bc79cc. The merger and the top of run 025
ran by hand, outside make's stamps: the merger is run 024's route after the
routed-database ECO stage, the top is run 023's routed top after the same
stage, both with the scripts and settings of the commit that carries this
README, and the top reads the bank's views of run 023 and the merger's final
views of run 025. Every level was judged by the sign-off command with all
its checks (`build/signoff/merger-m025`, `build/signoff/release_unit-t025d`,
`build/signoff/release_unit-eco-t025d`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, hazard_bank | no negative slack | -39.7 ps at SS (sign-off), hazard SRAM read through the decision to the hazard SRAM write data, 287 endpoints; output budget -34.5 ps at `rel_data[35]` | 023 |
| Setup, merger | as above | passes (sign-off), after 83 Vt swaps on the route's extraction (-79.5 ps before) | 025 |
| Setup, release_unit | as above | -8.4 ps at SS (sign-off), `in1_data[87]` to the ingress head channel, 9 endpoints; -17.3 ps at `scan_out[6]` in func (bank 3's chain output) | 025 |
| Hold | no negative slack | passes at FF on every level (sign-off: bank 023, merger and top 025) | 025 |
| Routing | no violation | bank 0 (023), top 0 (sign-off routing passes, 025); merger 4 items at one spot (two shorts, two spacings), 43 by the router's count | 025 |
| DRC, LVS | no error beyond a stock block's | bank passes both (023); merger DRC passes, LVS finds the route's two shorts (025); top DRC (on the 215 of 1,071 windows that the deck drew) and LVS pass | 025 |
| Slew, capacitance | Liberty limits | bank and top pass (023, 025); merger slew over at 92 pins on four nets (025) | 025 |
| Flat timing | no negative slack | func setup -62.9 ps at SS (1,006 endpoints, among them the banks' hazard loops), func hold -9.5 ps at FF (94 endpoints, ingress registers), shift hold -1.4 ps at FF (1 endpoint); shift setup and SS hold pass | 025 |
| Clock insertion, flat | at most 595 ps | 456.8 to 645.2 ps at SS, 289.1 to 427.6 ps at FF | 025 |
| Clock skew, flat | at most 100 ps | 188.4 ps at SS, 138.5 ps at FF (bank 2's gated flops latest, bank 0's earliest); port register skew passes at the top and misses by 0.9 ps at 3 of 1,101 merger port registers (sign-off) | 025 |
| Throughput, workload run | at least 1.99 records a cycle | 1.998 | signoff bench, test=workload |
| Latency of a non-suspect record | at most 12 cycles | 11 on every uncontended record (`scripts/latency.py --run`) | 025 |
| Utilization (routed) | bank 52%, merger 54%, each +/- 1 | bank 52.2%, merger 56.3% (`scripts/utilization.py`); the merger's outline meets its area goal | 025 |
| Scan shift | every chain | passes on every chain of the bank, its ECO revision, the merger and the flat unit (12 chains) | 025 |
| SLVT share | at most 32% a level and overall | bank 9.5%, merger 0.7%, top 1.6%, overall 6.4% (`scripts/vt_share.py`) | 025 |
| Static IR drop | 1% a partition, 2% the top | passes on every level (sign-off: bank 023, merger and top 025, top at the assumed bumps) | 025 |
| Power, workload run (TT) | none | bank 60.1 mW (023), merger and top in `build/signoff/*/power` (025) | 025 |
| Coverage | 90% of lines and branches | passes on every level (sign-off) | 025 |
| Mutants | 85% of 30, 70% of 20 control | passes on every level (sign-off) | 025 |
| ECO cells added or moved | at most 250 a bank | 43 added, none moved, 1 removed (`make hazard_bank_eco-count`) | 025 |
| Four-state reset | no control output unknown | 31 control outputs, none unknown (`scripts/four_state_reset.py`) | 025 |

## Outlines

Outlines against the goals that the limits give (the partitions' are those of run 021):

| Level | Die (um) | Die area (um2) | Goal (um2) | Stage reached |
|---|---|---|---|---|
| hazard_bank | 97.46 x 146.26 (1.50:1) | 14,254 | at most 14,300 | routed clean, GDS, sign-off (023) |
| merger | 46.16 x 247.16 | 11,409 | at most 11,450 | routed with two shorts and two spacings at one spot, GDS, sign-off (025) |
| release_unit | 169.62 x 620.04 (egress strip 6 um) | 105,171 | at most 112,650 | routed clean after the ECO stage, GDS, sign-off with DRC and LVS (025) |

Size of each level: synthesized cells bank 19,001 against a planned 20,000
(run 020), merger 30,215 against 18,000 (inputs of eight records, see the
plan), top 14,995 against 12,000 (sign-off, run 025); cells placed in the
routed databases, without fillers and taps, 21,281 a bank, 32,040 in the
merger and 19,077 in the top, 136,241 in all against about 110,000
(`scripts/vt_share.py`, run 025). Floorplan targets: banks in a column with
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
route, final (extraction and views) and gds.

## Status

The design is not signed off. RTL freeze was declared at commit 054037a.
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
- The top of run 025 (025 E) routes with no violation and passes every
  sign-off check but slack and levels, DRC and LVS included, against the
  merger's final views and GDS: routing, DRC (on the windows that the deck
  drew), LVS (traced to the partitions' pins), electrical, hold, clocks
  (port register skew), IR, power, equivalence, RTL, crossings, SDC, bench,
  coverage, mutants and gate-level simulation.
- The ECO revision of the top (the ECO bank's views in all four places, the
  base top's database) passes the same checks but `[frozen]`, with slack and
  levels open as in the base. The `[frozen]` check stops when its start is
  the final database, which for this revision is so by design; it stays
  open as a fault of the command (`tool:` row), and in its place the
  configuration names the base top's database itself.
- The merger of run 025 passes setup, hold, DRC, equivalence, RTL, IR,
  power, coverage, mutants and gate-level simulation in sign-off, and scan
  shift through both chains.
- Scan shift through every chain of the flat unit (12 chains), SLVT share
  on every level and overall, four-state reset and latency pass on the
  databases of run 025.

Run 025 (record `runs/025-tenth-pass.rst`):

- The routed-database ECO stage resizes cells on the route's own
  extraction, in a session of its own (`flow/scripts/route_sizing.tcl`):
  drivers of pins near the slew limit are upsized, then setup is repaired
  by sizing and Vt swaps only. A Vt swap keeps the cell's footprint, and its
  nets keep their wires. On the top, setup -72.1 -> -21.3 ps on the
  extraction before the ECO's own repair, slew clean.
- Merger: its route (run 024) read setup -79.5 ps on its extraction against
  -9.2 ps at global route; 83 Vt swaps take it to +0.3 ps with no net
  routed again. Routing the nets named in its 43 violations made the
  detailed router route the whole merger again (15,000 violations after
  its first iteration), so they stay. Final database, GDS, views and
  sign-off for the first time since run 020.
- Top: against the merger's final views, hold read -10.4 ps at FF on the
  merger's configuration read data; the ECO stage now repairs hold at the
  top, at a margin of its own (0 ps), since the flow's 10 ps put a hold
  buffer on an ingress input and cost it 35 ps of setup. Setup -47.2 ->
  -8.4 ps, TNS -604 -> -51.5 ps (sign-off), slew clean.
- The flat script now reads the top's constraints without warnings (a
  partition's `rst_n` pin is named only where the partition is a view).

Open (each is a row in `signoff/pending` with its figure):

- Bank: setup -39.7 ps on the hazard loop (hazard SRAM read, entry select,
  compare, decision, write data) and -34.5 ps at the release outputs, whose
  gated flops drive their pins through three buffers. The ECO revision reads
  -63.2 ps into `credit_available` through the patch. Sizing on the
  extraction moves the loop by 0.1 ps only (run 025).
- Top: setup -8.4 ps from `in1_data[87]` to the ingress head channel (9
  endpoints) and -17.3 ps at `scan_out[6]` in func (bank 3's chain output,
  534 ps after the bank's clock pin).
- Merger: two shorts and two spacings of its route at one spot (routing,
  LVS); slew over the limit at 92 pins on four nets of 16 to 75 loads, which
  need larger drivers and so a route that the ECO stage cannot yet confine;
  port register skew 0.9 ps over at 3 of 1,101 registers; utilization 56.3%
  against 54% +/- 1, at an outline that meets its area goal.
- ECO revision of the top: setup as the base top, whose database it shares;
  `[frozen]` cannot run (see above).
- Flat: setup -62.9 ps at SS (among them the banks' hazard loops), hold
  -9.5 ps at FF at 94 ingress registers, shift hold -1.4 ps at one; clock
  insertion 456.8 to 645.2 ps at SS (skew 188.4 ps), the banks apart by the
  trunk's taps.
- Bench: mutant survivors 93 (the tracker's reset copy) and 102 (the
  configuration write strobe) are argued to change nothing at the ports;
  this is reasoning, not a proof.
- The merger and the top ran by hand outside make's stamps, no level was
  built by one `make signoff` from a clean checkout, `make handoff` was not
  run, and release 1.0 was not made.

The figures in the table come from run 023 (bank and ECO at commit
9bc79cc) and run 025 (merger and top with the flow of commit f860747, by
hand on run 024's merger route and run 023's top route).
