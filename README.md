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

The design is **not signed off**. In the fourth pass (run 019) every level
was rebuilt from synthesis, routed and streamed to GDS, and the sign-off
command judged each in `func` and `shift`. The bank routed clean. The
merger and the top stopped after one detailed-route iteration and keep
thousands of violations (see Status).

![Routed bank](runs/hazard_bank_final.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`,
rows in `runs/table.rst`). Timing is at SS for setup and FF for hold, with
5% OCV. Figures that rest on the fake SRAMs' typical-only views, or on
partition views, are estimates. Run 019 ran the RTL of commit 054037a at
every level, with the flow of commit ad81536, and its sign-off runs read
the databases of that run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, hazard_bank | no negative slack | -72.7 ps at SS (sign-off), on the hazard loop | 019 |
| Setup, merger | as above | -27.2 ps at SS (sign-off), on a route of one iteration | 019 |
| Setup, release_unit | as above | -853.0 ps at SS (sign-off), in0_valid to the ingress clock gates, on a route of one iteration | 019 |
| Hold | no negative slack | bank +8.3 ps and merger +1.4 ps (sign-off); top -157.0 ps at FF (flow) | 019 |
| Flat timing | no negative slack | func setup -1,397.4 ps at SS, hold -200.0 ps at SS and -188.9 ps at FF; shift setup passes, hold -165.1 ps at FF | 019 |
| Clock insertion, flat | at most 595 ps | 502.4 to 981.1 ps at SS, 304.5 to 706.8 ps at FF | 019 |
| Clock skew, flat | at most 100 ps | 478.7 ps at SS, 402.3 ps at FF | 019 |
| Throughput, workload run | at least 1.99 records a cycle | 1.998 | signoff bench, test=workload |
| Latency of a non-suspect record | at most 12 cycles | 11 on every uncontended record (`scripts/latency.py`) | 019 |
| Utilization (routed) | bank 52%, merger 54%, each +/- 1 | bank 52.3%, merger 53.0% | 019 |
| Scan shift | every chain | all chains of the bank, the merger and the flat unit pass | 019 |
| SLVT share | at most 32% a level and overall | 9.4% bank, 0.2% merger, 8.2% top, 7.1% overall | 019 |
| Static IR drop | 1% a partition, 2% the top | bank 0.14%, merger 0.29% (sign-off); top 11.5% on VDD fed at the assumed bumps, where each partition's current enters at one strap centre; 2.66% in a trial with the straps in pieces | 019 E, 019 F |
| Power, workload run (TT) | none | bank 60.1 mW, merger 45.9 mW, whole unit 299.1 mW (sign-off) | 019, 019 B |
| Coverage | 90% of lines and branches | passes on every level (sign-off coverage) | 019 |
| Mutants, top level | 85% of 30, 70% of 20 control | passes on every level (sign-off mutants) | 019 |
| Four-state reset | no control output unknown | 31 control outputs, none unknown | `scripts/four_state_reset.py`, 019 |

## Outlines

Routed outlines of run 019, from which the outline is to be fixed against
the utilization targets:

| Level | Die (um) | Core (um) | Utilization | Stage |
|---|---|---|---|---|
| hazard_bank | 94.16 x 154.16 | 92.0 x 152.0 | 52.3% (target 52%) | routed clean |
| merger | 50.76 x 247.16 | 48.6 x 245.0 | 53.0% (target 54%) | one route iteration |
| release_unit | 167.92 x 651.64 | 165.76 x 649.48 | 68% with the partitions | one route iteration |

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

The design is not signed off. RTL freeze is declared at commit 054037a.
From here an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

Closed:

- Specification, implementation plan, review table, integration notes,
  verification plan; Murphi models (`make model`).
- Reference model, RTL of every unit, self-checking testbench of twelve runs.
  Bench, coverage (90% lines and branches) and mutants pass on every level,
  and coverage is in CI.
- Scan chains on every level, stitched after the clock tree, leaf by leaf,
  never mixing `clk` and `pclk`. Scan shift passes through every chain.
- Every level routed and streamed to GDS (run 019), and judged by the
  sign-off command in both modes with `--record`. The bank's detailed route
  ended with no violations, and sign-off passes 24 of its checks, among
  them routing, DRC, LVS, equivalence, parasitics, power and IR. The merger
  passes 21, among them equivalence, parasitics, power and IR.
- Utilization of both partitions within 1 point of target (bank 52.3%,
  merger 53.0%, run 019).
- The project's own scripts ran on the routed databases of run 019: flat
  timing, flat insertion and skew, utilization, Vt share, latency, scan
  shift and four-state reset. Each has been seen to fail on a bad input
  (`doc/checks.rst`, `doc/scan.rst`, `doc/verification.rst`).

Open (each is a row in `signoff/pending` with its figure):

- The top's sign-off run (run 019) printed SIGNOFF FAIL, on a pending row
  for its record that had nothing left to fail once the figures were
  written (the row is removed). 19 checks pass, among them equivalence,
  crossings, constraints, SDC, grid, macros and the benches; routing, DRC,
  LVS, slack, clocks, electrical, IR and levels are open.
  Parasitics and power pass on the renamed database (run 019 B).
- Merger routing: one iteration leaves 17,265 violations, 847 shorts in
  LVS and DRC errors. Spreading its egress pins did not help, and its
  outline must change.
- Top routing: global route leaves 3,895 congested edges (11,298 in run
  018) in the middle of the west strip, where the tracker, the crossbar and
  the pin bands of banks 2 and 3 meet; one detailed iteration leaves 14,675
  violations.
- Setup at every level: bank -72.7 ps on the hazard loop, merger -27.2 ps,
  top -853.0 ps from `in0_valid` to the ingress clock gates, which now
  stand along 312 um of pins; flat func setup -1,397.4 ps and hold
  -200.0 ps at SS.
- Flat clock insertion up to 981.1 ps and skew of 478.7 ps at SS, against
  595 ps and 100 ps. The partitions' flops are balanced to about 630 ps,
  above the limit. The bank's gated flops stood two buffer levels late
  (fixed in the tree stage, commit de14c48, not yet routed).
- Top static IR: 11.5% at the merger in sign-off, fed at the assumed bumps
  (`signoff/release_unit-bumps.toml`, generated by
  `scripts/bump_sources.tcl`), because each partition's current enters at
  the centre of one supply strap of its abstract. The abstracts now write
  their straps in pieces (commit 3a0bb1c), not yet carried through a top
  run; a trial with pieces read 2.66% on VDD and 3.24% on VSS, worst in the
  top's west strip, against 2%.
- Port register skew and slew at every level, top recovery from `rst_n`
  (-396.7 ps) and top hold (-157.0 ps).

RTL freeze: run 019 calls for one RTL change that has not been
made. The ingress valid reaches the clock gate of every ingress bit in the
cycle it arrives, and with the pins spread along banks 1 and 2 that path
misses by 853 ps. The RTL last changed in commit 054037a.

The figures in this README come from run 019 (flow of commit ad81536),
except where the table names another run. Run 019 B is the same routed top
after the final stage of commit cdf1ba0. Commits de14c48 (buffers below
clock gates) and 3a0bb1c (supply pin pieces in the abstracts) came after it
and have not been carried through a routed run.
