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

The design is **not signed off**. This is the first full pass: every level
has a clock tree, scan chains and a GDS, and the sign-off command has been
run on each in `func` and `shift`. Only the bank finished detailed routing
in this pass; the merger and the top were judged on databases without
detailed wires (see Status).

![Routed bank](runs/hazard_bank_final.png)

## Targets and results

Figures come from the runs named in the last column (records in `runs/`,
rows in `runs/table.rst`). Timing is at SS for setup and FF for hold, with
5% OCV. Figures that rest on the fake SRAMs' typical-only views, or on
partition views, are estimates. The partitions' RTL has not changed since
commit e000ba6, and the top's is that of 98afdaf. The flow commit of each
stage is given in `runs/table.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, hazard_bank | no negative slack | -56.0 ps at SS after routing (sign-off and flow agree), on the hazard loop; -29.2 ps placed | 012 |
| Setup, merger | as above | -2.7 ps after the tree, -84.2 ps at global route | 011 B |
| Setup, release_unit | as above | -73.4 ps placed (was -134.7 ps before the crossbar fix), -236.7 ps after the tree | 013 |
| Hold | no negative slack | bank meets at every corner in both modes after routing (sign-off); merger +4.4 ps at global route, top +10.0 ps after the tree (flow) | 012, 011 B, 013 |
| Flat timing | no negative slack | func setup -225.1 ps at SS, hold -158.2 ps at FF | 013 |
| Clock insertion, flat | at most 595 ps | 651.4 to 1,035.2 ps at SS, 393.4 to 794.3 ps at FF | 013 |
| Clock skew, flat | at most 100 ps | 383.8 ps at SS, 400.9 ps at FF | 013 |
| Throughput, workload run | at least 1.99 records a cycle | 1.998 | signoff bench, test=workload |
| Latency of a non-suspect record | at most 12 cycles | 11 on every uncontended record (`scripts/latency.py`) | signoff bench |
| Utilization (routed) | bank 52%, merger 54% | bank 54.8% routed, merger 57.9% at global route | 012, 011 B |
| Scan shift | every chain | all 12 chains of the flat unit and the partitions' own chains pass | `doc/scan.rst` |
| SLVT share | at most 32% a level and overall | 10.0% bank, 1.8% merger, 3.1% top, 7.3% overall | 012 |
| Coverage | 90% of lines and branches | top 99.76% and 99.47%, bank 100% and 99.35%, merger 100% and 98.98% | signoff coverage |
| Mutants, top level | 85% of 30, 70% of 20 control | 28 of 30, 19 of 20 | signoff mutants |
| Four-state reset | no control output unknown | 31 control outputs, none unknown | `scripts/four_state_reset.py` |

## Outlines

Outlines of this pass, from which the outline is to be fixed against the
utilization targets:

| Level | Die (um) | Core (um) | Utilization | Stage |
|---|---|---|---|---|
| hazard_bank | 94.16 x 149.16 | 92.0 x 147.0 | 54.8% (target 52%) | routed, run 012 |
| merger | 45.36 x 247.16 | 43.2 x 245.0 | 57.9% (target 54%) | global route, run 011 B |
| release_unit | 162.52 x 631.64 | 160.36 x 629.48 | 70% with the partitions | clock tree, run 013 |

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

The design is not signed off, and RTL freeze is not declared: the merger and
the top have not finished detailed routing, so the runs that would call for
the last RTL changes are not complete.

Closed:

- Specification, implementation plan, review table, integration notes,
  verification plan; Murphi models (`make model`).
- Reference model, RTL of every unit, self-checking testbench of twelve runs.
  Bench, coverage (90% lines and branches) and mutants pass on every level,
  and coverage is in CI.
- The crossbar's advance decision starts at registered credit flags (commit
  98afdaf), which took the top's placed slack from -134.7 ps to -73.4 ps.
- Scan chains on every level: stitched after the clock tree, leaf by leaf,
  never mixing `clk` and `pclk`, with synchronizer stages kept in pairs. No
  lockup latch is needed, because each chain stays on one clock tree. The
  chain check runs in CI and rejects a damaged chain.
- Clock trees on every level, with the SRAM clock pins on buffers one stage
  above a register leaf, and at the top a repeater trunk from the clock port
  to each partition pin, balanced to the partitions' views.
- GDS of every level, and `signoff run` of every level in `func` and
  `shift` (runs 012 and 013).
- The project's own scripts exist and have each been seen to fail on a bad
  input: flat timing, flat insertion and skew, utilization, Vt share,
  latency, scan shift and four-state reset (`doc/checks.rst`,
  `doc/scan.rst`, `doc/verification.rst`).

Open (each is a row in `signoff/pending` with its figure):

- The bank's setup (-56.0 ps on the hazard loop), slew at 47 pins and clock
  slew at 181 clock pins. Every other check of the routed bank passed,
  routing and LVS included.
- The merger's final netlist drives `out_valid` twice (the port shares a
  net with `out_keep[0]` from synthesis), so equiv, rtl and structure fail
  there.
- Detailed routing of the merger and the top. The merger's first pass left
  21,236 violations (run 011 B), so its outline or its hold buffering must
  change first; the top was not routed. Their GDS of this pass has no
  signal wires, so the sign-off command could not extract them and their
  timing, routing, DRC and LVS checks are open.
- Setup misses at every level (figures above).
- Flat insertion delay is over 595 ps: the partitions' own trees take about
  335 ps at SS, and the top's trunk reaches the farthest partition pin in
  about 400 ps.
- Utilization is over target after the clock-tree stage's hold buffers
  (bank 54.8% against 52%, merger 57.9% against 54%).
- The merger's global route leaves one overflowing edge.

The figures in this README come from the runs named in the table, on the
commits that `runs/table.rst` gives for each stage (flow up to b34b390).
