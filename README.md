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
not been made. Run 022 (record `runs/022-seventh-pass.rst`, commits up to the
one that carries this README) took the hazard loop's queue reads and credit
adder out of the bank's critical path, built every clock tree with its gates
in place, rebuilt the bank and ran its sign-off, placed the ECO's gates
beside the cells they connect, started the merger's route on a new tree
(unfinished at the landing) and rebuilt the top on the new views. The bank and the top were
judged by the sign-off command on run 022's databases; the merger was not.

![Routed bank](runs/hazard_bank_final.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`,
rows in `runs/table.rst`). Timing is at SS for setup and FF for hold, with
5% OCV. Figures that rest on the fake SRAMs' typical-only views, or on
partition views, are estimates. Run 022's bank was built from make at
commit 6b0620c and judged by the sign-off command; its top ran by hand at
commit f343cf5 on the bank's first views of run 022 and the merger's
global-route views, and was judged by the sign-off command. Run 020 ran the
RTL of commit 831e747 at every level.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, hazard_bank | no negative slack | -45.7 ps at SS (sign-off), hazard SRAM read through the decision to the hazard SRAM write data; output budget -20.3 ps | 022 |
| Setup, merger | as above | -9.2 ps at SS at global route (flow); last sign-off -17.8 ps on a route of one iteration (020) | 022, 020 |
| Setup, release_unit | as above | -166.7 ps at SS (sign-off), `out_ready` to the merger's pin, on a route of two iterations | 022 |
| Hold | no negative slack | bank -6.9 ps at FF at 4 SRAM data pins (sign-off); merger +4.0 ps at global route; top -22.2 ps at FF (sign-off) | 022 |
| Flat timing | no negative slack | func setup -246.8 ps at SS (`rst_n` recovery), hold -102.1 ps at FF; not run on run 022 | 020 |
| Clock insertion, flat | at most 595 ps | 480.1 to 807.6 ps at SS (020); run 022's tree stage puts the partitions' flops at about 550 to 571 ps and the top's at 555 ps median, flat script not run | 020, 022 |
| Clock skew, flat | at most 100 ps | 327.5 ps at SS (020); port register skew 113.3 ps at SS against 44.5 ps (022, sign-off) | 020, 022 |
| Throughput, workload run | at least 1.99 records a cycle | 1.998 | signoff bench, test=workload |
| Latency of a non-suspect record | at most 12 cycles | 11 on every uncontended record | signoff bench, 022 |
| Utilization (routed) | bank 52%, merger 54%, each +/- 1 | bank 52% (022, flow), merger 49.0% (020) | 022, 020 |
| Scan shift | every chain | all chains of the bank, the merger and the flat unit pass; not rerun on run 022 | 020 |
| SLVT share | at most 32% a level and overall | 12.2% bank, 0.3% merger, 1.4% top, 8.0% overall | 020 |
| Static IR drop | 1% a partition, 2% the top | bank passes (sign-off); top see Status | 022 |
| Power, workload run (TT) | none | bank 60.0 mW (sign-off), merger 45.0 mW (020) | 022, 020 |
| Coverage | 90% of lines and branches | passes on the bank and the top (sign-off) | 022 |
| Mutants | 85% of 30, 70% of 20 control | passes on the bank, the ECO bank and the top | 022 |
| ECO cells added or moved | at most 250 a bank | 43 added, none moved, 1 removed (`make hazard_bank_eco-count`) | 022 |
| Four-state reset | no control output unknown | 31 control outputs, none unknown | `scripts/four_state_reset.py`, 020 |

## Outlines

Outlines of runs 021 and 022 (unchanged), against the goals that the limits give:

| Level | Die (um) | Die area (um2) | Goal (um2) | Stage reached |
|---|---|---|---|---|
| hazard_bank | 97.46 x 146.26 (1.50:1) | 14,254 | at most 14,300 | routed clean (022) |
| merger | 46.16 x 247.16 | 11,409 | at most 11,450 | route unfinished, 162 violations after nine iterations and falling (022) |
| release_unit | 166.62 x 620.04 | 103,311 | at most 112,650 | two route iterations, 2,249 violations (022) |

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
  and coverage is in CI.
- Scan chains on every level, stitched after the clock tree, leaf by leaf,
  never mixing `clk` and `pclk`. Scan shift passes through every chain.
- Every level routed and streamed to GDS (run 020), and judged by the
  sign-off command in both modes with `--record`.
- The bank of run 022 routes with no violation and passes 26 sign-off
  checks, among them routing, DRC, LVS, equivalence, clocks, power, IR,
  coverage, mutants and gate-level simulation; slack and slew are open.
- The ECO revision of the bank (run 022) passes 27 sign-off checks, among
  them `[frozen]` (only the removed status gate differs from the base's
  placement) and equivalence against the synthesized ECO RTL; slack and
  slew are open as in the base.
- The project's own scripts ran on the routed databases of run 020: flat
  timing, flat insertion and skew, utilization, Vt share, latency, scan
  shift and four-state reset. Each has been seen to fail on a bad input
  (`doc/checks.rst`, `doc/scan.rst`, `doc/verification.rst`).

Run 022 (record `runs/022-seventh-pass.rst`):

- RTL: B1 reads its lookup queue's state with the owner match, and B2 takes
  the forwarded queue's state from the B3 register, so no 64-way read is
  left on the hazard loop (an RTL assertion checks the forwarded state
  against a full read and was seen to fail on a wrong design); the credit
  select is a kept module of its own. Bench 1.998 records a cycle,
  latency 11.
- Clock trees keep their gates where the tree builder put them. The merger's
  flops now arrive at 199 ps median (gated 216 to 259 ps) against 204 to
  545 ps with gate moves.
- Global-route design repair runs on placement parasitics with a 40% slew
  margin, because on routed parasitics it stopped the router (GRT-0183).
- Bank: global route -54.6 ps (run 021: -96.6 ps), sign-off setup -45.7 ps.
- ECO: the patch gates go to the mean of the pins on their nets; 43 cells
  added, 1 removed, 101 nets routed again with no violation, sign-off setup
  -75.9 ps (run 021: -432.1 ps in the flow).
- Merger: global route -9.2 ps, hold +4.0 ps at FF, no overflow (run 021:
  -51.6 ps, -84.9 ps); its detailed route, run to the end for the first
  time, read 31,726, 8,974, 8,257, 1,899, 787, 507, 336, 223 and 162
  violations after its first nine iterations and was still running at the
  landing.
- Top: rebuilt by hand on the new views; global route -190.6 ps with 73
  congested edges (run 021: -382.7 ps, 431), two route iterations leave
  2,249 violations.

Open (each is a row in `signoff/pending` with its figure):

- Bank: setup -45.7 ps on the hazard loop (hazard SRAM read, entry select,
  compare, decision, write data), output -20.3 ps at `rel_data`, hold
  -6.9 ps at FF, slew at 43 pins. The same in the ECO revision, whose loop
  reads -75.9 ps.
- Merger routing: the route of run 022 converges (162 violations after nine
  iterations) but had not finished at the landing, so the merger's final
  database, views and sign-off were not made in run 022; the merger's
  picture in `runs/` is run 021's route.
- Top: `out_ready` -166.7 ps to the merger's pin, hold -22.2 ps at FF,
  port register skew 113.3 ps, slew at 118 pins, 2,249 route violations,
  and LVS not traced because the top's database holds an older bank
  abstract. The top was not rebuilt through make; its figures come from a
  hand run on the merger's global-route views.
- Flat timing, flat insertion and skew, scan shift and utilization scripts
  were not run on run 022's databases, since the merger has no routed
  netlist. The ECO revision's top GDS, its sign-off and `make handoff` of
  both revisions were not run.

The sign-off figures in the table come from run 022 where it names that
run, and from run 020 (RTL of commit 831e747, flow of commits 118b4db and
4ef495e) elsewhere.
