# Release unit

The release unit is the gap-tolerant market-data release block of a
feed-handler NIC. It takes two streams of parsed 128-bit records from the feed
parser, tracks 32 multicast channels, checks each instrument's sequence in
one of four hazard banks, holds the records of an instrument that has seen a
gap until a snapshot or gap-fill arrives, and hands the records to the host
DMA as one 256-bit stream. It is built in ASAP7 at 1.125 GHz (889 ps at SS),
with two hardened partitions (`hazard_bank`, placed four times, and `merger`)
under the top `release_unit`, and 28 SRAMs.

![Placed top with its four banks and the merger](runs/release_unit_place.png)

The design is **not signed off**. In the third pass (run 018) every level
reached a routed database and a GDS, and the sign-off command judged each
in `func` and `shift`. The bank routed clean. The merger and the top stopped
after one detailed-route iteration and keep thousands of violations (see
Status).

![Routed bank](runs/hazard_bank_final.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`,
rows in `runs/table.rst`). Timing is at SS for setup and FF for hold, with
5% OCV. Figures that rest on the fake SRAMs' typical-only views, or on
partition views, are estimates. Run 018 ran the RTL of commit 054037a at
every level, with the flow of commits 33d27b5 to 079ecef; its sign-off
runs read the databases of that run, and run 018 B the same databases after
the final stage's renaming of c7dccd1 and its fix.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, hazard_bank | no negative slack | -86.7 ps at SS (sign-off), on the hazard SRAMs' read paths | 018 |
| Setup, merger | as above | -67.7 ps at SS (sign-off), on a route of one iteration | 018 |
| Setup, release_unit | as above | -709.5 ps at SS (flow), on a route of one iteration after 11,298 congested edges | 018 |
| Hold | no negative slack | bank +4.8 ps at FF and merger passes (sign-off); top -197.2 ps at FF (flow) | 018 B, 018 |
| Flat timing | no negative slack | func setup -1,121.0 ps at SS, hold -174.4 ps at SS and -202.8 ps at FF; shift setup passes, hold -202.8 ps at FF | 018 |
| Clock insertion, flat | at most 595 ps | 531.0 to 1,021.9 ps at SS, 313.9 to 748.4 ps at FF | 018 |
| Clock skew, flat | at most 100 ps | 490.9 ps at SS, 434.5 ps at FF | 018 |
| Throughput, workload run | at least 1.99 records a cycle | 1.998 | signoff bench, test=workload |
| Latency of a non-suspect record | at most 12 cycles | 11 on every uncontended record (`scripts/latency.py`) | signoff bench |
| Utilization (routed) | bank 52%, merger 54% | bank 53.9%, merger 53.5% | 018 |
| Scan shift | every chain | all chains of the bank, the merger and the flat unit pass | 018 |
| SLVT share | at most 32% a level and overall | 8.2% bank, 0.2% merger, 10.3% top, 6.6% overall | 018 |
| Static IR drop | 1% a partition, 2% the top | bank 0.15% (sign-off); top not judged | 018 B |
| Coverage | 90% of lines and branches | passes on every level (sign-off coverage) | 018 |
| Mutants, top level | 85% of 30, 70% of 20 control | passes on every level (sign-off mutants) | 018 |
| Four-state reset | no control output unknown | 31 control outputs, none unknown | `scripts/four_state_reset.py`, 018 |

## Outlines

Routed outlines of run 018, from which the outline is to be fixed against
the utilization targets:

| Level | Die (um) | Core (um) | Utilization | Stage |
|---|---|---|---|---|
| hazard_bank | 94.16 x 149.16 | 92.0 x 147.0 | 53.9% (target 52%) | routed clean |
| merger | 50.76 x 247.16 | 48.6 x 245.0 | 53.5% (target 54%) | one route iteration |
| release_unit | 167.92 x 631.64 | 165.76 x 629.48 | 69% with the partitions | one route iteration |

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

The design is not signed off. RTL freeze is declared at commit 054037a
(below). From here an RTL change needs a reason from a report, a review or
a failing test, named in its commit.

Closed:

- Specification, implementation plan, review table, integration notes,
  verification plan; Murphi models (`make model`).
- Reference model, RTL of every unit, self-checking testbench of twelve runs.
  Bench, coverage (90% lines and branches) and mutants pass on every level,
  and coverage is in CI.
- Scan chains on every level, stitched after the clock tree, leaf by leaf,
  never mixing `clk` and `pclk`. Scan shift passes through every chain.
- Every level routed and streamed to GDS (run 018). The bank's detailed
  route ended with no violations, and sign-off passes its routing, DRC, LVS,
  equivalence, RTL, gate-level bench, crossings and constraints; after the
  renaming of the scan port buffers (c7dccd1) its parasitics, power and IR
  (0.15%) pass too (run 018 B).
- The merger's equivalence, RTL and structure checks pass (the `out_valid`
  fault of run 011 B is gone), and so do its parasitics, power and IR on the
  renamed database.
- The top's global route ends (it no longer lifts clock rules one net at a
  time, commit 86e2736).
- The project's own scripts ran on the routed databases of run 018: flat
  timing, flat insertion and skew, utilization, Vt share, latency, scan
  shift and four-state reset. Each has been seen to fail on a bad input
  (`doc/checks.rst`, `doc/scan.rst`, `doc/verification.rst`).

Open (each is a row in `signoff/pending` with its figure):

- Merger routing: one iteration leaves 16,965 violations, 932 shorts in
  LVS and DRC errors, and a second iteration takes over two hours. Its
  floorplan must change (vertical buses in a strip under 50 um wide).
- Top routing: global route leaves 11,298 congested edges where the 260
  ingress pins enter the 10 um west strip at mid-height; one detailed
  iteration leaves 20,383 violations. The next floorplan spreads the
  ingress pins along the west edge and keeps the tracker together beside
  them.
- Setup at every level: bank -86.7 ps on the hazard SRAM read paths,
  merger -67.7 ps, top -709.5 ps; flat func setup -1,121 ps and hold
  -202.8 ps at FF.
- Flat clock insertion up to 1,021.9 ps and skew of 490.9 ps at SS,
  against 595 ps and 100 ps. The latest sinks are the top's register block
  in the north-east.
- Bank utilization 53.9% against 52% +/- 1, bank slew at 44 pins and port
  register skew at 45 port registers.
- The top's sign-off run did not end within the session (its DRC was
  still running), so it has no verdict or recorded figures; its finished
  checks are listed in run 018.

RTL freeze: the routed runs of run 018 call for no RTL change that could
land now. The bank's hazard SRAM read paths (-86.7 ps) may call for one
later, and it will name its report. The RTL last changed in commit 054037a.

The figures in this README come from run 018 (flow up to commit c7dccd1),
except where the table names another run.
