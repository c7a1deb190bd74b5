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
not been made. Run 024 (record `runs/024-ninth-pass.rst`, commits up to the
one that carries this README) mended the top's reset distribution on its
routed database with a new ECO stage, took the top's static IR under its
share with bumps over its clock column, added tests for two mutant
survivors, and ran the merger's detailed route again to 43 violations,
which its ECO stage has yet to clear (see Status). The figures below come from runs 023 and 024, as the
last column names.

![Routed bank](runs/hazard_bank_final.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`,
rows in `runs/table.rst`). Timing is at SS for setup and FF for hold, with
5% OCV. Figures that rest on the fake SRAMs' typical-only views, or on
partition views, are estimates. Run 023's bank and its ECO revision were
built from make at commit 9bc79cc and judged by the sign-off command. The
top of run 024 is run 023's routed top (by hand at commit fb1ac47, on the
bank's views of that build and the merger's global-route views of run 022)
after the routed-database ECO stage of commit 656f4d3, judged by the
sign-off command without DRC and LVS (`build/signoff/release_unit-t024f`).
The merger's route ran by hand, outside make's stamps.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, hazard_bank | no negative slack | -39.7 ps at SS (sign-off), hazard SRAM read through the decision to the hazard SRAM write data, 287 endpoints; output budget -34.5 ps at `rel_data[35]` | 023 |
| Setup, merger | as above | -9.2 ps at SS at global route (flow, 022); its route ended at 43 violations and has no final database yet | 024 |
| Setup, release_unit | as above | -47.2 ps at SS (sign-off), ingress head record to the tracker's in-order flag, 96 endpoints; -43.0 ps at `scan_out[4]` in func | 024 |
| Hold | no negative slack | bank +5.3 ps at FF (sign-off passes, 023); top passes at FF (sign-off, 024); merger +4.0 ps at global route (022) | 024 |
| Routing | no violation | bank 0 (30 iterations, 023), top 0 (8 iterations, then 46 nets of the ECO stage, sign-off routing passes, 024), merger 43 after fourteen iterations (the last three without change), its ECO stage not run yet | 024 |
| Flat timing | no negative slack | not run on run 023, whose merger has no final netlist; run 020: func setup -246.8 ps, hold -102.1 ps | 023 |
| Clock insertion, flat | at most 595 ps | not run on run 023; the top's flops 510 to 596 ps after its tree (flow estimate), the partitions' flops about 552 to 568 ps by their views; run 020: 480.1 to 807.6 ps | 023 |
| Clock skew, flat | at most 100 ps | not run on run 023; port register skew passes at the top (sign-off); run 020: 327.5 ps | 023 |
| Throughput, workload run | at least 1.99 records a cycle | 1.998 | signoff bench, test=workload |
| Latency of a non-suspect record | at most 12 cycles | 11 on every uncontended record | signoff bench, 023 |
| Utilization (routed) | bank 52%, merger 54%, each +/- 1 | bank 52% (flow); merger not measured on run 023 | 023 |
| Scan shift | every chain | both chains of the bank and of its ECO revision pass; the merger's and the flat unit's not rerun | 023 |
| SLVT share | at most 32% a level and overall | not run on run 023; run 020: 12.2% bank, 0.3% merger, 1.4% top, 8.0% overall | 023 |
| Static IR drop | 1% a partition, 2% the top | bank passes (sign-off, 023); top VDD 1.87%, VSS 1.94% at the assumed bumps (sign-off, 024) | 024 |
| Power, workload run (TT) | none | bank 60.1 mW (sign-off), merger 45.0 mW (020) | 023 |
| Coverage | 90% of lines and branches | passes on the bank, the ECO bank and the top (sign-off) | 023 |
| Mutants | 85% of 30, 70% of 20 control | passes on the bank, the ECO bank (023) and the top (30 of 30, 18 of 20, 024) | 024 |
| ECO cells added or moved | at most 250 a bank | 43 added, none moved, 1 removed (`make hazard_bank_eco-count`) | 023 |
| Four-state reset | no control output unknown | 31 control outputs, none unknown (`scripts/four_state_reset.py`) | 023 |

## Outlines

Outlines of runs 023 and 024 against the goals that the limits give (the partitions' are those of run 021):

| Level | Die (um) | Die area (um2) | Goal (um2) | Stage reached |
|---|---|---|---|---|
| hazard_bank | 97.46 x 146.26 (1.50:1) | 14,254 | at most 14,300 | routed clean (023) |
| merger | 46.16 x 247.16 | 11,409 | at most 11,450 | 43 violations after fourteen iterations (023, 024); its routed-database ECO stage not run yet |
| release_unit | 169.62 x 620.04 (egress strip 6 um) | 105,171 | at most 112,650 | routed clean, and clean again after the ECO stage (024) |

Size of each level (synthesized cells, run 020): bank 19,001 against a
planned 20,000, merger 28,607 against 18,000 (inputs of eight records, see
the plan), top 14,583 against 12,000; about 119,000 placed cells against
about 110,000. Floorplan targets: banks in a column with ingress pins west
and release pins east, the merger a strip on the east edge, channels of 10 um
or less (run 021: 9.98 to 10.00 um, banks 5 um apart), partitions on M2 to
M5 and the top to M7.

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
- The ECO revision of the bank (run 023) passes 27 sign-off checks, among
  them `[frozen]`, equivalence against the synthesized ECO RTL, clocks and
  electrical. Only slack is open.
- The top of run 024 routes with no violation, and its sign-off without DRC
  and LVS passes routing, parasitics, RTL (every register's next state
  against the RTL), clocks (port register skew), hold, equivalence,
  crossings, SDC, static IR on both rails, power, coverage, bench, mutants
  and gate-level simulation.

Run 024 (record `runs/024-ninth-pass.rst`):

- Top: a routed-database ECO stage (`route_eco`, run by make after the
  route) moves the logic between the core reset synchronizer and its
  registered copies next to the copies, removes the wire buffers that
  served only it, repairs and routes again only the touched nets. Setup
  -72.1 -> -47.4 ps, TNS -1,085 -> -612 ps, 46 nets routed again with no
  violation. The first attempt left the 21 nets that repair had created
  unrouted, which its sign-off found; the stage now makes such nets again
  once the router has started, and stops if a touched net has no wires.
- Top: bump pairs over the clock buffers in the middle of the west strip and
  beside the merger's west edge take static IR from 2.65% to 1.87% (VDD) and
  1.94% (VSS) against 2%. The bump map stays an assumption.
- Bench: `test_mode_reset_bypass` and `owner_lookup_behind_allocation` kill
  mutant survivors 24 and 100 of the top's draw.
- Merger: the route of run 022's global route repeated run 023's counts to
  43 violations after fourteen iterations, then began a fifteenth on
  stubborn tiles, which grew by about 9 GB for each tenth of its tiles and
  was stopped. The route now ends after fourteen iterations, and the
  `route_eco` stage routes again the nets named in its violations. The
  route was run again to its end (43 violations, routed database kept
  outside the repository); its ECO stage has not run yet.

Open (each is a row in `signoff/pending` with its figure):

- Bank: setup -39.7 ps on the hazard loop (hazard SRAM read, entry select,
  compare, decision, write data) and -34.5 ps at the release outputs, whose
  gated flops drive their pins through three buffers. The ECO revision reads
  -63.2 ps into `credit_available` through the patch.
- Top: setup -47.2 ps from the ingress head record to the tracker's
  in-order flag (a capture flop clocked 105 ps before its launch flop) and
  -43.0 ps at `scan_out[4]` (bank 2's chain output, 532 ps after the bank's
  clock pin); slew at 4 pins on nets of about 100 um across the bank column
  driven by BUFx2 and BUFx5, which the ECO's placement estimate does not see.
  The top ran by hand, on the merger's global-route views. Its DRC and LVS
  need the merger's final GDS, and the ECO top's sign-off was not run on
  run 024.
- Merger: no final database, views or sign-off since run 020 (DRC, LVS,
  setup -17.8 ps, slew at 11 pins in `signoff/pending`).
- Bench: mutant survivors 93 (the tracker's reset copy) and 102 (the
  configuration write strobe) are argued to change nothing at the ports;
  this is reasoning, not a proof.
- Flat timing, flat insertion and skew, the merger's and the top's scan
  shift, utilization and Vt share were not run on run 023's or 024's
  databases, since the merger had no final netlist. `make handoff` was not
  run, and no level has been built from a clean checkout by one `make
  signoff`.

The figures in the table come from run 023 (bank and ECO at commit
9bc79cc) and run 024 (top at 656f4d3 on run 023's routed top) where they
name those runs.
